The top's in_ready cone, clock pins and route repair: run 022
=============================================================

Run 022 rebuilds ``dmap_top`` from synthesis on the RTL of 1506cf0, with the frozen
floorplan, on run 021's final partition views and GDS (the partition is not
rebuilt). It takes in the causes that run 021's top sign-off left open: the
``in_ready`` cone into clock-gate enables (slack), the partition clock pins
(drc), the die of run 020 (goals) and the partition's passing run (levels).
Stages ran at 6 threads up to the routed hold ECO and at 12 threads from the
route repair on. Figures are the project's extraction at SS unless marked.

The in_ready cone (slack)
-------------------------

Run 021's sign-off missed setup by 15.8 ps at SS on 19 endpoints, all of them
entry clock-gate enables of the live-bin FIFO and the pending queue
(``g_channel[2].u_dist.u_live_fifo.g_entry[9].u_gate.u_icg/ENA`` worst). Each
path starts at a partition's ``in_ready``, which leaves the partition 814 ps
after its clock pin at SS, and six gates followed it in the top
(``issue_free``, ``take_live``, ``live_pop``/``live_bypass``, ``live_push`` and the
entry decode), into an ICG whose setup is 72 ps. A probe of run 021's final top
through every ``in_ready`` (``report_checks -through u_chan*/in_ready``) listed the
same class down to +8 ps, then the issue gate's enable (+2.1 ps) and the issue
register's data (``in_q[4]`` +0.15 ps).

The RTL change (1506cf0) takes ``in_ready`` out of those cones without changing
any output:

- ``top_fifo`` and ``top_pending`` take a ``store`` input beside ``push``. The
  entry at the write index is written whenever ``store`` holds; ``push`` alone
  moves the pointer.
- The live FIFO stores every arriving bin unless it is full, since the entry at
  its write index is free; only a full FIFO waits for the issue decision. A bin
  that goes straight to the issue register leaves a copy in a free entry, which
  is never read.
- The pending queue stores a refine that would join it before the issue
  decision; the push, which restarts its advance count, still waits for it.
- The issue register is clocked only on an issue, when ``issue_free`` holds, so
  its source is chosen from ``live_waiting`` and ``pending_due``.

