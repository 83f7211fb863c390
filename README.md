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

Both levels give **SIGNOFF PASS** on the flow of 048efa8. `dmap_chan` gives
SIGNOFF PASS (28 checks) from a clean checkout: `make signoff` on f845a60
rebuilt it from synthesis in run 026 (setup +1.6 ps at SS, hold +1.6 ps at FF,
the figures of run 021's `--record` run), and `signoff run --release` on that
partition passed 29 checks (run 027). `dmap_top` gives SIGNOFF PASS with 30
checks in run 027 (`runs/027-top-m7-grid.rst`), and 30 with `signoff run
--release`: the top from its floorplan on
the flow of 048efa8, on run 026's partition views and in run 026's build
folder, setup +6.0 ps at SS, hold +1.9 ps at FF, ir 1.55% VDD and 1.60% VSS
against 1.8%, drc clean, the frozen die. Its ir check had stood open on a
'tool:' row since run 020: sign-off's solver draws each partition copy's
current at the centres of its 200 um M6 supply straps, and the old 10.8 um M7
grid left those centres up to 4.68 um of M6 from a via (2.77% / 2.86%). The
M7 grid now stands on the copies' pitch with a strap pair on every copy's pin
centres (048efa8), and the row is gone. The partition's flow and inputs are the
same at f845a60 and 048efa8; a single `make signoff` from one clean checkout of
048efa8, which would rebuild both levels in one piece, has not been run yet.
**The block is not signed off as a whole**: the project's own flat timing of
both levels' final netlists (`make flat-timing`, the check that signs the
hierarchy) fails on run 027 with hold -5.7 ps at FF in the shift mode, on the
register port's input `csr_wdata[2]` into `u_csr.held_wdata[2]` (run 026 passed
it at +1.0 ps; `signoff/pending`, row `flat_timing`). Every other own check
passes on run 027: scan shift flat (8 of 8 chains, 35,517 flops), SLVT share
(19.1% / 4.1%), the IR stand-in (0.190% at the partitions' pins, 0.540% at the
top's worst cell), clock-cell IR (0.93% at 1.25 x against 2%) and four-state
simulation; flat setup is +1.7 ps at SS and the clk registers of both levels
spread over 86.6 ps at SS against 100.
This checkout holds the RTL, the testbench, the reference and protocol models,
the constraints, both levels' flows, the project's own checks and the hand-off
targets.

Run 023 (`runs/023-view-min-arcs.rst`) found why run 022 passed sign-off's hold
while flat timing missed it by 83.5 ps: `write_timing_model` gives each
partition output one arc, the latest path, so the top timed hold out of the
partitions from their latest launch. Each partition view now has an
earliest-arrival twin (`flow/scripts/views_min.tcl`), which the top's stages
read with `read_liberty -min`; the routed hold ECO counts both corners, and the
route repair mends hold on the extracted wires. The top's touch-up pulls late
registers toward the requirements' 100 ps of skew through the hierarchy, and
flat timing now judges that spread. Run 022 (`runs/022-top-closure.rst`) had
taken the partitions' `in_ready` out of the distributor's clock-gate enables
(1506cf0), drawn the top's M5 on each partition clock pin at the pin's 48 nm
width and added the route repair. Every check that is not met stands in
`signoff/pending` with its figure and cause.

![dmap_top after routing](runs/dmap_top_routed.png)

The picture is `dmap_top` of run 027 (the M7 grid of 048efa8) after routing and its ECOs: the four
partitions as their abstracts (dark, cut open around their pins), each with its
replay ring SRAM in the lane to its west, and the top's logic in the north and
south strips and in the lanes. The partition of run 021 is in
`runs/dmap_chan_routed.png`; run 026's partition draws the same picture.

## Targets and results

Figures are from the runs in `runs/runs.csv` and sign-off's own figures in
`runs/signoff.csv` (the partition's written by run 021's `--record` run, which
run 026 repeats to the recorded digits, the top's by a `--record` run on run
026's top). Run 021's partition was built on the flow of 4505675; its
figures were committed in 9d02464, da9ca1b and e623b3e, with report excerpts in
`runs/021-excerpts.txt`. Run 023c's top was built on the RTL of 1506cf0 and the
flow of 3b7992e, from run 022's database after the routed ECO, whose stages ran
on the flow of 9bfd79b without the views' twins (runs 023, 023b and 023c are
one chain, `runs/023-view-min-arcs.rst`); a rebuild from synthesis on 3b7992e
would read the twins from the clock tree on, and has not been run; its figures were
committed in 19e0258, with report excerpts in `runs/023-excerpts.txt`. Run
024 (the IR stand-in, flat timing with every register clocked, the top's twins;
no new database) was run on run 023c's databases with the scripts of c3caa0b,
e488297 and 0809222, its figures committed in 57f5f05, e488297 and 0809222, with
excerpts in `runs/024-excerpts.txt`. Run 025 (`make signoff` from a clean
checkout of 86bcdc1) and run 025b (its partition with the touch-up of 2d8fe0d)
have their figures in ccd025c and c30419b, excerpts in `runs/025-excerpts.txt`
and the partition of run 025b in `runs/dmap_chan_routed_025b.png`. Run 026 (`make signoff` from a clean
checkout of f845a60) and run 026b (the top on run 025b's partition with the
flow of f845a60) have their figures in c284418, excerpts in `runs/026-excerpts.txt`. Run
027 (the top with the M7 grid of 048efa8 on run 026's partition) has its
record in `runs/027-top-m7-grid.rst` and excerpts in `runs/027-excerpts.txt`,
with its figures committed in 963fa01 (release bars in 6b30e92, the flat
timing miss traced in e674799 and 8a11dd7). Rows
naming older runs carry the commit of that run in `runs/runs.csv`. Figures resting on the SRAM models, which have
typical views only, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps, slack >= 0 | `dmap_chan`: setup +1.6 ps at SS, met at every corner and mode (run 026 sign-off from a clean checkout, as run 021); `dmap_top`: setup +6.0 ps at SS, met at every corner and mode (run 027 sign-off; run 026 +8.8 ps, run 026b +0.7 ps); flat timing across both levels (`make flat-timing`, own check): setup +1.7 ps at SS (run 027, as run 026) | 027, 026 |
| hold at FF, 8 ps uncertainty | slack >= 0 | `dmap_chan` +1.6 ps at FF (run 026 sign-off, as run 021); `dmap_top` +1.9 ps at FF, met at SS, TT and FF in both modes (run 027 sign-off, through the partition views and their earliest-arrival twins; run 026 +3.6 ps); flat timing with every register clocked: **fails** in run 027 at FF in the shift mode, hold -5.7 ps (TNS -18.0 ps) on `csr_wdata[2]` into `u_csr.held_wdata[2]`, and +1.9 ps at FF in the functional mode, +12.2 and +8.3 ps at SS (run 026: +0.9 ps functional, +1.0 ps shift at FF, all met; history of the flat hold miss of run 022 in `runs/023-view-min-arcs.rst` and `runs/024-ir-stand-in.rst`) | 027, 026 |
| placed partition timing (trial goal) | WNS >= -45 ps | -8.5 ps, met | 020 |
| placed top timing | WNS >= -45 ps | +11.9 ps, hold +6.8 ps on stand-in views, met (run 022; run 020: +25.5 ps) | 022 |
| latency, bin-in to LLR-out | <= 24 cycles | 23 cycles | 020 sign-off bench |
| partition passes, lowest channel | >= 980 M/s | 1,012 M/s at 0.18 live bins a cycle offered | 020 sign-off bench |
| SLVT share | <= 32% of cells | 19.1% of the final `dmap_chan` netlist, 4.1% of the final `dmap_top` netlist (`make slvt-share`, runs 026 and 027) | 027 |
| partition outline | 1.5:1 at 53% | die 202.392 x 135.810 um, core 200.232 x 133.650 um, utilization 51.7% | 020 |
| top outline, channels | 6:1, plain channels <= 12 um; top cells at most 53% of the core free of hard blocks | frozen core 1202.472 x 200.880 um (5.986:1), die 1204.632 x 203.040 um = 244,588 um2 (run 022; run 021's routed top still had run 020's die); cell density 5.68% of the free core; the lane between `u_chan0` and `u_chan1` leaves 97.08 x 51.81 um beside ring 1 with 0.6% cell fill, a plain channel over 12 um (`make top-outline` fails, `signoff/pending`) | 022 |
| skew | 80 ps partition, 100 ps hierarchy | partition: sign-off's `clock_skew_ns` 72.1 ps (run 026; 65.8 ps in run 020); top: sign-off's `clock_skew_ns` figure 151.4 ps, its clocks check passing (run 027; 130.2 ps in run 026); the requirement's spread of the clk flops of both levels, flat: 86.6 ps at SS and 71.3 ps at FF (`make flat-timing`, run 027; run 026: 89.8 ps at SS; run 022: 117.6 ps at SS before the touch-up's spread step) | 027 |
| static IR | 3% a rail, 2% at clock cells, at 1.25 x virus; shares 0.6% partition and 1.8% top at virus power | `dmap_chan` 0.49% VDD, 0.55% VSS (run 021 sign-off, as run 026); `dmap_top` 1.55% VDD and 1.60% VSS at the copies' nodes, PASS (run 027 sign-off with the M7 grid of 048efa8; 2.77% / 2.86% before it, which stood on a 'tool:' row); the stand-in (`make ir-stand-in`, own check, PASS) reads 0.190% at the partitions' supply pins and 0.540% VDD / 0.408% VSS at the top's worst instance, ring 0's macro (run 027); rail sum 0.553% + 1.600% = 2.15% against 2.4% with sign-off's figures; clock cells 0.93% at 1.25 x against 2% (`make ir-clock-cells`, PASS, with the top read from the stand-in as the method in `doc/ir.rst` asks: `u_chan2/clkbuf_3_6_0_u_llr.stage_clk` on VSS, run 027); taken with sign-off's node figure instead, that cell would read 1.25 x (1.60% + 0.55%) = 2.69% | 027, 026, 021 |
| layers | partition M1-M6, top M1-M7 signal, M8-M9 power | partition settings and straps held by `scripts/check_floorplan.tcl`; sign-off's routing check passes at both levels | 020 |
| protocol models | no error, counterexamples as expected | 2 models pass, 8 broken configurations give their expected traces | `make model`, 009 |
| testbench | 12 runs pass at both levels | 16 of 16 bench items at the top, 15 of 15 at the partition | 020 sign-off |
| mutants | 26 of 30, 14 of 20 in control | `dmap_chan` 26 of 30 and 20 of 20 (86.7%, 100%); `dmap_top` passes; no survivor left can change an output (`doc/specification.rst`) | 020 sign-off |
| coverage | 90% of lines and of branches | 99.1% and 97.5% at the partition; the top's coverage check passes | 020 sign-off |
| scan shift, flat | every chain of the block shifts end to end | 8 of 8 chains flush through the top's and four partitions' final netlists, 35,517 flops (Verilator, `make scan-shift-flat`, run 026 and run 022; its broken-link case fails as it should) | 026 |
| sign-off | SIGNOFF PASS at both levels | `dmap_chan` **SIGNOFF PASS**, 28 checks, from a clean checkout (`make signoff` on f845a60, run 026: setup +1.576 ps at SS, hold +1.594 ps at FF, the figures of run 021's `--record` run), and 29 checks with `signoff run --release` on that partition (run 027); `dmap_top` **SIGNOFF PASS**, 30 checks (run 027: the top of 048efa8 on run 026's partition, setup +6.048 ps at SS, hold +1.948 ps at FF, ir 1.60%, drc clean; `make signoff-verdicts` PASS on both folders); not yet from one `make signoff` of a single clean checkout of 048efa8; `signoff run --release` on run 027's top: **SIGNOFF PASS**, 30 checks, its record check holding run 027 within 2% of `runs/signoff.csv` (which keeps run 026's top figures; no `--record` run was made on run 027) | 027, 026, 021 |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design is the RTL of 1506cf0 and the
flow of 9bfd79b; its figures are those of run 021 (partition) and run 022 (top),
committed in 12549d4. **It is not signed off.** `dmap_chan` passes sign-off
(SIGNOFF PASS, 28 checks, and 29 checks with `signoff run --release`).
`dmap_top` is SIGNOFF OPEN with ir open on a 'tool:' row, so `signoff run
--release`, which allows nothing open, was not run on it. Also open, each in
`signoff/pending` with its figure: flat timing across the hierarchy (hold -83.5
ps at FF), the clock-cell IR sum that the solver's output cannot give, and the
plain-channel check of one lane. `make signoff` was not run in one piece from a
clean checkout, and the figures above come from the runs named in them, not
from such a run. The hand-off views of both levels are built by `make handoff`
from the final databases (run 022's top, run 021's partition, the views the top
was built with).

