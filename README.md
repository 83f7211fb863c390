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

The design is **not signed off** as a whole. `dmap_chan` gives **SIGNOFF
PASS** (28 checks, run 021, a whole `signoff run --record` on the flow of
4505675). `dmap_top` misses setup by 15.8 ps at SS on 19 clock-gate enables fed
from the partitions' `in_ready` (run 021). This checkout holds the RTL, the
testbench, the reference and protocol models, the constraints, both levels'
flows, the project's own checks and the hand-off targets. Run 021
(`runs/021-closure.rst`) adds a useful-skew ECO, a routed hold-buffer ECO and a
setup touch-up to the routed databases, takes the frozen outline as the top's
core, routes the clock trunk at double spacing only and mends the top's port
paths to the margin that sign-off's reference register needs; run 020
(`runs/020-clean-rebuild.rst`) had missed setup by 12.9 and 28.2 ps and hold by
1.3 and 22.0 ps. The top's sign-off of run 021 is SIGNOFF OPEN with 25 checks
passing and drc (8 M5.AUX.3 markers at the partition clock pins), slack, levels
and goals (its stages from the clock tree on read run 020's placement with the
old die, not the frozen one) open. Every check that is not met stands in `signoff/pending`
with its figure and cause.

![dmap_top after routing](runs/dmap_top_routed.png)

The picture is `dmap_top` of run 021 after routing and its ECOs: the four
partitions as their abstracts (dark, cut open around their pins), each with its
replay ring SRAM in the lane to its west, and the top's logic in the north and
south strips and in the lanes. The partition of run 021 is in
`runs/dmap_chan_routed.png`.

## Targets and results

