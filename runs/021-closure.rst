Useful skew, routed hold buffers and the top's fixes: run 021
==============================================================

Run 021 starts from run 020's routed partition (``5_2_route.odb``, flow at
20bae5f) and rebuilds the top from its floorplan. It takes in the fixes that
run 020's record listed, each at the cause traced below. The flow is that of
the commit that holds this record; the intermediate attempts are listed with
what each showed.

Partition: capture clocks 55 ps early on the record lines
---------------------------------------------------------

Run 020's sign-off missed setup by 12.9 ps on 48 paths from
``u_stats.read_mantissa[*]`` into the record lines' ``data_out`` registers,
every cell on them SLVT already, because the routed tree clocks the record
lines' gates 55 ps ahead of ``u_stats``'s. The fix delays the capture clock on
the routed database, where the misses are known, instead of rebalancing the
tree on placement estimates: ``flow/scripts/eco_skew.tcl``, shared by both
levels' ECOs, gives the clock cells above a missing endpoint the next slower
threshold (SL to L, L to R), which keeps every wire, and keeps a swap only if
the endpoint gains, no register or clock gate below the cell falls under the
hold floor, and no path launched there under the setup floor. Four attempts
on the same routed database (project extraction, SS):

=====================================  ==========  ==========  ===============
ECO form                               setup WNS   hold min    stopped by
=====================================  ==========  ==========  ===============
run 020 (threshold swaps only)         -12.9 ps    -1.3 ps     no cell left
skew, leaf cells first, floors 6/5 ps  -13.3 ps    +1.6 ps     hold round after
                                                               the skew slowed
                                                               capture flops
skew, root side first, floors 2/5 ps   -10.5 ps    -1.0 ps     scan hops into
                                                               the records
skew, floors 1/1 ps                    -5.9 ps     -1.0 ps     scan hops into
                                                               the records
skew with 12 ps hold credit            0.0 ps      -7.1 ps     15 scan inputs
                                                               left for the
                                                               routed hold ECO
then 15 routed hold buffers            -0.40 ps    +2.8 ps     sign-off read
                                                               -0.4 ps on two
                                                               endpoints (the
                                                               flow's figure
                                                               with the SDC
                                                               read after the
                                                               SPEF)
then 52 SLVT swaps (touch-up)          +1.58 ps    +1.59 ps    final
=====================================  ==========  ==========  ===============

Each stop was read from the ECO log's rejected swaps (``skew ECO: ... kept
as``): the record registers' scan inputs hold 1 to 2 ps of hold slack at FF, and
every further swap took one of them under the floor, while the paths that the
records launch kept over 100 ps of setup. A threshold swap cannot lengthen a
scan hop that has no cell on it, so the last form gives inputs with 60 ps of
setup to spare (``CHAN_HOLD_MEND_SETUP``) a 12 ps credit against the hold floor,
and a new stage, ``flow/scripts/eco_hold_route_chan.tcl``, puts a BUFx2 in front
of each input that still misses hold, legalizes only the new cells (every other
instance locked), takes up the wires of the nets that lost a load, and routes
them with an incremental global route and a detailed route.

The routed hold ECO put 15 BUFx2 before record scan inputs (hold -7.1 to
+2.3 ps). Its detailed route stopped twice with DRT-1231 on
``u_out.entry_zero[4]/SI``, a pin whose net kept its wire, in the second
optimization iteration (once with the nets of 440 cells within 1 um of the new
buffers taken up as well), and once for want of memory while the top's
processes ran beside it. With that pin's net routed again from the start it
reached 0 markers (267 248 248 27 5 2 2 0) in 45 min on 10 threads. The
partition's sign-off on that database (stopped after its timing checks to
make room for the touch-up; slack, lvs, macros, electrical, parasitics,
corners, crossings and the rest that had run passed) read setup -0.4 ps at SS
on two endpoints, ``u_llr.gain_negative[2]`` into ``u_llr.i_gain_q[21]/D``, a
path with seven RVT and LVT cells, and hold met. The project's extraction,
with the SDC read after the SPEF, read the same -0.40 ps. A touch-up stage
(``flow/scripts/eco_touchup_chan.tcl``, 5_6) swaps the cells of paths under
3 ps to SLVT where their output keeps 5 ps of hold: 52 swaps, after which it
reads +1.58 ps of setup at SS and +1.59 ps of hold at FF.

The hold round of the ECO also learnt to count a cell's own data inputs in its
setup margin: in the second attempt it slowed record ``data_out`` flops that
launch scan hops while their own D pins missed setup, which took the worst
slack from -10.5 back to -13.3 ps.