Since 1.0, runs 023 to 023c (`runs/023-view-min-arcs.rst`) found that the flat
hold miss of 1.0 was hidden from sign-off by the partition views' single late
arcs, and closed it with the views' earliest-arrival twins, the hold ECO at both
corners and the route repair's hold step; flat timing now passes. These are not
tagged as a release. Run 024 (`runs/024-ir-stand-in.rst`) found the cause of
the top's open ir figure in the solver's model of a hardened block and gave the
stand-in that reads the top at the partitions' supply pins; the clock-cell IR
check, open in 1.0, now passes on it. Run 025 ran `make signoff` from a clean
checkout for the first time (`runs/025-clean-make-signoff.rst`). Run 026 ran it from a clean checkout of
f845a60 to the end in 6 h 36 min (`runs/026-clean-make-signoff.rst`): the
partition gives SIGNOFF PASS, the top SIGNOFF OPEN with only ir open on its
'tool:' row, and every own check passes; its partition figures equal those in
`runs/signoff.csv`, and a `--record` run on its top (SIGNOFF OPEN, 27 checks
passing and ir open) wrote the top's figures there in place of run 023c's. Run 027
(`runs/027-top-m7-grid.rst`) closed the top's ir check with the M7 grid of
048efa8: the top's sign-off and `signoff run --release` both give SIGNOFF PASS
(30 checks), as does `--release` on run 026's partition (29 checks). No release
was tagged from it. The project's flat timing misses hold on run 027 (-5.7 ps at
FF in shift), and `make signoff` has not yet run from one clean checkout of
048efa8.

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
machine, and `tclsh` (Debian package `tcl`, which `.ci/run` installs if it is
missing). `make model` also needs `rumur` (Debian package), which it does not
install.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It checks the locked limits and runs the testbench, the mutants and coverage at
both levels through `signoff run --only`; beside them it synthesizes both
levels, takes `dmap_chan` through floorplan, power grid and global placement,
checks the placed database against the floorplan and scan targets, and runs
`signoff run --early` on the placed partition and the top's netlist. A run of
`.ci/run` from a clean clone of e674799 with an empty HOME passed in 16 min 49 s
on this machine (963fa01: 17 min 4 s; 4470ff8: 15 min 56 s; ae0167c: 17 min 54 s; 0fa7adb: 16 min 26 s; c284418: 17 min 42 s; ccd025c: 16 min 19 s; ffc864e: 16 min 26 s; 6ce8e62: 17 min 10 s; release 1.0,
94fa548: 18 min 7 s), within about the 20 minutes that CI aims at; the later
commits change documents only. Other targets:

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
| `make checks-placed`, `checks`, `checks-bad` | the own checks (four-state simulation, scan shift simulation, SLVT share, flat timing, the top's IR stand-in, clock-cell IR) on the placed partition, on the final databases, and on their bad inputs |
| `make ir-stand-in`, `ir-stand-in-whole`, `ir-stand-in-bad` | the top's static IR at the partitions' supply pins on sign-off's database and load (`scripts/ir_stand_in.py`), its control run on the abstract's whole pins, and its case that must fail |
| `make signoff` | both levels to GDS, `signoff run` on each, whole (the partition's beside the top's flow), the own checks on the final databases, and each level's verdict (`make signoff-verdicts`: `signoff run` exits 0 on SIGNOFF OPEN, so the target fails unless both reports say PASS) |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-chan-views`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top with the partition's real views: clock tree, global and detailed route, fill and GDS, and `signoff run` on it |
| `make top-bumps` | the bump feed points under `[power]` in `signoff/dmap_top.toml` (`scripts/bump_sources.tcl`) |

`make chan-route` includes the partition's timing ECO (threshold swaps on the
routed database, `flow/scripts/eco_chan.tcl`), and `make top-route` the top's
clock and timing ECO (`flow/scripts/eco_top.tcl`). Both take a useful-skew pass
(`flow/scripts/eco_skew.tcl`: slower thresholds on the clock cells above a
setup miss's capture) and end in a routed hold ECO
(`flow/scripts/eco_hold_route_chan.tcl`, `eco_hold_route_top.tcl`: hold buffers
placed with an incremental global route; the top's detailed route then runs
whole from the guides, since its incremental route stopped on DRT-1231 in run
023), with parasitics extracted in a session of their own. The partition's touch-up
(`flow/scripts/eco_touchup_chan.tcl`, after its hold ECO) swaps cells on paths
under 3 ps to SLVT and, since 2d8fe0d, gives endpoints still under 0 ps a slower
capture clock by the same useful-skew step, keeping 3 ps of hold below. From the clock tree
on, the top reads each partition view with `read_liberty -max` and its
earliest-arrival twin (`flow/scripts/views_min.tcl`) with `-min`. Since run 022
the top's final stage follows three more stages on the routed database:
`eco_route_repair_top.tcl` (slew buffers, since run 023b hold buffers to 8 ps on
the extracted wires, and a whole route; it fails while a router marker is
left), `clock_pins_top.py` (the top's M5 on each partition clock pin at the
pin's 48 nm width) and `eco_touchup_top.tcl` (the launch clocks of lockup
latches, since run 023 SLVT clock cells above registers that are late for the
100 ps of skew through the hierarchy, then SLVT swaps on paths under 8 ps). On run
023c, `make top-views` (its file targets, run one by one; the top's own three
earliest-arrival twins in run 024), `make handoff-folders`, `make
handoff-check` (every view of both levels, both levels' three twins included)
and `make handoff-check-bad` ran to the end. In run 022, `make top-views`, `make
handoff-folders`, `make handoff-check` (every view of both levels read back by
OpenSTA, OpenROAD and KLayout) and `make handoff-check-bad` (seven damaged
copies, each failing for its own reason) ran to the end on the final
databases. `make signoff` ran from a clean checkout of 86bcdc1 in run 025
(`runs/025-clean-make-signoff.rst`): the partition's chain took 3 h 34 min at
10 threads and its sign-off failed slack by 0.118 ps on one endpoint, every
other figure within 0.01% of run 021's; the touch-up gained the routed ECO's
useful-skew step (d256f89, 2d8fe0d), and the partition from that run's
hold-route database then passed (run 025b). The clean run's top, on the partition
views from before that fix, reached its final stage (setup +0.7 ps at SS, hold
-2.8 ps at FF on one input port register that its touch-up had made SLVT) and
had its sign-off stopped in the drc check at landing, without a verdict. Since
f845a60 both touch-ups put a threshold swap back when it lowers the hold slack
on the cell's own inputs below the floor. `make signoff` from a clean checkout
of f845a60 (run 026, `runs/026-clean-make-signoff.rst`) rebuilt the partition
to its views in 2 h 43 min at 10 threads and its sign-off gave SIGNOFF PASS, 28
checks, with run 021's figures; the top of the same run on the fixed touch-up,
built on run 025b's partition views in run 026b, gave SIGNOFF OPEN with 28
checks passing and only ir open on its 'tool:' row. With the M7 grid of
048efa8 the top ran again from its floorplan on run 026's partition views in
run 026's build folder (run 027, `runs/027-top-m7-grid.rst`, 2 h from floorplan
to final database at 10 threads) and its sign-off gave SIGNOFF PASS, 30 checks.
In run 022 the top's file targets ran from synthesis to
`build/dmap_top/final/dmap_top.gds` on run 021's partition views and GDS, and
the partition's targets were not run again (its `config.mk` gained only the
touch-up's settings after its floorplan was made, so make would redo it from
the floorplan).

