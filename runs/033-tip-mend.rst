The partition with the tip mend and the two-corner hold route: run 033
======================================================================

Run 033 lays out ``dmap_chan`` from synthesis on a build folder that held
nothing, with the flow of e3d1e44 (the tip mend in the routing ECOs, and the
hold route of 32f8872, which reads both corners with the SDC read after the
parasitics), 2486ee5 (the tip reading names a via-only shape by the wires that
touch it) and 1893fb5 (the last tip stage, ``5_8_tips``). It ran in the work
tree:

1. ``make chan-synth``, then the partition to its detailed route:
   ``NUM_CORES=11`` to the global route (14:53 to 15:55), ``NUM_CORES=14`` for
   the detailed route (15:55 to 16:54).
2. ``make chan-views NUM_CORES=12`` from the routed ECO (17:07 to 18:51), on
   the flow of 2486ee5: routed ECO, hold route with the tip mend, touch-up,
   slew ECO with the tip mend, final stage, GDS and views. Its slew ECO route
   left one new M4.S.3 place (below).
3. ``make chan-views NUM_CORES=8`` on the flow of 1893fb5 (18:59 to 19:48):
   the last tip stage, the final stage, the GDS and the views again.
4. ``make chan-signoff CHAN_SIGNOFF_CORES=6`` (19:49 to 20:21).

The top's flow ran beside it from its synthesis; it has not reached a final
database (below).

The partition's layout
----------------------

==============================  ======================  ======================
figure                          run 032                 run 033
==============================  ======================  ======================
placed WNS                      -5.6 ps                 -5.6 ps
global route, end of stage      -72.7 ps, hold -8.0 ps  -72.7 ps, hold -8.0 ps
overflow                        0                       0
detailed route                  1 h 0 min, 14 threads,  59 min, 14 threads,
                                16,936 markers first    16,936 markers first,
                                                        0 at the end
routed ECO                      1,378 cells to SLVT     the same stage and
                                                        input: 63 cells slowed
                                                        for hold after the skew
hold route                      50 buffers, fast        62 buffers (both
                                corner only             corners, with
                                                        ``decision_s0[10]`` at
                                                        -4.9 ps and the record
                                                        scan hops); 51 tip
                                                        places mended, 49 nets
                                                        routed again with them
touch-up                        64 to SLVT              49 to SLVT
slew ECO                        2 twins                 2 twins; its route left
                                                        1 new M4.S.3 place
last tip stage                  (none)                  1 place, 1 net routed
                                                        again, 0 left
final setup / hold (flow)       +3.2 ps / -3.2 ps       +2.6 ps / -1.1 ps
==============================  ======================  ======================

The placed, global route and detailed route figures equal run 032's: the flow
changes begin at the hold route.

Layout rules
------------

On the detailed route's database (``5_2_route.odb``), the tip reading
(``scripts/tip_places.py``) finds 51 M4.S.3 places, each between a signal M4
line end and the M4 of a VDD grid via stack on the next track, as run 032's
GDS check found 50. The hold route put an obstruction in front of each of the
51 stack ends and routed the 49 signal nets again with its own: 0 places after
its route, 0 markers. The slew ECO's route of its two twins left one new place
(``net7141``, at 109.505 95.838 um); ``make layout-rules`` on the GDS made from
that database fails M4.S.3 there, once. The last tip stage routed that net
again: 0 places, 0 markers. On the final GDS (``build/dmap_chan/final/dmap_chan.gds``)
``scripts/check_layout.py`` passes all 18 rules, W.3 and S.1 to S.3 on M4 to M7
and the M2 and M3 end-to-end gaps among them (``runs/033-excerpts.txt``).

Sign-off of the partition
-------------------------

``signoff run signoff/dmap_chan.toml -j 6``, as ``make chan-signoff`` calls
it: **SIGNOFF OPEN**, 28 checks passing, slack open on hold (the pending row
``dmap_chan:slack``).

======================  ======================  ======================
figure                  run 032                 run 033
======================  ======================  ======================
setup at SS             +3.234 ps               +2.591 ps
hold at FF              -5.31 ps (four input    -1.119 ps (two
                        registers)              endpoints)
hold at SS              -3.248 ps               +0.892 ps
hold at TT              -0.029 ps               +1.472 ps
clock skew              64.9 ps                 66 ps
ir                      0.371%                  0.371%
placed cells            64,297                  64,309
power                   56.840 mW               56.841 mW
drc                     0 (59 of 294 windows)   0
record                  16 of 16                16 of 16
======================  ======================  ======================

The four input registers and the scan hops at SS that run 032 missed pass.
Hold fails at FF, in both modes, on two endpoints: ``u_solve.record_s4[14]``
into ``u_records.line_slice[3].lane_slice[1].u_record.data_out[2]`` at -1.119
ps, and ``u_stats.read_correlation[16]`` into
``line_slice[1].lane_slice[2].u_record.data_out[17]`` at -0.6 ps. The database
before the last tip stage read +1.7 ps of hold at the flow's final stage; after
it, the same report reads -1.1 ps at these endpoints. The last tip stage
destroyed the wire of one net, but its detailed route ran over the whole
partition and moved wires that the hold route had judged, and no hold repair
runs after it.

A threshold-swap hold stage after the tip stage (a22ce89, reverted in
c072baf) slowed 54 cells on paths under 3 ps at either corner and still read
-1.59 ps of hold; the stage failed, and the flow was set back to end at the
tip stage. Its cause was not read: the cells slowed and the paths left are in
``5_9_hold.log`` of the build folder only.

The top
-------

The top ran from synthesis beside the partition, with the stand-in views of
the placed partition to its placement (``TOP_ROUTED_VIEWS`` pointed at the
stand-ins), views written from the partition's ``5_3_eco.odb`` and its
extraction for its clock tree, global route and detailed route, views of the
partition's ``5_7_slew.odb`` for its routed ECO and hold route, and views of
``5_8_tips.odb`` (the final ones) from its route repair. Its global route read
-89.5 ps setup and -5.6 ps hold at the end of the stage, with 0 overflow
(``u_chan3/in_ready`` into ``g_channel[3].u_dist.epoch[7]`` on placement
parasitics; the early view's ``in_ready`` arc is 15 ps slower than the final
one); its detailed route ended at 0 markers; its hold route placed 935 buffers
and routed whole; its route repair placed 2,006 hold buffers and then stopped in
the tip mend with FLW-9453, since the DEF reading drops the escapes of bus net
names (mended in 6bf4de1). On 6bf4de1 ``make top-final NUM_CORES=10`` ran
the route repair again: it mended 54 places, and its route, with the 2,006
buffers, left 34. The last tip stage then stopped with DRT-1231 (a pin without
an access point, ``g_channel[3].u_dist.u_dec_fifo.g_entry[2].data[31]/SE``)
in its detailed route. The stage now takes up the named pins' nets and routes
again, up to three times, as the partition's hold route does; on the next
``make top-final NUM_CORES=14`` it took up one wire and routed again, and that
route ended with 195 markers (``5_8_drc_1.rpt``), so the stage failed. The
markers were not read. The top has no final database, GDS or sign-off from
this run.

What was not run
----------------

- The top's layout, sign-off and ``make layout-rules`` on its GDS; ``make
  checks``; the hand-off views.
- The flow's deck on the partition's final GDS; sign-off's drc passes.
