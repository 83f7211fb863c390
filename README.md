# Ecrins-DMAP

Ecrins-DMAP is the downstream interference-whitening demapper of a DOCSIS 3.1
cable-modem chip, built in ASAP7 for a 1.125 GHz main clock (0.889 ns). Four
hardened channel partitions (`dmap_chan`, one per 192 MHz OFDM channel) sit
around a shared top (`dmap_top`). A partition slices each equalized bin, keeps an
exponentially averaged interference record per 50 kHz bin in four 256x128 SRAMs,
solves whitening taps from it, subtracts the predicted interference and emits
twelve 6-bit max-log LLRs. The top holds the channel distributors, a 2,560-bin
replay ring per channel in a 256x256 SRAM, the LLR and decision ports and the
register port, and replays decoded bins so that each bin is demapped five times.

The design is **not signed off**. This checkout holds the RTL, the testbench,
the reference and protocol models, the constraints, both levels' flows and the
project's own checks. `dmap_chan` is signed off: run 017, with its
new power grid, gives SIGNOFF PASS in a whole `signoff` run (28 checks, static
IR 0.338% against its 0.6% share, down from 1.41% in run 013). The top's last
whole run is that of run 016 (22 checks pass; setup, hold, clock slew, a scan
crossing, two DRC markers and static IR missed), built on an older partition.
Its grid, clock and port fixes are in the flow, and run 018 rebuilt it to
placement, but it has not been routed on run 017's partition nor signed off
(`runs/017-ir-grid-and-closure.rst`). Every check that is not met stands
in `signoff/pending` with its figure.

![dmap_top after routing](runs/dmap_top_routed.png)

The picture is `dmap_top` after routing and its ECO (run 016): the four
partitions as their abstracts (dark, cut open around their pins), each with its
replay ring SRAM (striped) in the lane to its west, and the top's logic in the
north and south strips and in the lanes. The signed-off partition (run 017) is in
`runs/dmap_chan_routed.png`.

## Targets and results