Top
---

- Frozen outline: ``floorplan_top.tcl`` takes the core of the RTL freeze table,
  1202.472 x 200.880 um, as a fixed input (``TOP_CORE_SIZE``) and reports the
  utilization that the run's netlist gives there: 53.15% with the 15% growth
  allowance (limit 55%). The die is 1204.632 x 203.040 um.
- Clock trunk rule: double spacing only on M4 to M7. The deck forbids every
  even multiple of the minimum width on those layers (run 020: 24 M4.W.3 and 6
  M5.W.3 markers on the double-width rule). Detailed route took 25 min on 10
  threads with 0 markers (run 020: 47 min on 12 threads, 54 iterations).
- Port hold margin: sign-off's timer counts the partitions' and rings' clock
  pins into the mean arrival that ``at_mean_arrival`` picks its reference
  register by, and an OpenROAD session leaves hard blocks out. On run 020 at FF
  sign-off's reference was ``g_channel[0].u_ports.u_llr_skid.out_data[51]`` at
  405.6 ps, the flow's ``g_channel[3].u_dist.ring_write_word[0]`` at 420.7 ps
  (probe in a fast-only session on run 020's final top), so every input port's
  hold read 15 ps worse at sign-off (``eq3_valid``: -22.0 against -7.0 ps). The
  flow now mends paths from the input ports to ``TOP_PORT_HOLD_MARGIN`` = 25 ps.
- Useful skew and routed hold buffers at the top too
  (``eco_hold_route_top.tcl``), for the clock-gate enables fed late from
  ``u_chan3/in_ready``.

Top stages
----------

The top's floorplan and placement were made again with the frozen core
(``TOP_ROUTED_VIEWS=build/dmap_top/stand_in`` up to ``3_place.odb``, 10 threads),
but the stages from the clock tree on, made with ``-o`` on ``3_place.odb``, read
run 020's ``3_views.odb`` (see Sign-off below), so the figures from the tree on
rest on run 020's placement and die. The
stages from ``3_views.odb`` to detailed route read the partition views of the
second partition attempt (root-side skew, floors 2/5 ps); a first top ECO on
them read -23.2 ps. The top's ECO, routed hold ECO and final stage then ran
again with the floors and credit above. At SS unless marked, project
extraction from detailed route on:

=============================  ==============================  ==============================
figure                         run 020                         run 021
=============================  ==============================  ==============================
core                           1204.31 x 201.15 um (derived)   1202.472 x 200.880 um (frozen),
                                                               53.15% at the 15% allowance
placed setup / hold            +25.5 / +6.8 ps                 +33.5 / +6.7 ps (not used
                                                               by the later stages)
tree, setup / hold at FF       -30.2 / -6.1 ps                 -30.2 / -6.1 ps (76 port hold
                                                               buffers to 25 ps)
global route, skew before /    97.1 / 70.5 ps                  82.2 / 56.5 ps
after balance
global route, setup / hold FF  -29.0 / +1.9 ps                 -46.4 / -9.7 ps
detailed route                 0 markers, 54 iterations,       0 markers, 4 optimization
                               47 min on 12 threads            iterations, 25 min on 10
                                                               threads
routed register skew           102.6 ps                        110.8 ps
after the clock ECO            55.4 ps (786 swaps)             78.4 ps (882 swaps)
useful-skew swaps              none                            20 clock cells
routed hold buffers            none                            357 (213 to 3 ps, 144 on port
                                                               paths to 25 ps)
final setup / hold at FF       -28.2 / -6.0 ps                 -15.7 / +1.4 ps, skew 51.3 ps
=============================  ==============================  ==============================

Global route estimated 56.5 ps of skew after the balance and the routed tree
read 110.8 ps, so the trunk at double spacing does not hold the routed skew
near the estimate either; the clock ECO's threshold swaps still carry that
(882 clock cells). The last setup misses are the same class as run 020's:
``u_chan2/in_ready`` and ``u_chan3/in_ready`` through the distributor into the
live-bin FIFO's entry clock-gate enables. The useful skew moved those gates'
branches by up to 8 ps a swap and stopped where the next swap took a register
under the hold floor with no setup to spare for a buffer.

Sign-off
--------

Partition: ``signoff run signoff/dmap_chan.toml --record`` on the touched-up
partition (flow of 4505675, -j 6) gave **SIGNOFF PASS**, 28 checks. Setup
+1.6 ps at SS, hold +1.6 ps at FF, met in both modes at SS, TT and FF; static IR
0.49% VDD and 0.55% VSS against the 0.6% share; power 57.0 mW; cell area
8,123 um2; SLVT 19.1% of 64,910 cells (``make slvt-share``). The run before it
on the same database (-j 5) passed every other check and failed slack only on
the pending row ``dmap_chan:slack``, under which nothing failed any more; the
row was removed and the whole run made again.

Top: a whole run on the top merged again with the partition's final GDS
(``do-gds``, since the touch-up changed the partition's GDS) and read through
its final views: setup -15.8 ps at SS (19 endpoints, TNS -0.117 ns), the
live-FIFO entry-gate enables from ``u_chan2/in_ready``; hold met at every corner
and mode; ir passes, 0.59% VDD and 0.46% VSS, and sign-off noted that nothing
fails under the pending row ``dmap_top:ir`` any more, so that row is removed;
lock, size, structure, design, equiv, crossings, placement, grid, parasitics,
electrical, corners, coverage, bench, gatesim, rtl, constrained, clocks,
exceptions, sdc, lvs, mutants, routing, power and macros pass; SIGNOFF OPEN,
25 checks pass, open drc, slack, levels and goals:

- drc: the 24 M4.W.3 and 6 M5.W.3 markers of run 020's double-width trunk rule
  are gone; the 8 M5.AUX.3 markers at the partitions' clock pins remain.
- goals: die 245,290 um2 against at most 244,840. Run 021's top stages from
  the clock tree on were made with make's ``-o`` on ``3_place.odb`` (to keep the
  stand-in placement), which also kept make from rebuilding ``3_views.odb``, so
  they read run 020's ``3_views.odb`` with the derived die of 1206.468 x
  203.310 um. Run 021's own floorplan and placement (die 1204.632 x 203.040
  um) were not used downstream, and the top's figures from the clock tree on
  rest on run 020's placement; the top table above is read that way.
