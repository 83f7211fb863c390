The partition with its clock pin one M5 track wide: run 032
============================================================

Run 032 lays out ``dmap_chan`` with the clock pin of af7ca51: 24 x 500 nm on
M5, centred on the M5 track nearest the middle of the north edge. Every
routed layout before it held a 48 nm wide M5 pin (48 x 400 nm up to cf898b0,
48 x 500 nm at 562d1d6), which breaks M5.W.3 at any length. It ran in the
work tree on the flow files of af7ca51, on a machine whose build folder held
only run 031's partition (moved aside before the start):

1. ``make chan-views NUM_CORES=11`` from 16:44, from synthesis. At 17:39, once
   the global route had ended, make was stopped in the first minute of the
   detailed route and started again as ``make chan-views NUM_CORES=14``, which
   ran the detailed route and every later stage at 14 threads. The views were
   written at 20:13.
2. ``make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4`` from 20:13: the
   partition's views were up to date, and the partition's sign-off (4 threads)
   ran beside the top's flow (11 threads), which started from its synthesis on
   run 032's partition views.

The partition's layout
----------------------

==============================  ======================  ======================
figure                          run 030 (48 x 400 nm)   run 032 (24 x 500 nm)
==============================  ======================  ======================
placed WNS                      -3.6 ps                 -5.6 ps
global route, before repair     -75.3 ps                -62.0 ps, hold -0.5 ps
global route, end of stage      -51.3 ps                -72.7 ps, hold -8.0 ps
overflow                        0                       0
detailed route                  1 h 39 min, 11          1 h 0 min, 14 threads,
                                threads, 0 markers      16,936 markers first,
                                after 7 iterations      0 after 8 iterations
routed ECO                      366 cells to SLVT,      1,378 cells to SLVT,
                                5 clock cells slowed    40 clock cells slowed
hold route                      6 buffers               50 buffers, 43 min
touch-up                        97 to SLVT              64 to SLVT
slew ECO                        1 net (320.0 ps at SS)  2 nets (346.3 ps at
                                                        SS), 2 twins, 27 min
final setup / hold at SS        +3.2 ps / +2.6 ps       +3.2 ps / -3.2 ps
==============================  ======================  ======================

Run 031 (the 48 x 500 nm pin, 11 threads) read the same placed and global
route figures as run 032: the pin's width changes nothing before the detailed
route. Run 031's row in ``runs.csv`` quotes -62.0 ps as its global route
figure; that is the report before the stage's repair, and its excerpts show
the stage ending at -72.7 ps as here. Run 030 differed from both from
placement on (-3.6 against -5.6 ps); the cause was not traced.

Layout rules
------------

``scripts/check_layout.py`` reads W.3 by width across the track at any length
since af7ca51. On run 031's placed DEF, whose clock pin is 48 x 500 nm, it
fails M5.W.3 at (101.172, 135.310) to (101.220, 135.810) um, the pin. On run
032's floorplan it passes, and the two bad copies of that DEF (the pin at 48 x
400 nm and at 48 x 500 nm) fail M5.W.3 with one marker each.

On run 032's final GDS (``build/dmap_chan/final/dmap_chan.gds``) every rule of
the check passes but one: M4.S.3, facing line ends closer than 40 nm on
adjacent tracks, at 50 places. In 49 of them a signal M4 wire that ends at a
VIA34 stands 8, 15 or 21 nm along the track from the M4 of a
``VIA45_1_2_58_58``, the grid's via stack from an M2 rail up to an M5 strap, on
the next M4 shape across (42 nm to the side at the first place read). The kit's
M4 end-of-line rule, which the router keeps, asks 24 nm only of metal within 40
nm to the side. The flow's deck (``asap7.lydrc``), run on 4 um clips around the
first six places, flags M4.S.3 at each of them (``runs/032-excerpts.txt``).
Sign-off's drc counts M4.S.3 and M4.S.4 among the rules that stock blocks
break (35 and 21 markers in its 59 windows) and does not judge them.

Before the final GDS existed, the check read a DEF of the routed database
(``5_2_route.odb``) with the technology and cell LEF files: it gave 18,291 M2
end-to-end places and 51 M4.S.3. The M2 places come from the DEF reading: read
that way, the M2 of the whole die merges into one shape (0.607 to 201.551 um
across), whose outline steps face the wires beside it, while the GDS holds the
same wires apart, and the check passes M2 there. ``make layout-rules`` reads
the GDS files. The DEF targets (``chan-layout-rules`` and its bad cases) read
the placed database, whose M2 and M3 figures are subject to the same merging;
what they are kept for is the clock pin on M5.

Sign-off of the partition
-------------------------

``signoff run signoff/dmap_chan.toml -j 4``, as ``make signoff`` calls it,
20:13 to 20:47: **SIGNOFF FAIL**, 28 checks passing, slack failing on hold.

======================  ======================  ======================
figure                  run 030                 run 032
======================  ======================  ======================
setup at SS             +3.162 ps               +3.234 ps
hold                    +2.875 ps at FF         -5.31 ps at FF, -3.248
                                                ps at SS, -0.029 ps at
                                                TT (both modes)
clock skew              50.2 ps                 64.9 ps
ir                      0.560% / 0.545%         0.371%
placed cells            64,355                  64,297
power                   56.709 mW               56.840 mW
drc                     0                       0 (59 of 294 windows)
record                  16 of 16                16 of 16
verdict                 SIGNOFF PASS, 29        SIGNOFF FAIL, 28
======================  ======================  ======================

The hold misses:

- At FF, four input ports into their input registers: ``in_dec[10]`` to
  ``decision_s0[10]`` at -5.31 ps, then ``in_tag[28]``, ``in_q[1]`` and
  ``in_tag[29]``, 14.18 ps in all. The input delay counts from sign-off's
  reference register (its clock at 191.5 ps), and ``decision_s0[10]`` is
  clocked at 233.3 ps, behind the line clock gate. The path already holds three
  hold buffers.
- At SS, three scan inputs in ``u_records.line_slice[1].lane_slice[2]``, the
  worst from ``data_out[9]`` of ``line_slice[0].lane_slice[0]`` at -3.248 ps.
  The flow's final stage reads the same -3.25 ps.

The chain's hold route (``eco_hold_route_chan.tcl``) as run buffered inputs
that missed 3 ps at the fast corner only, and it read the SDC before the
parasitics, so that the port budgets did not count from sign-off's reference
register; it buffered none of the four input registers. A probe on run 032's
``5_3_eco.odb`` (the hold route's input) with the SDC read after the
parasitics, as the touch-up reads it, lists 56 endpoints under 3 ps at the fast
corner, the worst ``decision_s0[10]/D`` at -4.9 ps with ``tag_line[28]``,
``q_line[1]`` and ``tag_line[29]`` among them, and 17 at the slow corner, among
them ``u_records.line_slice[1].lane_slice[2].u_record.data_out[9]/SI`` at -2.2
ps. A one-corner session at FF on sign-off's database, parasitics and SDC reads
``decision_s0[10]`` at -5.31 ps, as sign-off does. The hold route now reads the
SDC after the parasitics and takes the endpoints of both corners; the final
stage reads the SDC after its parasitics too. That change has not been run: the
misses stand as the pending row ``dmap_chan:slack``.

What was not run
----------------

- The top's flow was still running on run 032's partition views when these
  figures were committed, so the top's GDS with the new pin has not been read
  by ``make layout-rules`` or signed off, and the hand-off views were not made
  again.
- The flow's deck was run on six clips only, not on the whole partition.
- ``make checks`` (the own checks on the final databases) runs in ``make
  signoff`` after the top's sign-off and had not run.