Figures are from the runs in `runs/runs.csv`; the RTL commit of each run is in
that table. Figures resting on the SRAM models, which have typical views only,
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps, slack >= 0 | `dmap_chan` at sign-off (run 017): setup +1.0 ps, hold +1.3 ps in both modes at every corner; `dmap_top` at sign-off (run 016): setup -31.9 ps at SS (6 endpoints, TNS -0.10 ns), hold -6.2 ps at SS and -24.2 ps at FF (20 endpoints); flat timing across both levels: setup -28.5 ps, hold -21.1 ps at SS and -27.0 ps at FF | 017, 016 |
| placed partition timing (trial goal) | WNS >= -45 ps | -5.3 ps, met | 010 |
| placed top timing | WNS >= -45 ps | +39.2 ps, TNS 0, hold +10.9 ps with the stand-in partition of run 004, met | 011 |
| hold at FF, 8 ps uncertainty | slack >= 0 | `dmap_chan` +1.3 ps at sign-off (run 017); `dmap_top` -24.2 ps at sign-off, -27.0 ps flat | 013, 016 |
| latency, bin-in to LLR-out | <= 24 cycles | 23 cycles | 010, bench `latency` |
| partition passes, lowest channel | >= 980 M/s | 1,012 M/s at 0.18 live bins a cycle offered | 010, bench `workload` |
| SLVT share | <= 32% of cells | 18.8% of the final `dmap_chan` netlist, 6.6% of the final `dmap_top` netlist (`scripts/slvt_share.tcl`) | 013, 016 |
| partition outline | 1.5:1 at 53% | frozen: die 202.392 x 135.810 um, core 200.232 x 133.650 um | 013 |
| partition size (plan) | about 26,000 cells | 58,909 placed at one tap (80,093 after synthesis at two) | 010, 001 |
| top size (plan) | about 14,000 cells | 35,985 placed | 011 |
| top outline, channels | 6:1, plain channels <= 12 um; top cells at most 53% of the core free of hard blocks | frozen: core 1202.472 x 200.880 um (5.986:1), die 1204.632 x 203.040 um, plain channels 4.32 to 4.35 um; cell density 5.69% of the free core placed (run 018) and 6.4% final (run 016); whole-core utilization 53.35% final, reported and not held | 016, 018 |
| skew | 80 ps partition, 100 ps hierarchy | partition 47.7 ps after extraction; top registers 34.9 ps after the clock ECO (project extraction, SS), partitions' registers led by design; clk flops of both levels spread over 82.3 ps at SS and 61.2 ps at FF in flat timing | 013, 016 |
| static IR | 3% a rail, 2% at clock cells, at 1.25 x virus; shares 0.6% partition and 1.8% top at virus power | `dmap_chan`: 0.313% VDD and 0.338% VSS (run 017, maps `runs/ir_dmap_chan_*_after.png`), from 1.41% and 1.19% (run 013); `dmap_top` before its fixes: 2.24% VDD and 2.65% VSS outside the partitions (run 016; sign-off's own 5.19% sits on the one node at which its solver draws each partition's current); the top's new grid (M8/M9 at 1.98 um every 6 um) is not yet signed off, so the sum and the clock-cell figure are not measured | 017, 016 |
| layers | partition M1-M6, top M1-M7 | partition settings and straps held by `scripts/check_floorplan.tcl` | 004 |
| protocol models | no error, counterexamples as expected | 2 models pass, 8 broken configurations give their expected traces | `make model`, 009 |
| testbench | 12 runs pass at both levels | 12 of 12 | 010 |
| mutants | 26 of 30, 14 of 20 in control | `dmap_top` 26 of 30 and 19 of 20; `dmap_chan` 26 of 30 and 20 of 20, on the RTL as released; no survivor left can change an output (`doc/specification.rst`) | `signoff run --only mutants` in CI of 1199bdf |
| coverage | 90% of lines and of branches | 99.4% and 98.6% at the top, 99.1% and 97.5% at the partition, on the RTL as released (decision port of 1aca89c) | CI of 1199bdf |
| early sign-off | lock, sdc, constrained, exceptions, taps | pass at both levels | 004 |
| sign-off | SIGNOFF PASS at both levels | `dmap_chan`: SIGNOFF PASS, 28 checks, figures recorded (run 017, fd7faaf); `dmap_top`: whole run of run 016, 22 checks pass, slack, clocks, crossings, drc, ir and levels open; run 018 not yet routed | 017, 016 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file (`chan_*` in the partition, `top_*` in the top, wrappers for SRAMs, clock gates and synchronizers) |
| `tb/` | the self-checking top-level testbench (`dmap_tb`, twelve runs) |
| `model/` | the bit-accurate reference model (`dmap_model.sv`) and the Murphi models (`model/murphi/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `scripts/` | own checks (floorplan and scan targets) and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6d) for its
sign-off, and OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed on the build
machine. `make model` also needs `rumur` (Debian package), which it does not
install.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It checks the locked limits and runs the testbench, the mutants and coverage at
both levels through `signoff run --only`; beside them it synthesizes both
levels, takes `dmap_chan` through floorplan, power grid and global placement,
checks the placed database against the floorplan and scan targets, and runs
`signoff run --early` on the placed partition and the top's netlist. A run of
`.ci/run` from a clean clone of 1199bdf with an empty HOME passed in 16 min 24 s
on this machine, within the 20 minutes that CI aims at. Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | mutants on both levels |
| `make model` | both Murphi models, outside CI |
| `make chan-place` | `dmap_chan` through detailed placement |
| `make chan-check` | own floorplan and scan checks on the placed partition |
| `make top-synth` | synthesis of the top with the partition as a black box |
| `make coverage` | coverage on both levels |
| `make chan-cts`, `chan-route`, `chan-final`, `chan-views` | the partition's clock tree, routing, fill and GDS, and its abstract and one-corner Liberty views |
| `make chan-signoff` | `signoff run` on the partition, whole |
| `make top-floorplan`, `top-place` | the top's floorplan, grid, scan chains and placement, with stand-in partition views until `TOP_CHAN_VIEWS` names the real ones |
| `make top-outline`, `chan-outline` | `scripts/check_outline.tcl` (utilization, aspect, plain channels) |
| `make checks-placed`, `checks`, `checks-bad` | the own checks (four-state simulation, scan shift simulation, SLVT share, flat timing, clock-cell IR) on the placed partition, on the final databases, and on their bad inputs |
| `make signoff` | both levels to GDS, `signoff run` on each, whole, and the own checks on the final databases |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-chan-views`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top with the partition's real views: clock tree, global and detailed route, fill and GDS, and `signoff run` on it |
| `make top-bumps` | the bump feed points under `[power]` in `signoff/dmap_top.toml` (`scripts/bump_sources.tcl`) |

`make chan-route` includes the partition's timing ECO (threshold swaps on the
routed database, `flow/scripts/eco_chan.tcl`), and `make top-route` the top's
clock and timing ECO (`flow/scripts/eco_top.tcl`). `make top-views` and `make
handoff` have run to the end on run 016. `make signoff` has not been run as one
target from a clean checkout; its parts (both levels' flows, both whole
`signoff` runs and the own checks) were run one by one.

The own checks also hold the power grid's via stacks (`make grid-stacks`,
`scripts/check_grid.tcl`), the top's scan order (`make top-scan-order`), a flat
scan shift simulation of the whole block in Verilator (`make scan-shift-flat`,
`scripts/scan_shift_flat.py`) and OpenROAD's own IR estimate of a placed
partition (`make ir-estimate-chan`). `make ci-cases`, part of `make ci`, runs
those that need no routed database on their good and bad inputs.
