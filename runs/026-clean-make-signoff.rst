``make signoff`` from a clean checkout of f845a60: runs 026 and 026b
====================================================================

Run 025 (``runs/025-clean-make-signoff.rst``) left two findings: the partition's
touch-up had nothing left to swap on a 0.12 ps miss (fixed in d256f89 and
2d8fe0d by a useful-skew step), and the top's touch-up made an input port
register SLVT without looking at that register's own hold, which left -2.8 ps
at FF on ``g_channel[0].u_ports.stage[31]/D`` at the final stage.

The fix (f845a60)
-----------------

A threshold swap of a register changes the register's own hold requirement at
D. Both touch-ups guarded only the hold slack at the outputs of the cell they
swap. Since f845a60 ``input_hold_slack`` (``flow/scripts/eco_skew.tcl``) reads
the worst hold slack on the cell's signal inputs before and after each swap,
and both touch-ups (``eco_touchup_chan.tcl``, ``eco_touchup_top.tcl``) put the
cell back when the swap leaves less than the hold floor there and less than it
had before. Each pass now prints how many swaps it put back.

A trial of the fixed top touch-up on run 025's clock-pin database (same
database, same parasitics) put back one swap and made 30 instead of 31:

==========================  ======================  ======================
after the touch-up          run 025 (31dd12e)       trial (f845a60)
==========================  ======================  ======================
swaps to SLVT               31                      30, 1 put back
setup at SS                 +0.7 ps (final stage)   +0.7 ps
hold at FF                  -2.8 ps (final stage)   +2.2 ps
==========================  ======================  ======================

Run 026: ``make signoff`` from a clean checkout
-----------------------------------------------

``make signoff NUM_CORES=10 CHAN_SIGNOFF_CORES=4`` started at 22:14 on
2026-12-25 in a fresh clone of f845a60 with an empty build folder of its own
under ``/var/cache``, two minutes after the session began. Nothing was copied
from earlier runs.

Partition:

==============================  ==============================================
stage                           run 026
==============================  ==============================================
synthesis to views              22:14 to 00:57 (2 h 43 min)
global route                    setup -54.6 ps at SS, 0 overflow
detailed route                  1 h 05 min on 10 threads, markers by
                                iteration 15826 2888 2065 108 11 2 0
routed ECO                      686 cells to SLVT, 33 clock cells slowed
                                (useful skew), 43 cells slowed for hold
routed hold ECO                 detailed route markers 267 248 248 27 5 2 2 0
touch-up                        51 cells to SLVT in four passes, 1 put back
                                for its input hold, no clock cell slowed;
                                setup +1.58 ps at SS, hold +1.59 ps at FF
==============================  ==============================================

The partition's whole sign-off (00:56 to 01:25, 4 cores, beside the top's flow)
gave **SIGNOFF PASS** with 28 checks. Its figures equal those that run 021's
``--record`` run wrote into ``runs/signoff.csv`` to the recorded digits:

=======================  ==============  ==============  ==============
figure                   run 021         run 025b        run 026
=======================  ==============  ==============  ==============
setup_slack_ns           0.001576        0.000182        0.001576
hold_slack_ns            0.001594        0.002526        0.001594
cell_area_um2            8123.22         8122.93         8123.22
power_mw                 57.0481         57.0511         57.0481
wire_length_um           334475          334513          334475
ir_drop_pct              0.553           0.552           0.553
clock_skew_ns            --              0.0711          0.0721
=======================  ==============  ==============  ==============

Its clock-tree database (``4_cts.odb``) is byte-identical to the one in the
project's build folder, which holds run 021's chain, and its first detailed
route reads the same marker sequence as that chain's log; the routed databases
and the Liberty views differ in bytes (the SS view in six values, by at most
5 fs). Run 025's clock-tree database differed from both while its placed
database (``3_place.odb``) was byte-identical, so the clock-tree stage did not
repeat in run 025; the cause is not found.

The flow's final stage of run 026 (``final_chan.tcl``) reads setup -8.79 ps at
SS on ``u_out.u_skid_gate.u_icg/ENA`` from the port ``out_ready``, where the
touch-up and sign-off read that path with 29 ps to spare. The final stage reads
the SDC before it loads the extracted parasitics, so the port budgets count
from a reference register picked on other clock arrivals (input arrival
797 ps there against 759.4 ps in a fresh session that reads the SDC after the
parasitics, as sign-off does). The figure is a report of that stage alone;
nothing is chosen from it. Listed as a weakness: the final stage's slack line
does not count the port budgets as sign-off does.

The top of run 026 ran from synthesis on run 026's partition views, beside the
partition's sign-off:

==============================  ==============================================
stage                           run 026 (top)
==============================  ==============================================
synthesis to placement          00:57 to 01:05
clock tree                      01:11
global route                    01:41, setup -25.9 ps at SS and hold -25.7 ps
                                before the routed ECOs
detailed route                  19 min on 10 threads, markers by iteration
                                13563 1601 1048 44 3 3 0
routed ECO                      9 clock cells slowed (useful skew)
routed hold ECO, route repair   02:30, 02:57: 2,005 hold buffers, routed
                                whole, 0 markers
touch-up                        1 lockup-latch clock buffer and 5 clock cells
                                for the spread to SLVT, 29 cells to SLVT, 4
                                put back for their input hold
final (03:00)                   setup +4.4 ps at SS, hold +4.1 ps at FF
==============================  ==============================================

Its whole sign-off started at 03:01 on 10 cores. Slack passed at every corner
and mode (worst setup +8.8 ps at SS, worst hold +3.6 ps at FF) and ir read
2.76% VDD and 2.86% VSS at the copies' nodes, open on its 'tool:' row as before.
The sign-off (03:01 to 04:04) gave **SIGNOFF OPEN** with 28 checks passing
and only ir open: slack, drc (3,084 s), lvs, levels (on run 026's partition
PASS), clocks, routing, bench, gatesim and mutants passed.

=======================  ==============  ==============  ==============
figure                   run 023c        run 026b        run 026
=======================  ==============  ==============  ==============
setup_slack_ns           0.00127         0.000742        0.008801
hold_slack_ns            0.001749        0.003918        0.003635
cell_area_um2            7792.09         7793.99         7801.51
power_mw                 283.989         284.068         284.097
wire_length_um           410332          416206          416154
placed_cells             --              49127           49211
ir_drop_pct (VSS)        2.86            2.86            2.86
clock_skew_ns            0.1297          0.1353          0.1302
=======================  ==============  ==============  ==============

The worst setup path is ``llr0_ready`` into
``g_channel[0].u_ports.u_llr_skid.u_skid_gate.u_icg/ENA`` (+8.8 ps at SS), the
worst hold ``g_channel[1].u_ports.u_llr_skid.out_data[55]`` to
``g_channel[2].u_ports.stage[50]/SI`` (+3.6 ps at FF). The routed top is
``runs/dmap_top_routed.png``; run 026's partition draws
``runs/dmap_chan_routed.png`` byte for byte. ``make signoff`` then went on to
the own checks on the final databases.
The own checks (04:05 to 04:49) all passed, and ``make signoff`` ended with
``make signoff: partition views 0, sign-off runs 0, own checks 0`` and exit
status 0, although the top is SIGNOFF OPEN: ``signoff run`` exits 0 on an open
verdict. Since the commit after this run's figures, ``make signoff`` also reads
each level's verdict (``make signoff-verdicts``, ``scripts/signoff_verdicts.py``)
and fails unless both are PASS; on run 026's sign-off folders it prints
``dmap_chan: PASS`` and ``dmap_top: OPEN`` and fails, and its cases
(``make signoff-verdicts-case``, in CI) fail on an OPEN report and on a missing
one. The own checks:

=======================  ==================================================
check                    run 026
=======================  ==================================================
four-state simulation    0 of 9 (top) and 0 of 4 (partition) control
                         outputs unknown over 400 cycles after reset
scan shift simulation    8 of 8 chains flush at each level; flat (Verilator,
                         top and four partition netlists): 8 of 8 chains,
                         35,517 of 35,517 flops
SLVT share               19.1% partition, 4.1% top (limit 32%)
flat timing              functional setup +1.7 ps at SS, hold +0.9 ps at FF;
                         shift hold +8.3 ps at SS, +1.0 ps at FF; clk flops
                         of both levels spread over 89.8 ps at SS and 64.4 ps
                         at FF (limit 100)
IR stand-in              worst top drop 4.01 mV (0.572%) on VDD at the own
                         instance (limit 1.8%)
clock-cell IR            0.96% at 1.25 x,
                         ``u_chan0/clkbuf_3_6_0_u_llr.stage_clk`` on VSS
                         (1.25 x (0.22% top + 0.55% partition)), limit 2%
=======================  ==================================================

A ``signoff run signoff/dmap_top.toml --record`` on run 026's top (04:26 to
05:27, 8 cores, its own output folder) gave the same SIGNOFF OPEN with ir open
(27 checks passing; record is not applicable in a recording run) and wrote the
top's figures into ``runs/signoff.csv`` in place of run 023c's: setup
0.008801 ns, hold 0.003635 ns, cell area 7,801.51 um2, power 284.097 mW, wire
length 416,154 um.

So one ``make signoff`` from a clean checkout, started two minutes into the
session and ended at 04:49 (6 h 36 min), rebuilt both levels to GDS, gave the
partition SIGNOFF PASS and the top SIGNOFF OPEN with only ir open on its
'tool:' row, and passed every own check.