``signoff run --only lock,design,bench`` on the top passed 16 of 16 bench items,
and ``--only mutants,coverage`` passed both. The same flow on the old RTL (run
022's insurance copy, which reused run 021's placement with the frozen die and
was stopped in detailed route once the new RTL's route was under way) gives
the measure at global route:

==========================  ======================  ======================
global route, SS            RTL of 3e63757          RTL of 1506cf0
==========================  ======================  ======================
setup WNS / TNS             -42.7 ps / -1,055 ps    -26.9 ps / -146 ps
hold WNS at FF              -10.3 ps                -21.5 ps
worst path                  in_ready into a         in_ready into the
                            live-FIFO entry gate    epoch counter of the
                                                    distributor
==========================  ======================  ======================

The next class is the distributor's slot and epoch counters, which still
advance on ``take_live``; after detailed route and the ECO they were no longer
among the misses.

Partition clock pins (drc)
--------------------------

Runs 020 and 021 left two M5.AUX.3 markers ('M5 may not bend') at each
partition's clock pin, at the partition's edge (y = 169.602 um). Sign-off's
window GDS around ``u_chan2`` (``build/signoff/dmap_top/drc/window134.gds``) holds
the partition's pin drawn as metal on 50/0, 800.004 to 800.052 um wide, and
the top's wire, 800.016 to 800.040 um, entering it: the partition's clock pin
is 48 nm wide (``pins_chan.tcl``, ``-pin_size 0.048``), while the top's open
abstract narrows it to one track, and the two merge into a T whose inner
corners are the markers. In the partition's own GDS the pin is only a pin
shape (50/251) with a 24 nm landing under it, so the partition's sign-off does
not see it.

The cure at the top (d2eb7b8): global route blocks the M5 tracks beside each
pin, and a stage after the routed hold ECO (``flow/scripts/clock_pins_top.py``,
``5_6_clock_pins.odb``) draws the top's M5 run onto the pin at the pin's width as
special wiring of the clock net, at least 500 nm long (M5.W.3 forbids a 48 nm
M5 shape shorter than 481 nm), with each V4 under it made a 48 nm bar
(V4.M5.AUX.2) and M4 12 nm beyond its ends. On run 021's ``5_5_hold.odb``, the
kit's ``asap7.lydrc`` on 3 x 3 um clips around the four pins, with pin shapes
drawn as metal as sign-off does, gave 8 M5.AUX.3 markers without the stage
and none with it, and no other marker near the pins that the clip without the
stage lacked. The cure at the cause, a 24 nm clock pin in ``pins_chan.tcl``,
needs the partition rebuilt and is not done.

Top stages
----------

=============================  ==============================  ==============================
figure                         run 021                         run 022
=============================  ==============================  ==============================
die                            1206.468 x 203.310 um (run      1204.632 x 203.040 um (frozen
                               020's, see its record)          core 1202.472 x 200.880 um)
placed setup / hold            +25.5 / +6.8 ps (run 020's)     +11.9 / +6.8 ps
tree, setup / hold at FF       -30.2 / -6.1 ps                 -34.0 / -9.4 ps; 250 port hold
                                                               buffers to 25 ps
global route, skew before /    82.2 / 56.5 ps                  71.8 / 135.4 ps (estimate),
after balance                                                  109.0 ps after the second
                                                               route
global route, setup / hold FF  -46.4 / -9.7 ps                 -26.9 / -21.5 ps
detailed route                 0 markers, 25 min on 10         0 markers, 4 optimization
                               threads                         iterations, 29 min on 6
                                                               threads
routed register skew           110.8 ps                        102.2 ps
after the clock ECO            78.4 ps (882 swaps)             89.5 ps
useful-skew swaps              20 clock cells                  14 clock cells
after the ECO                  -15.7 ps setup                  -1.5 ps setup
                                                               (``u_chan2/scan_in[3]``), hold
                                                               +8.0 / +0.1 ps, skew 86.2 ps
routed hold buffers            357                             318
=============================  ==============================  ==============================

The balance at global route (``balance_groups``) made the skew worse in run 022
and in its insurance copy (54.8 to 88.1 ps). Its estimate put ``south_0``'s mean
at 869 ps after one buffer, against a target of 807.5 ps, and the routed
figures after the second global route kept the late registers: in a probe on
run 022's ``5_1_grt.odb`` (global route again, then the estimate) the latest
registers are ``g_channel[0].u_ports.u_llr_skid.skid_data[*]`` at 864 to 897 ps,
one gated branch of ``south_0``, against a group mean of 824 ps. The balance
only adds delay and never takes back an overshoot; that is listed as a
weakness and not changed in run 022.

Route repair
------------

The routed hold ECO's detailed route (318 buffers, one DRT-1231 retry on
``g_channel[1].u_ports.eq_data[21]/SE``) ended with 18 markers, 15 of them M2
shorts between a hold buffer's net and a net that kept its wire, which the
router carried unchanged through its last 40 iterations, and the stage wrote
its database without looking at them. The final stage on that database also
read 333 ps of slew at SS (limit 320 ps) on ``g_channel[3].u_ports.out_data[16]``,
144 um of wire from ``u_chan3``'s output pin to the LLR skid. A new stage,
``flow/scripts/eco_route_repair_top.tcl`` (``5_5_repair.odb``), buffers every net
with a pin over 300 ps at SS (one net, a BUFx4 halfway), takes up the wires of
the buffered nets and of every net named in a marker (32), routes them with an
incremental global route and a detailed route, routes again the nets of any
marker left, up to three rounds, and fails while a marker is left. On run 022
it buffered ``g_channel[3].u_ports.out_data[16]`` (BUFx4 at 1072.06, 32.98 um),
took up 32 wires and reached 0 markers in its first detailed route.

The same stage's session read 2.19 ns of slew on the 24 pins
``g_channel[0].u_ring.u_sram.u_macro/wd_in[232]`` to ``[255]``, from a SPEF
written by a session of its own, while the final stage, which extracts and
reads its SPEF in one session, reports no such pin. This is the likely source
of the worst slacks of -1 to -2 ns that the ECO sessions have printed since run
017 (-1.36 ns in run 022's touch-up, at one endpoint, while its path reports read
+5.4 ps); it is not traced further, and those pins are not buffered.

Touch-up
--------

After the ECO the last misses were launched by lockup latches
(``scan_lockup_3_u_chan2`` into ``u_chan2/scan_in[3]``, -1.5 ps, and
``scan_lockup_2_u_chan2`` into ``scan_in[2]``, -0.5 ps) at the falling edge,
through branches whose last balance buffers the clock ECO had slowed to RVT.
The top's touch-up (``flow/scripts/eco_touchup_top.tcl``, ``5_7_touchup.odb``)
first gives such a buffer, nearest the latch, its SLVT form if the miss gains,
every register or latch below it keeps the guard of setup and every load of
their outputs keeps 5 ps of hold, then swaps cells on paths under the guard to
SLVT as the partition's touch-up does. It took ``clock_balance6290`` and
``clock_balance6288`` to SLVT (-1.5 to +19.3 ps and -0.5 to +20.4 ps).

With a guard of 3 ps (10 data cells swapped) the final stage read +5.3 ps at
SS, but sign-off missed by 0.52 ps on ``dec0_tag[11]`` into
``g_channel[0].u_ports.stage[23]/D``: sign-off counts the port budgets from its
own reference register, 5.8 ps apart from the flow's on that path. That
sign-off run was stopped after its routing check; it had passed every check
run by then but slack and ir (below). With a guard of 8 ps (9bfd79b) the
touch-up took 41 cells to SLVT, among them the two hold delay cells of that
path, and the final stage read +5.4 ps at SS and +0.9 ps of hold at FF, with
no pin over the slew limit and a register skew of 86.1 ps. The touch-up and
final stages of the guard of 8 ps ran in a scratch folder beside the stopped
sign-off, and their databases were copied into the build folder; the GDS was
merged there.

Sign-off
--------

Top: ``signoff run signoff/dmap_top.toml --record`` (flow of 9bfd79b, -j 11) on
the top merged with run 021's partition GDS and read through its final views:
**SIGNOFF OPEN, 28 checks pass, open: ir** (a 'tool:' row). Against run 021:

- slack passes: setup +1.8 ps at SS (``g_channel[0].u_ports.u_llr_skid.u_skid_gate``
  clock-gate enable), hold +1.6 ps at FF (``g_channel[0].u_ports.stage[31]``), met
  in both modes at SS, TT and FF (run 021: -15.8 ps on 19 enables);
- drc passes: 0 violations of the 258 rules run (run 021: 8 M5.AUX.3);
- goals pass: die 1204.632 x 203.040 um, 244,588 um2 (run 021: 245,290 um2);
- levels passes: sign-off found ``build/signoff/dmap_chan.release/report.json``
  (the partition's release run, SIGNOFF PASS, 29 checks) on the same GDS and
  RTL;
- power 283.9 mW: the four copies at 57.0 mW each and the top's own cells and
  rings (run 021's 55.8 mW counted no partition power, since its levels check
  had not found the partition's run);
- ir is open: with the copies' power counted again, the solver's single node at
  each copy's centre reads 19.4 mV (2.77%) on VDD and 20.0 mV (2.86%) on VSS at
  ``u_chan3``, against 1.8%; the top's own nodes outside the copies read 0.59%
  and 0.70%. The row ``dmap_top:ir`` states why this is the solver's
  representation and not the grid; run 021's pass rested on the missing
  partition power.
- clocks: port skew 20.6 ps at SS (limit 44.5), clock slew 39.1 ps at TT (limit
  60); sign-off's ``clock_skew_ns`` figure is 130.0 ps (the project's extraction
  reads 86.1 ps over the clk registers at SS).

An earlier whole run on the same database was stopped after its mutants check
because it had read the pending list before the stale rows ``dmap_top:slack``,
``drc``, ``goals`` and ``levels`` were removed (slack then failed only on the stale
row); the run above is the one recorded.

Partition: ``signoff run signoff/dmap_chan.toml --release`` on run 021's partition
gave SIGNOFF PASS, 29 checks.

Own checks on run 022
---------------------

- ``make flat-timing`` fails: func setup -28.6 ps at SS
  (``scan_lockup_2_u_chan1`` into ``u_chan1/tag_line[21]``), hold -76.4 ps at SS and
  -83.5 ps at FF (TNS -1.79 ns; ``u_chan0/u_out.entry_zero[27]`` into
  ``g_channel[0].u_ports.u_llr_skid.skid_data[27]``); shift passes; the clk flops
  spread 82.0 ps through the hierarchy at FF (limit 100 ps). Sign-off through
  the views reads these classes at +1.6 ps and better, so the partition's
  views are far more optimistic than the flat paths here; the cause is not
  traced (``signoff/pending``, ``flat_timing``).
- ``make scan-shift-flat`` passes: 8 of 8 chains flush through the top's and
  the four partitions' final netlists, 35,517 flops (Verilator).
- ``make slvt-share`` passes: 4.3% of 46,351 cells at the top.
- ``make top-outline`` fails on the lane between ``u_chan0`` and ``u_chan1`` (97.08 x
  51.81 um at 0.6% fill against 12 um), as in run 021.
- ``make ir-clock-cells`` fails for the reason of ``dmap_top:ir``.
- ``make handoff-folders``, ``handoff-check`` and ``handoff-check-bad`` pass on run
  022's top and run 021's partition.
