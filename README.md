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

This checkout holds the RTL, the testbench, the reference and protocol models,
the constraints, both levels' flows, the project's own checks and the hand-off
targets.

## Status

The partition's RTL of b403311 gives the most confident LLR its right sign at
x' = -4096 and no longer lets bin 0 follow bin 8191. Both cases are in the
bench, held to constants from the specification's arithmetic, and `make
llr-unit` drives `chan_llr` alone at one, two and three taps, and `make
chan-taps` the whole partition. The partition's
floorplan takes its frozen core as an input (1948961), as the top's does.

**The design is not signed off.** The partition's clock pin is one M5 track
wide (24 x 500 nm, af7ca51), and the top's wire lands on it along that track.
Every routing ECO mends the line ends that break the kit's S.2 and S.3 (40 nm
tip to tip on one track or on adjacent tracks), which the router does not keep
at the M4 of the grid's via stacks: `flow/scripts/tip_mend.tcl` reads them from
a DEF of the database (`scripts/tip_places.py`), puts a routing obstruction in
front of the tip that stays and routes the other's nets again, and the last
tip stage (`flow/scripts/eco_tips.tcl`, `5_8_tips`) repeats it after every
other route and fails while any place is left. The partition's hold route
reads both corners with the SDC read after the parasitics.
`make layout-rules` (`scripts/check_layout.py`) reads W.3 at any length and
the other back-end rules that sign-off's deck samples or misses, over the whole
die.

The last finished layout of each level:

- **`dmap_chan`: run 033** (`runs/033-tip-mend.rst`, figures in
  `runs/runs.csv`, excerpts in `runs/033-excerpts.txt`), on the flow of
  1893fb5. `make layout-rules` passes on its final GDS (0 of 18 rules
  broken). Sign-off: **SIGNOFF OPEN**, 28 checks pass, slack open on hold at
  FF: -1.119 ps on two endpoints into `u_records` (`signoff/pending`,
  dmap_chan:slack); hold +0.892 ps at SS, setup +2.591 ps at SS, skew 66 ps,
  ir 0.371%, drc 0, lvs, electrical and record 16 of 16 pass; power 56.841
  mW. The last tip stage's detailed route, run to route one net again, moved
  wires that the hold route had judged, and no hold repair runs after it.
- **`dmap_top`: run 030** (commit d373f39, carried on at 1b1734d), on the 48
  nm wide clock pin of that time: each of its four partition copies breaks
  M5.W.3, and it has neither the one-track pin, nor the tip mend, nor run
  033's partition views. Run 033's top stopped in its route repair
  (`runs/033-tip-mend.rst`); no top GDS with the one-track pin exists, so
  `layout_rules` stays pending, and `make checks` and the hand-off views
  (`make handoff`, last made from run 023c) have not been made on run 033.

The other misses stand as on run 030:

- `make flat-timing` fails on run 030: setup -0.9 ps at SS in the functional
  mode (TNS -1.7 ps), from `u_chan2/index_s1[2]` into the enable of channel
  2's live-FIFO entry 0 gate. The top's sign-off reads that path at +5.833 ps
  through the partition's view, which counts the partition's path to
  `in_ready` 6 to 7 ps shorter than flat timing does (`signoff/pending`,
  flat_timing).
- `make top-outline` fails on run 030's placed top, on the lane between
  `u_chan0` and `u_chan1`, a plain channel over 12 um with 0.2% cell fill
  (`signoff/pending`, outline_channels).
  Closing it needs a floorplan change.

Run 030 (`runs/030-clean-make-signoff.rst`) is `make signoff` from a clean
clone of d373f39, carried on in the same clone at f79e7c8 (documents only) and
at 1b1734d (the top's touch-up and the order of `make signoff`). Its last part
gave SIGNOFF PASS at both levels on the 48 nm pin, which breaks M5.W.3, so that
the pass does not stand for the layout (figures in bf21255 for the
partition and 120fafb for the top and the own checks):

- **`dmap_chan` (run 030): SIGNOFF PASS, 29 checks.** Setup +3.162 ps at SS,
  hold +2.875 ps at FF, worst slew 282.2 ps at SS against 320 ps, ir 0.560% VDD
  and 0.545% VSS against 0.6%, skew 50.2 ps, drc 0, lvs, the frozen die
  (202.392 x 135.810 um) and the record check against `runs/signoff.csv` pass;
  power 56.709 mW.
- **`dmap_top` (run 030): SIGNOFF PASS, 30 checks.** Setup +5.833 ps at SS,
  hold +0.328 ps at SS and +1.524 ps at FF, ir 1.538% VDD and 1.590% VSS against
  1.8%, drc 0, lvs and electrical pass, levels reads the partition's PASS,
  record 17 of 17; power 282.71 mW. The touch-up
  (`flow/scripts/eco_touchup_top.tcl`) gives the live-FIFO entry gates whose
  enables miss their SLVT or LVT form, in two passes, while the branches below
  keep their margins.
- **Own checks (run 030):** four-state-sim, scan-shift-sim, scan-shift-flat (8
  of 8 chains, 35,509 flops), slvt-share, ir-stand-in and ir-clock-cells pass;
  flat-timing fails as above. `make signoff` therefore fails.

Release 1.0 is the commit tagged `v1.0` (the RTL of 1506cf0, figures of runs
021 and 022). It is not signed off, and no later commit is tagged as a release;
no `signoff run --release` was made on run 030.
Every check that is not met stands in `signoff/pending` with its figure and
cause.

![dmap_top after routing](runs/dmap_top_routed.png)

The picture is `dmap_top` of run 030 after routing and its ECOs, from its `6_final.def`: the four
partitions as their abstracts (dark, cut open around their pins), each with its
replay ring SRAM in the lane to its west, and the top's logic in the north and
south strips and in the lanes. The partition of run 033 (1893fb5; its four record macros on the south edge,
the record cache and the logic bands between them, with the clock pin one M5
track wide) is in `runs/dmap_chan_routed.png`, drawn by
`scripts/layout_picture.py` from a DEF of its `6_final.odb`.

## Targets and results

Run 028 ran on the flow and RTL of 1948961; its figures were committed in cf79a0f (partition), 95ad2d5, 07781b9 and cfc3e73 (top) and 2ef9b6c (pictures), with the outline check read again after the run. Run 029 ran the ECO stages of 2761986 and 0dd9ea1 on run 028's routed databases (`runs/029-slew-and-gate-eco.rst`); its figures are in fec5b72, 08dfb97 and 67f3454. Run 030 is `make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4` from a clean clone of d373f39, carried on in the same clone at f79e7c8 and 1b1734d (`runs/030-clean-make-signoff.rst`); its figures are in bf21255 (partition) and in 120fafb (top, own checks and the top's picture). Run 032 is `make chan-views` and `make signoff` in the work tree on the flow of af7ca51 (`runs/032-one-track-clock-pin.rst`); its partition figures, excerpts and picture are in 2a05031, and its hold probe in 32f8872. Run 033 is the partition from synthesis and its sign-off in the work tree on the flow of e3d1e44 to 1893fb5 (`runs/033-tip-mend.rst`); its figures, excerpts and picture are in 6c129f5, and the top's part of its record in 96a807a and 62cd562. Figures are from the runs in `runs/runs.csv`, with report excerpts in
`runs/NNN-excerpts.txt`, and sign-off's own figures in `runs/signoff.csv`. Rows
that name older runs carry the commit of that run in `runs/runs.csv`. Figures
resting on the SRAM models, which have typical views only, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps, slack >= 0 | `dmap_chan`: setup +2.591 ps at SS, met at every corner and mode (run 033 sign-off); `dmap_top` +5.833 ps at SS (run 030 sign-off); flat timing across both levels **-0.9 ps** at SS in the functional mode, TNS -1.7 ps, into channel 2's entry 0 gate enable (`make flat-timing` on run 030, missed, `signoff/pending`) | 033, 030 |
| hold at FF, 8 ps uncertainty | slack >= 0 | `dmap_chan` **-1.119 ps** at FF on two endpoints into `u_records`, missed, and +0.892 ps at SS (run 033 sign-off, `signoff/pending`); `dmap_top` +1.524 ps at FF and +0.328 ps at SS (run 030 sign-off); flat timing with every register clocked passes hold on run 030 (+3.3 ps at FF functional, +0.3 ps at SS and +2.3 ps at FF shift) | 033, 030 |
| electrical (slew 320 ps, capacitance) | no pin over | `dmap_chan` passes (run 033 sign-off); `dmap_top` passes (run 030 sign-off) | 033, 030 |
| placed partition timing (trial goal) | WNS >= -45 ps | -3.6 ps after detailed placement (`3_3_place_report.log`), met | 028 |
| latency, bin-in to LLR-out | <= 24 cycles | 23 cycles | 030 sign-off bench |
| partition passes, lowest channel | >= 980 M/s | 1,012 M/s at 0.18 live bins a cycle offered | 030 sign-off bench |
| SLVT share | <= 32% of cells | 18.5% of the final `dmap_chan` netlist, 4.5% of the final `dmap_top` netlist (`make slvt-share`, run 030) | 030 |
| partition outline | 1.5:1 at 53%, frozen at RTL freeze | die 202.392 x 135.810 um = 27,486.9 um2, core 200.232 x 133.650 um (the frozen outline, an input since 1948961); sign-off's utilisation 51.5%, 52.89% by the floorplan's own count with the 15% growth allowance (run 028) | 028 |
| top outline, channels | 6:1, plain channels <= 12 um; top cells at most 53% of the core free of hard blocks | frozen core 1202.472 x 200.880 um (5.986:1), die 1204.632 x 203.040 um = 244,588 um2; cell density 5.3% of the free core; the lane between `u_chan0` and `u_chan1` leaves 97.08 x 51.81 um beside ring 1 with 0.2% cell fill, a plain channel over 12 um (`make top-outline` fails on run 030's placed top as on run 028's, `signoff/pending`) | 030 |
| skew | 80 ps partition, 100 ps hierarchy | partition: sign-off's `clock_skew_ns` 66 ps (run 033); top: sign-off's `clock_skew_ns` 151.6 ps (its own registers only), its clocks check passing (run 030); the requirement's spread of the clk flops of both levels, flat, 77.6 ps at SS (`make flat-timing`, run 030) | 033, 030 |
| static IR | 3% a rail, 2% at clock cells, at 1.25 x virus; shares 0.6% partition and 1.8% top at virus power | `dmap_chan` 0.371% (run 033 sign-off); `dmap_top` 1.538% VDD and 1.590% VSS at the copies' nodes (run 030 sign-off); the stand-in (`make ir-stand-in`) 0.189% at the partitions' supply pins and 0.540% at its worst own instance (run 030); clock cells 0.94% at 1.25 x against 2% (`make ir-clock-cells`, run 030) | 033, 030 |
| layers | partition M1-M6, top M1-M7 signal, M8-M9 power | partition settings and straps held by `scripts/check_floorplan.tcl`; sign-off's routing check passes at both levels (run 030) | 030 |
| protocol models | no error, counterexamples as expected | 2 models pass, 8 broken configurations give their expected traces | `make model`, 009 |
| testbench | 12 runs pass at both levels | 15 of 15 bench items at the partition (run 033 sign-off) and 16 of 16 at the top (run 030 sign-off); `make llr-unit` passes at one, two and three taps; `make chan-taps` passes at one, two and three taps (26,203, 26,196 and 26,203 words, `make unit-benches` at 7d8790f, on the RTL of cf898b0, unchanged since) and `make chan-taps-bad` fails on both faults | 033, 030 |
| mutants | 26 of 30, 14 of 20 in control | `dmap_chan` mutants pass (run 033 sign-off); no survivor left can change an output (`doc/specification.rst`) | 033, 030 |
| coverage | 90% of lines and of branches | coverage passes at the partition (run 033 sign-off) | 033 |
| scan shift, flat | every chain of the block shifts end to end | 8 of 8 chains flush through the top's and four partitions' final netlists, 35,509 flops (Verilator, `make scan-shift-flat`, run 030) | 030 |
| sign-off | SIGNOFF PASS at both levels from one `make signoff` on a clean clone, and every own script passing | not signed off: run 033 (1893fb5) gives `dmap_chan` **SIGNOFF OPEN**, 28 checks passing, hold -1.119 ps at FF pending, and `make layout-rules` passes on its GDS; no top has been laid out around the one-track clock pin (run 033's top stopped in its route repair); run 030's SIGNOFF PASS at both levels stands on a 48 nm wide M5 clock pin that breaks M5.W.3; `make flat-timing` and `make top-outline` fail on run 030 | 033, 030 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file (`chan_*` in the partition, `top_*` in the top, wrappers for SRAMs, clock gates and synchronizers) |
| `tb/` | the self-checking top-level testbench (`dmap_tb`, twelve runs), the unit testbench of `chan_llr` (`llr_unit_tb`) and the partition's testbench at one to three taps (`chan_taps_tb`) |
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

It checks the locked limits, runs `chan_llr`'s unit bench and the partition's
own bench at three tap counts (and the partition's bench on two faults, where it
must fail), and runs the testbench, the mutants and coverage at both levels through `signoff
run --only`. Beside them it synthesizes both levels, takes `dmap_chan` through
floorplan, power grid and global placement, checks the placed database against
the frozen outline and the floorplan and scan targets (and the check against two
bad inputs), reads the layout rules on the placed partition's pins and power
grid (and on the clock pin at 48 nm wide, 400 and 500 nm long, where they must fail), and runs
`signoff run --early` on the placed partition and the top's netlist. The unit bench and each level's bench, mutants and coverage run side by side
(`make function`: `function-dmap_top` and `function-dmap_chan`). A run of
`.ci/run` from a clean clone of d6146af with an empty HOME passed in 15 min 12 s
on this machine with nothing else running, within the 20 minutes that CI aims
at. With those runs one after another, f3849ab took 24 min 22 s alone, since
they made the longest path (the mutants alone 540 to 638 s at the top and 288
to 331 s at the partition) while the machine stood mostly idle (107 min of CPU
time in all); e674799 took 16 min 49 s and release 1.0 (94fa548) 18 min 7 s. Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make llr-unit` | `chan_llr` alone at one, two and three taps against the reference model (Verilator), part of `make function` |
| `make chan-taps`, `chan-taps-bad` | `dmap_chan` alone at one, two and three taps, every output word and tag against the reference model (Verilator, `tb/chan_taps_tb.sv`), and the same bench at three taps on two faults put into a copy of the RTL, where it must fail; part of `make function` |
| `make mutants` | mutants on both levels |
| `make model` | both Murphi models, outside CI |
| `make chan-place` | `dmap_chan` through detailed placement |
| `make chan-check`, `chan-check-bad` | own floorplan and scan checks on the placed partition (the frozen outline among them), and the two bad inputs on which they must fail |
| `make top-synth` | synthesis of the top with the partition as a black box |
| `make coverage` | coverage on both levels |
| `make chan-cts`, `chan-route`, `chan-final`, `chan-views` | the partition's clock tree, routing, fill and GDS, and its abstract and one-corner Liberty views |
| `make chan-signoff` | `signoff run` on the partition, whole |
| `make top-floorplan`, `top-place` | the top's floorplan, grid, scan chains and placement, with stand-in partition views until `TOP_CHAN_VIEWS` names the real ones |
| `make top-outline`, `chan-outline` | `scripts/check_outline.tcl` (utilization, aspect, plain channels) |
| `make checks-placed`, `checks`, `checks-bad` | the own checks (four-state simulation, scan shift simulation, SLVT share, flat timing, the top's IR stand-in, clock-cell IR, layout rules) on the placed partition, on the final databases, and on their bad inputs |
| `make layout-rules` | `scripts/check_layout.py` on both final GDS files (`LAYOUT_RULES_GDS` names others): W.3 on M4 to M7 (no part of a shape as wide across the track as an even multiple of the minimum width, at any length), facing line ends within 40 nm on one track or on adjacent tracks, S.1 measured in every direction on M4 to M7, and the end-to-end gaps of short M2 and M3 edges, over the whole die |
| `make tip-places-case` | `scripts/tip_places.py`, the reading that the flow's tip mend (`flow/scripts/tip_mend.tcl`) runs in each routing ECO, on `tests/cases/tip_places.def`: the line end 15 nm short of a supply's M4 on the next track and the two signal tips 18 nm apart on one track must be found, with the nets to route again (`tests/cases/tip_places.expected`), and the line end 40 nm away must not |
| `make chan-layout-rules`, `chan-layout-rules-bad`, `layout-rules-cases` | the same rules on the placed partition's pins and power grid (DEF), on that DEF with the clock pin at 48 x 400 nm and at 48 x 500 nm, where M5.W.3 must fail, and on a legal and a broken set of shapes, where each broken rule must fail alone |
| `make ir-stand-in`, `ir-stand-in-whole`, `ir-stand-in-bad` | the top's static IR at the partitions' supply pins on sign-off's database and load (`scripts/ir_stand_in.py`), its control run on the abstract's whole pins, and its case that must fail |
| `make signoff` | both levels to GDS, `signoff run` on each, whole (the partition's beside the top's flow, and the top's once the partition's has ended), the own checks on the final databases, and each level's verdict (`make signoff-verdicts`: `signoff run` exits 0 on SIGNOFF OPEN, so the target fails unless both reports say PASS) |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-chan-views`, `top-cts`, `top-route`, `top-final`, `top-signoff` | the top with the partition's real views: clock tree, global and detailed route, fill and GDS, and `signoff run` on it |
| `make top-bumps` | the bump feed points under `[power]` in `signoff/dmap_top.toml` (`scripts/bump_sources.tcl`) |

`make chan-route` includes the partition's timing ECO (threshold swaps on the
routed database, `flow/scripts/eco_chan.tcl`), and `make top-route` the top's
clock and timing ECO (`flow/scripts/eco_top.tcl`). Both take a useful-skew pass
(`flow/scripts/eco_skew.tcl`: slower thresholds on the clock cells above a
setup miss's capture) and end in a routed hold ECO
(`flow/scripts/eco_hold_route_chan.tcl`, `eco_hold_route_top.tcl`: hold buffers
placed with an incremental global route), with parasitics extracted in a session
of their own. The partition's touch-up (`flow/scripts/eco_touchup_chan.tcl`)
swaps cells on paths under 3 ps to SLVT and gives endpoints still under 0 ps a
slower capture clock, keeping 3 ps of hold. The partition's chain then ends in
a slew ECO (`flow/scripts/eco_slew_chan.tcl`, stage `5_7_slew`): each buffer
that drives a pin over 300 ps at either corner gets a twin for the farther half
of its loads, routed incrementally, and the stage fails while a router marker
or a pin over 300 ps is left on its own extraction; with no such pin it writes
the touch-up's database unchanged. From the clock tree on, the top
reads each partition view with `read_liberty -max` and its earliest-arrival twin
(`flow/scripts/views_min.tcl`) with `-min`. The top's final stage follows two
more stages on the routed database: `eco_route_repair_top.tcl` (slew buffers,
hold buffers to 8 ps on the extracted wires and a whole route; it fails while a
router marker is left) and `eco_touchup_top.tcl` (the launch
clocks of lockup latches, SLVT clock cells above registers that are late for
the 100 ps of skew through the hierarchy, faster thresholds for clock gates
whose enables miss by less than 8 ps, then SLVT swaps on paths under 8 ps).
The partition's views and GDS are only checked by the top's targets, never
rebuilt from there, so a top stage reads whatever partition views its build
holds when it starts. `make handoff`, `handoff-check` and `handoff-check-bad`
last ran on run 023c's databases.

The partition's clock pin is one M5 track wide (24 x 500 nm, centred on the
M5 track nearest the middle of the north edge, `flow/scripts/pins_chan.tcl`),
and the top's wire lands on it along that track. `flow/scripts/clock_pins_top.py`,
which widened the top's M5 on a 48 nm pin, is no longer part of the flow or
of CI; it runs as the top's stage `5_6_clock_pins` at commit 910902c.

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