Run 026b: the top on run 025b's partition
-----------------------------------------

To have a top built with the fixed touch-up within the session, run 025b's
clone was brought to f845a60 and ``make -k top-signoff NUM_CORES=5`` ran there
from 22:16, on run 025b's partition views (SIGNOFF PASS, 28 checks). The
partition's changed scripts (``eco_touchup_chan.tcl``, ``eco_skew.tcl``) were
given their old dates, so that make did not redo the partition; the top ran from
synthesis. Run 025b's views are byte-identical to run 025's (its touch-up slowed
one clock cell inside the partition, which no boundary arc sees), so the top's
flow repeated run 025's up to the touch-up, which then put back the swap of
``g_channel[0].u_ports.stage[31]``:

==============================  ==============================================
stage                           run 026b
==============================  ==============================================
synthesis to detailed route     22:16 to 23:35
route repair                    2,008 hold buffers, 0 markers
touch-up                        2 lockup-latch clock buffers and 4 clock cells
                                for the spread to SLVT, 30 cells to SLVT, 1
                                put back for its input hold
final (01:00)                   setup +0.7 ps at SS, hold +1.1 ps at FF
==============================  ==============================================

The top's whole sign-off (01:01 to 02:27, 5 cores) gave **SIGNOFF OPEN** with
28 checks passing and ir open on its 'tool:' row, the same reading as run 023c
(2.77% VDD at ``u_chan3``; cause and stand-in in ``runs/024-ir-stand-in.rst``).
Slack, drc, lvs, levels (on run 025b's partition PASS), clocks, routing, bench,
gatesim and mutants all passed:

=======================  ==============  ==============
figure                   run 023c        run 026b
=======================  ==============  ==============
setup_slack_ns           0.00127         0.000742
hold_slack_ns            0.001749        0.003918
cell_area_um2            7792.09         7793.99
power_mw                 283.989         284.068
wire_length_um           410332          416206
ir_drop_pct (VDD)        2.77            2.77
=======================  ==============  ==============

The worst setup path is ``scan_lockup_4_u_chan2/Q`` to ``u_chan2/scan_in[4]``
(+0.742 ps at SS) and the worst hold ``g_channel[1].u_ports.u_llr_skid.out_data[55]``
to ``g_channel[2].u_ports.stage[50]/SI`` (+3.9 ps at FF and TT).

``make -k checks NUM_CORES=4`` then ran the own checks on run 026b's top and
run 025b's partition (02:28 to 03:28), all passing:

=======================  ==================================================
check                    run 026b
=======================  ==================================================
four-state simulation    0 of 9 (top) and 0 of 4 (partition) control
                         outputs unknown over 400 cycles after reset
scan shift simulation    8 of 8 chains flush at each level; flat (Verilator,
                         top and four partition netlists): 8 of 8 chains,
                         35,517 of 35,517 flops
SLVT share               19.3% partition, 4.0% top (limit 32%)
flat timing              functional setup +0.3 ps at SS, hold +5.2 ps at FF;
                         shift hold +5.1 ps at SS, +2.5 ps at FF; clk flops
                         of both levels spread over 93.2 ps at SS (limit 100)
IR stand-in              worst top drop 4.01 mV (0.572%) on VDD at the own
                         instance (limit 1.8%)
clock-cell IR            0.96% at 1.25 x,
                         ``u_chan0/clkbuf_3_6_0_u_llr.stage_clk`` on VSS
                         (1.25 x (0.22% top + 0.55% partition)), limit 2%
=======================  ==================================================

The ECO sessions' worst slack
-----------------------------

Runs 017 to 026 printed worst slacks of -0.9 to -2.2 ns in their ECO sessions
while ``report_checks`` in the same session read the real figure (run 026's
partition touch-up: -2178.4 ps beside a worst reported path of +1.58 ps). A
probe on run 025's top clock-pin database ran the old touch-up with one
``worst_slack -max`` query after each swap: the same 31 swaps then ended at
+0.7 ps, the figure that a fresh session reads, where the touch-up itself had
printed -1336.6 ps. So the large figure is an artefact of OpenSTA's incremental
update after a series of ``replace_cell`` calls with only hold-side queries
between them, and not a state of the design. The swap passes choose their cells
from reported paths and pin slacks, and every stage's figures are read again in
a fresh session after it. The probe scripts were not committed.

What is open after runs 026 and 026b
------------------------------------

* The top's ir check stays open on its 'tool:' row, so ``make signoff`` can give
  the top no more than SIGNOFF OPEN.
* The final stage's slack line counts the port budgets from a reference register
  picked before the parasitics (above).
