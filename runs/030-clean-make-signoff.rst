Clean make signoff of d373f39: run 030
======================================

Run 030 is ``make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4`` from a clean
clone of d373f39, the first head that holds the slew ECO (``5_7_slew``) and
the top's clock-gate step as stages of the chain. It started at 09:33 on a
machine whose build folder was empty, so both levels were rebuilt from
synthesis and nothing was copied from an earlier build. It ran in three parts,
each the same ``make signoff`` in the same clone:

1. From 09:33 on d373f39, until the session ended at about 15:05, with the top
   in its detailed route.
2. From 15:13, with the clone fast-forwarded to f79e7c8, whose commits after
   d373f39 change only documents and ``runs/``. make found the partition and
   the top's stages up to its global route up to date, ran the top on from
   there, and ran both sign-offs and the own checks. The top failed sign-off
   by 1.635 ps.
3. From 18:00, with the clone fast-forwarded to 1b1734d, which changes the
   top's touch-up (``flow/scripts/eco_touchup_top.tcl``) and the order of
   ``make signoff``. make ran the top's touch-up and its later stages again,
   and then both sign-offs and the own checks.

The partition's layout
----------------------

The partition's chain ran from 09:33 to 13:57 (4 h 24 min at 11 threads). A
clean-clone CI run of 6806adb (10:00 to 10:13) ran beside its global route.

==============================  ====================  ====================
figure                          run 028 + 029         run 030 (d373f39)
==============================  ====================  ====================
synthesized cells (sign-off)    58,182                58,182
core (um)                       200.232 x 133.650     200.232 x 133.650
placed WNS                      -3.6 ps               -3.6 ps
global route, setup at SS       -45.5 ps, 0 overflow  -51.3 ps, 0 overflow
detailed route                  57 min, 11 threads    1 h 39 min, 11 threads,
                                                      16,581 markers first,
                                                      0 after the seventh
                                                      iteration
routed ECO                      422 cells to SLVT,    366 cells to SLVT,
                                120 slowed for hold   101 slowed for hold,
                                                      5 clock cells slowed
hold route                      7 buffers             6 buffers, 42 min route
touch-up                        48 to SLVT, 1 back    97 to SLVT, 1 back,
                                                      1 clock cell slowed
slew ECO                        net8316, 41 loads to  net8316, 41 loads to
                                a twin (run 029)      a twin; 24 pins over
                                                      300 ps at SS, 29 at FF
                                                      (worst 320.0 / 335.6)
slew ECO route                  37 min, 0 markers     41 min, 0 markers
final setup at SS / hold        +3.7 ps / +3.1 ps     +3.2 ps / +2.6 ps
==============================  ====================  ====================

The placed database reads the same worst slack as run 028's, at the same
thread count, and the runs part at the global route (-51.3 ps against -45.5).
What differs there is not traced: sign-off counts the same 58,182 synthesized
cells as in run 028, and the machine is a new one. The buffer that failed run
028's electrical check is on the same net again, and the slew stage gave it the
same twin at the same place.

Sign-off of the partition (``signoff run signoff/dmap_chan.toml -j 4``, as
``make signoff`` calls it, from 13:58 to 14:41 beside the top's flow):

======================  ====================  ======================
figure                  run 029               run 030
======================  ====================  ======================
setup at SS             +3.663 ps             +3.162 ps
hold at FF              +3.053 ps             +2.875 ps
worst slew              276.6 ps at FF        282.2 ps at SS
                                              (``u_records`` SE pin)
ir VDD / VSS (0.6%)     0.572% / 0.556%       0.560% / 0.545%
clock skew              64.4 ps               50.2 ps
placed cells            64,356                64,355
power                   56.755 mW             56.709 mW
drc                     0                     0
record                  16 of 16              16 of 16
verdict                 **SIGNOFF PASS**, 29  **SIGNOFF PASS**, 29
======================  ====================  ======================

This is the first SIGNOFF PASS of the partition from a clean ``make signoff``
since the repairs of b403311. Mutants read 26 of 30 and 20 of 20 in control,
coverage 99.1% of lines and 97.5% of branches, and the bench 15 of 15 items.

make ran the partition's sign-off again in parts 2 and 3, each time on the same
databases. Part 3 (18:00 to 18:31) gave the same verdict and every figure of
part 2 but the RTL simulation's run time.

The top's layout
----------------

The top's flow started at 13:58 on run 030's partition views, at 11 threads:
floorplan at 53.15% of the core, placement with setup +28.4 ps, the clock tree
by 14:22 and global route from 14:22 to 15:01. Part 1 ended in its detailed
route, whose database had not been written, so part 2 ran the detailed route
from the start.

==============================  ====================  ====================
figure                          run 028 + 029         run 030
==============================  ====================  ====================
placed setup at SS              \-                    +28.4 ps
detailed route                  \-                    18 min 25 s at 11
                                                      threads, 14,341
                                                      markers first, 0 at
                                                      the end, peak 10.7 GB
touch-up, part 2                40 gates faster       55 gates faster, 9
                                (run 029)             clock cells, 112 cells
                                                      to SLVT
final setup at SS, part 2       +6.4 ps (run 029)     -1.6 ps
touch-up, part 3                \-                    55 + 5 gates faster (a
                                                      second gate pass), 112
                                                      cells to SLVT
final setup at SS / hold, part  \-                    +5.8 ps / +0.3 ps SS,
3                                                     +2.3 ps FF
==============================  ====================  ====================

Part 2's sign-off of the top (16:22 to 17:08, 11 threads) gave **SIGNOFF
FAIL**, 29 checks passing, on slack alone: setup -1.635 ps at SS from
``u_chan2/in_ready`` into the enable of channel 2's live-FIFO entry 14 gate, 1
of 24,042 endpoints. Its own checks passed but for ``make flat-timing``, which
read -8.4 ps at SS on the same endpoint (TNS -22.3 ps), with a spread of 77.6
ps. make signoff ended with "partition views 0, sign-off runs 2, own checks 2,
verdicts 2".

The touch-up's gate step had tried that gate's SLVT form while the gate of
entry 0 of the same FIFO was still RVT. The scan path from entry 14 into entry
0 then read 2.1 ps of hold against the 5 ps floor, so the gate kept its LVT form
at -2.1 ps. Once entry 0's gate was SLVT, the same swap gave +8.3 ps with 11.2
ps of that hold. 1b1734d tries the gates a second time, from their new forms,
whenever the first pass kept a swap. On run 030's ``5_6_clock_pins.odb`` the
second pass changed five gates and the final stage read +5.8 ps. The same
commit makes ``make signoff`` start the top's sign-off only after the
partition's has ended. In part 3 the top's flow ends minutes after the start,
and the old order would have judged the top's levels and power checks against
the partition's sign-off folder while it was being rewritten.

Part 3's sign-off of the top (18:31 to 19:02, 11 threads, as ``make signoff``
calls it):