Figures are from the runs in `runs/runs.csv` and sign-off's own figures in
`runs/signoff.csv` (both levels written by run 020's `--record` runs). Run 020
was built from the flow and RTL at 20bae5f; its figures were committed in
90662d6 (partition), e0a774c and ecf6d0c (top and own checks), and excerpts of
its reports are in `runs/020-excerpts.txt`. Run 021's flow is that of 4505675,
its figures were committed in 9d02464, da9ca1b and e623b3e, and excerpts of its
reports are in `runs/021-excerpts.txt`. Rows naming older runs carry the
commit of that run in `runs/runs.csv`. Figures
resting on the SRAM models, which have typical views only, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps, slack >= 0 | `dmap_chan`: setup +1.6 ps at SS, met at every corner and mode (run 021 sign-off; run 020: -12.9 ps); `dmap_top`: setup -15.8 ps at SS (19 endpoints, TNS -0.12 ns, run 021 sign-off; run 020: -28.2 ps), `u_chan2/in_ready` into live-FIFO clock-gate enables; flat timing across both levels (`make flat-timing`): setup -37.3 ps at SS (run 020, not run on run 021) | 021 |
| hold at FF, 8 ps uncertainty | slack >= 0 | `dmap_chan` +1.6 ps at FF (run 021 sign-off; run 020: -1.3 ps); `dmap_top` met at SS, TT and FF in both modes (run 021 sign-off; run 020: -22.0 ps at FF on input ports); flat timing: hold -10.9 ps at SS and -40.9 ps at FF (run 020, not run on run 021) | 021 |
| placed partition timing (trial goal) | WNS >= -45 ps | -8.5 ps, met | 020 |
| placed top timing | WNS >= -45 ps | +25.5 ps, TNS 0, hold +6.8 ps on stand-in views, met | 020 |
| latency, bin-in to LLR-out | <= 24 cycles | 23 cycles | 020 sign-off bench |
| partition passes, lowest channel | >= 980 M/s | 1,012 M/s at 0.18 live bins a cycle offered | 020 sign-off bench |
| SLVT share | <= 32% of cells | 19.1% of the final `dmap_chan` netlist, 6.5% of the final `dmap_top` netlist (`make slvt-share`) | 020 |
| partition outline | 1.5:1 at 53% | die 202.392 x 135.810 um, core 200.232 x 133.650 um, utilization 51.7% | 020 |
| top outline, channels | 6:1, plain channels <= 12 um; top cells at most 53% of the core free of hard blocks | run 021's floorplan takes the frozen core 1202.472 x 200.880 um (5.986:1), die 1204.632 x 203.040 um, but its routed top still has run 020's die of 1206.468 x 203.310 um (see the sign-off row); cell density 5.3% of the free core; the lane between `u_chan0` and `u_chan1` leaves 97.08 x 51.81 um beside ring 1 with 0.7% cell fill, a plain channel over 12 um (`make top-outline` on run 021's placed top fails) | 021 |
| skew | 80 ps partition, 100 ps hierarchy | partition 65.8 ps at sign-off (run 020); top registers 110.8 ps as routed, 78.4 ps after the clock ECO and 51.3 ps at the end (run 021, project extraction, SS); clk flops of both levels spread over 76.9 ps at SS and 82.9 ps at FF in flat timing (run 020) | 020, 021 |
| static IR | 3% a rail, 2% at clock cells, at 1.25 x virus; shares 0.6% partition and 1.8% top at virus power | sign-off's ir check passes at both levels (run 021): `dmap_chan` 0.49% VDD, 0.55% VSS; `dmap_top` 0.59% VDD, 0.46% VSS on its solver's nodes, which still hold one node over each partition copy, so the drop at the partition pins and at clock cells cannot be read (`make ir-clock-cells` fails, `signoff/pending`, 'tool:') | 021 |
| layers | partition M1-M6, top M1-M7 signal, M8-M9 power | partition settings and straps held by `scripts/check_floorplan.tcl`; sign-off's routing check passes at both levels | 020 |
| protocol models | no error, counterexamples as expected | 2 models pass, 8 broken configurations give their expected traces | `make model`, 009 |
| testbench | 12 runs pass at both levels | 16 of 16 bench items at the top, 15 of 15 at the partition | 020 sign-off |
| mutants | 26 of 30, 14 of 20 in control | `dmap_chan` 26 of 30 and 20 of 20 (86.7%, 100%); `dmap_top` passes; no survivor left can change an output (`doc/specification.rst`) | 020 sign-off |
| coverage | 90% of lines and of branches | 99.1% and 97.5% at the partition; the top's coverage check passes | 020 sign-off |
| scan shift, flat | every chain of the block shifts end to end | 8 of 8 chains flush through the top's and four partitions' final netlists, 35,517 flops (Verilator, `make scan-shift-flat`) | 020 |
| sign-off | SIGNOFF PASS at both levels | `dmap_chan`: **SIGNOFF PASS**, 28 checks (run 021); `dmap_top`: SIGNOFF OPEN, 25 checks pass, drc, slack, levels and goals open (run 021) | 021 |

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
`.ci/run` from a clean clone of 9d02464 with an empty HOME passed in 16 min 57 s
on this machine while the top's sign-off ran beside it (c9c41ee: 19 min 2 s),
within about the 20 minutes that CI aims at. Other targets:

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
clock and timing ECO (`flow/scripts/eco_top.tcl`). Since run 021 both take a
useful-skew pass (`flow/scripts/eco_skew.tcl`: slower thresholds on the clock
cells above a setup miss's capture) and end in a routed hold ECO
(`flow/scripts/eco_hold_route_chan.tcl`, `eco_hold_route_top.tcl`: hold buffers
with an incremental global and detailed route), and their parasitics are
extracted in a session of their own. In run 020, `make
top-views`, `make handoff`, `make handoff-check` (every view of both levels read
back by OpenSTA, OpenROAD and KLayout) and `make handoff-check-bad` (seven
damaged copies, each failing for its own reason) ran to the end on the final
databases. `make signoff` has not been run as one target from a clean checkout;
in run 020 its parts ran one by one from an empty build folder: `make
chan-views`, the top's file targets up to `build/dmap_top/final/dmap_top.gds`,
both whole `signoff run --record` runs, and the own checks. The top's stages up
to placement ran beside the partition's routing with
`TOP_ROUTED_VIEWS=build/dmap_top/stand_in`, since the top's synthesis reads the
partition's views, which `make signoff` builds first.

`make ir-clock-cells` fails on run 020: the top's voltage files hold no node on
the partitions' supply pins (`signoff/pending`, rows `dmap_top:ir` and
`ir_clock_cells`).

The own checks also hold the power grid's via stacks (`make grid-stacks`,
`scripts/check_grid.tcl`), the top's scan order (`make top-scan-order`), a flat
scan shift simulation of the whole block in Verilator (`make scan-shift-flat`,
`scripts/scan_shift_flat.py`) and OpenROAD's own IR estimate of a placed
partition (`make ir-estimate-chan`). `make ci-cases`, part of `make ci`, runs
those that need no routed database on their good and bad inputs.