- levels: 'dmap_chan: no run of its own has judged this GDS'. The run began
  before the partition's passing run, which is taken as the cause; not yet
  shown by a later top run.
- power reads 55.8 mW against run 020's 283.9 mW; the cause of the difference
  is not traced.

Two earlier top sign-off runs were stopped by hand: one started by a superseded waiting script
before the partition's final views existed (it read the same -15.7 ps), and
one killed with the partition's sign-off because both scripts shared a process
group.

The top's voltage files still hold one M1 node over each partition copy, so
``make ir-clock-cells`` fails as before ('tool:' row ``ir_clock_cells``). Flat
timing, the flat scan shift simulation and the hand-off views were not run on
run 021's databases.

Reference register and the order of reading
---------------------------------------------

The port budgets count from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival when the SDC is read. The flow's sessions read
the SDC before the routed parasitics, and the reference then changes with the
parasitics that are loaded later. In a fresh session on the partition's ECO
database (after run 021's swaps), reading the SPEF first and the SDC after it
picks ``u_history.last_bin[4][4]`` (mean 378.5 ps at SS) and reads the worst
setup slack at 0.0 ps, ``rst_n`` into ``u_history`` at +1.9 ps; reading the SDC
first, as the routed hold ECO's session does, picks a record register that the
skew swaps then delay to 447.3 ps, and the same ``rst_n`` paths read -36.1 ps
(probes on ``5_3_eco.odb`` with ``5_3_eco.spef``, run by hand and not kept).
On run 020's routed database before the swaps the SPEF-first reading picked
``u_history.samples[2][2]`` (mean 377.6 ps) and read ``rst_n`` at +44.5 ps: the
swaps moved the means by under 1 ps, yet the register that is nearest the mean
over both corners together changed to one whose arrival at SS is 42 ps later,
and every input budget moved with it. The skew pass does not see this, since
it reads its slacks against the reference chosen before any swap. The ECO and the routed hold ECO should read the SDC
again once the SPEF is loaded and after the swaps; this is not done in run 021
and is listed as a weakness.

ECO sessions' worst slack
-------------------------

Runs 017 to 020 printed worst slacks of -1.5 to -2 ns in their ECO sessions
(``worst_slack -max``) while ``report_checks`` in the same session read the real
figure. Run 021 moved the extraction into a session of its own
(``eco_extract_chan.tcl``, ``eco_extract_top.tcl``); the large figure still
appears, now also right after the top's skew swaps, so extraction in the same
session is not its cause, and the cause is not found. The swap passes choose
their cells from reported paths and pin slacks, which agree with sign-off
(run 020: -12.89 ps setup and -1.32 ps hold in both).