`make ir-stand-in` reads the top's drop at the partitions' supply pins.
Sign-off's solver takes each partition supply strap as one terminal at its
centre, so the copies' current runs along the straps to 25 points
(`runs/024-ir-stand-in.rst`); until run 027 that kept sign-off's ir figure of
the top open on a 'tool:' row, and since 048efa8 the top's M7 grid stands on
those points and sign-off's figure passes (`runs/027-top-m7-grid.rst`). The
stand-in stays as the reading at the pins themselves. It runs the same
solver on sign-off's database, load and feed points with the straps cut into
4 um pieces, and `make ir-clock-cells` takes the top's part of each clock
cell's sum from its maps. On run 023c both pass (run 024); `make
ir-stand-in-whole` is its control on the whole straps, and `make
ir-stand-in-bad` fails with the partitions at ten times their power.

The own checks also hold the power grid's via stacks (`make grid-stacks`,
`scripts/check_grid.tcl`), the top's scan order (`make top-scan-order`), a flat
scan shift simulation of the whole block in Verilator (`make scan-shift-flat`,
`scripts/scan_shift_flat.py`) and OpenROAD's own IR estimate of a placed
partition (`make ir-estimate-chan`). `make ci-cases`, part of `make ci`, runs
those that need no routed database on their good and bad inputs.