======================  ====================  ======================
figure                  run 029               run 030, part 3
======================  ====================  ======================
setup at SS             +6.431 ps             +5.833 ps (``u_chan2/
                                              in_ready`` to channel 2's
                                              entry 0 gate)
hold                    +3.983 ps at FF       +0.328 ps at SS (scan
                                              path into
                                              ``g_channel[2].u_dist.
                                              word[1]``), +1.524 ps
                                              at FF
ir VDD / VSS (1.8%)     1.540% / 1.592%       1.538% / 1.590%
clock skew (own regs)   150.9 ps              151.6 ps
placed cells            50,476                50,269
power                   283.02 mW             282.71 mW
drc                     0                     0
levels                  partition PASS        partition PASS
record                  17 of 17              17 of 17
verdict                 **SIGNOFF PASS**, 30  **SIGNOFF PASS**, 30
======================  ====================  ======================

Part 3 is the first ``make signoff`` since the repairs of b403311 to give
SIGNOFF PASS at both levels, in a clone built from a clean checkout by parts 1
and 2.

The own checks of part 3, which ``make signoff`` ran on both sign-off folders
(19:02 to 19:44):

======================  =====================================================
check                   result
======================  =====================================================
four-state-sim          PASS at both levels
scan-shift-sim          PASS, 8 of 8 chains (partition 6,084 flops, top
                        11,173)
scan-shift-flat         PASS, 8 of 8 chains, 35,509 flops
slvt-share              PASS, 18.5% partition, 4.5% top (limit 32%)
flat-timing             **FAIL**: setup -0.9 ps at SS in the functional mode
                        (TNS -1.7 ps), from ``u_chan2/index_s1[2]`` into
                        channel 2's entry 0 gate enable; hold +3.3 ps at FF
                        (functional), +0.3 ps at SS and +2.3 ps at FF (shift);
                        spread 77.6 ps at SS against 100
ir-stand-in             PASS, 0.540% at the worst own instance (limit 1.8%)
ir-clock-cells          PASS, 0.94% at 1.25 x (limit 2%)
signoff-verdicts        PASS at both levels
======================  =====================================================

make signoff took 103 min 47 s in part 3 and ended with "partition views 0,
sign-off runs 0, own checks 2, verdicts 0", so it failed on flat timing.

Flat timing counts the partition's own path from ``index_s1[2]`` to
``in_ready`` 6 to 7 ps longer than the partition's view does: part 2's miss
read -1.6 ps at the top and -8.4 ps flat. Channel 2's four live-FIFO gates at
entries 0, 5, 9 and 14 wait on that port through cells that are all SLVT, and
the gates are SLVT too, so the touch-up has no faster form left for them. Entry
0's gate reads +5.8 ps at the top, inside the touch-up's 8 ps guard, and -0.9 ps
flat. The four gates hang on one leaf buffer,
``clkbuf_4_14__f_clock_lane_2_tap`` (BUFx12 in LVT, 14 loads, 598 cells
below). A scratch session on part 3's ``5_7_touchup.odb``, outside the chain,
put that buffer in RVT. The four enables gained 7.6 to 7.9 ps (entry 0 to
+13.7 ps), and the scan hold from entry 9 into
``g_channel[2].u_dist.u_live_fifo.read_index[3]`` fell from 5.47 to 4.97 ps,
under the touch-up's 5 ps floor. Flat timing of part 3's sign-off netlists
with only that buffer changed, on the same parasitics, read -0.7 ps at SS on
another endpoint of the same port, ``g_channel[2].u_dist.epoch[7]`` (run 029's
flat worst path, then +0.3 ps). So the buffer alone does not close flat timing.
The partition's part of the path runs through two AND5x1 cells in RVT
(``u_chan2/_053105_`` and ``_053112_``, 61 and 68 ps at SS in part 2's flat
timing); the partition's own slack on its ``in_ready`` output was not read.
That step is not in the tree, and no layout or sign-off has been made with it.

The own check ``make top-outline`` is not part of ``make signoff``. Run at
b3c099e on run 030's placed top, it fails as on run 028's: the lane between
``u_chan0`` and ``u_chan1`` is 97.08 um wide and 51.81 um long with 0.2% cell
fill, a plain channel over 12 um; aspect 5.986:1 and the average cell fill of
5.3% pass (``signoff/pending``).
