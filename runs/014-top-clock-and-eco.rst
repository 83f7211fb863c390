Top: trunk names, clock-gate balance and a clock ECO (runs 014 to 016)
=======================================================================

Runs 014, 015 and 016 took ``dmap_top`` from its clock tree to GDS three times
around the run 013 partition (RTL of 40b8cda, no RTL change), each on eight
threads (``make top-final NUM_CORES=8``). They follow the first whole sign-off of
the top (run 013), whose misses were in large part one naming fault.

Run 013 read again: a cell and a net of one name
-------------------------------------------------

The trunk builder in ``cts_top.tcl`` gave each repeater and its output net the
same name. The final netlist's reader stopped on it, and both extractions lost
the trunk's parasitics, since each SPEF name map held the name twice::

   [WARNING STA-1652] .../6_final.spef line 483989, pin clock_south_2_1:12 not found.
   parasitics: 55 of 45290 loaded nets have no or partial parasitics (unrouted or open?): clock_north_1_0, clock_lane_0_5, ...

With the trunk read at no load, the far regions looked early, hence the 215 ps
of register skew. Renaming the 55 nets on run 013's routed database (a probe,
not a flow stage) and extracting again gave the top's real state:

==============================  ==================  ===================
run 013, SS                     as signed off       nets renamed
==============================  ==================  ===================
setup WNS                       -133.3 ps           -77.4 ps (flow), -78.1 ps (sign-off)
hold WNS, FF                    -52.8 ps            -34.8 ps
register skew                   215 ps              92.3 ps
parasitics                      55 nets short       pass
==============================  ==================  ===================

The gate-level workload on that probe then failed (``ch2 never reports ready``):
22 registers of channel 2's register block had no clock, behind a clock gate that
the tree builder had cloned with its clock pin on no net.

Of the 229 setup misses left, 208 started at partition outputs, worst
``u_chan0/in_ready`` into the distributor (-49.3 ps); paths into the partitions
had 87 ps to spare and the partitions' outputs 39 ps of hold at FF. The worst
single path, ``llr3_ready`` into the LLR skid's clock-gate enable, carried a
127 ps hold buffer that the hold repair had put on the net it shares with the
skid's data registers.

Run 014: names apart, clone clocked, partitions ahead
-----------------------------------------------------

Commit 100f4f5: trunk nets named ``<repeater>_net``; a cloned clock gate without
a clock joined to its original's clock net, and the stage fails if any register
clock pin is left without a clock; the partitions balanced 40 ps ahead of the
top's registers (``TOP_CHAN_CLOCK_LEAD``, useful skew for the 208 paths above);
hold buffers kept out of the clock-gate enables' fan-in, four cells deep, with
the endpoints behind them mended at their own pins; a slew margin of 40% at
global route, for the nets that cross a partition on M7 (run 013: 14 pins up to
0.51 ns after extraction).

The routed top read -20.0 ps of setup with the project's extraction (TNS
-0.15 ns), against -144.5 ps on run 013. The whole sign-off of run 014 passed
structure, power (281.8 mW), gatesim, constrained and parasitics for the first
time, and lock, size, design, placement, grid, corners, bench, coverage, macros,
exceptions, sdc, lvs, routing and mutants again. It missed:

- slack: setup -39.3 ps at SS (``dec1_valid`` into ``g_dec_entry[1]``'s clock
  gate, 45 endpoints), hold -26.0 ps at SS and -39.4 ps at FF (83 endpoints);
- clocks: port registers up to 52.3 ps off their mean (44.45 ps allowed), and
  61.6 ps of slew at TT at ``scan_lockup_1_u_chan0/CLK`` (60 ps allowed);
- electrical: the clone's clock pin at 0.42 ns of slew, since its original's net
  lies far from it;
- crossings: 88 crossings with no ``[[crossing]]`` entry (listed in 48fbb28);
- equiv and rtl: the 32 partition ``scan_in`` pins, which the chains drive in the
  layout and the RTL ties (held at 0 with ``scan_en`` in 48fbb28: equiv then
  passes on run 015);
- drc: the same two ``M5.AUX.3`` markers (M5 may not bend) at (199.92, 169.80)
  um, the top end of ``u_chan0``'s clock pin, as on run 013;
- ir: 5.19% on VDD at the centre of ``u_chan3``, see below.

After extraction the regions' clocks had come apart again: lane_0 at 685 ps,
lane_3 at 617 ps and south_0 at 619 ps on their means (slow corner), 113 ps of
register skew against 58 ps at the tree. Neither the tree's estimate nor the
global route's (a mean 70 ps late) predicts the routed trunk.

Run 015: clock-gate balance by the leaves' mean, and the ECO stage
------------------------------------------------------------------

Commit a144d3f balances each clock gate on the mean of its leaves, in passes,
so that the delay sits above the gate and the gate's own clock stays late for
its enable check; the clone now takes the nearest ungated tree net of its
original's region. At global route, before repair, the top read -91.9 ps in a
trial against -143.4 ps on run 014, and -89.9 ps against -134.3 ps after it.

Commit c63016f adds ``eco_top.tcl``, an ECO on the routed database by threshold
swaps only (a cell's R, L and SL forms share one layout, so no wire changes):
each region's and partition's own repeater chain, then each leaf's own buffers,
are swapped slower or faster until their mean arrival lies within 8 ps of the
target (the top registers' mean, 40 ps earlier for a partition); clock pins over
70 ps of slew get a faster driver; data cells on failing setup paths go to SL
and cells on failing hold paths to a slower form, each behind a guard on the
other check. A trial on run 014's routed database took the skew from 112.9 to
81.3 ps and hold TNS at FF from -985 to -198 ps. A trial that also swapped the
failing clock gates to SL read -1,346 ps of setup in the session and was taken
out unexplained.

==============================  ==============  ==============
run 015, project extraction     routed          after the ECO
==============================  ==============  ==============
register skew                   152.5 ps        106.8 ps
setup WNS / TNS, SS             -36.1 / -809    -16.3 / -75
hold WNS, SS / FF               -24.3 / -65.4   -9.2 / -51.6
cells swapped                                   880 (751 clock, 224 data swaps)
==============================  ==============  ==============

Sign-off of run 015 (``--only`` slack, clocks, electrical, constrained,
parasitics, crossings, equiv, power, ir, structure, gatesim): equiv, structure,
power, constrained, gatesim and parasitics pass, and so does port skew. Setup
-20.2 ps at SS (9 endpoints, TNS -0.09 ns) and hold -8.4 ps at SS; at FF hold
-51.6 ps, on the scan inputs of the clone's 22 registers, whose clock came 90 ps
late over a 231 um wire (0.45 ns of slew at the clone's clock pin). Crossings
found chain 7's ``reg_clk`` segment ending on two synchronizer first stages
(``u_ack_sync``, ``u_up_sync``) in front of the west partition's lockup latch: the
stitcher moves only one first stage off a segment's end.

IR at the top
-------------

Sign-off's solver takes each partition's 56.6 mW as one instance power and draws
it at one M1 node at the partition's centre: the voltage file holds one node over
each copy, and the worst drop of run 014 (36.4 mV, 5.19% on VDD; 35.7 mV on VSS)
sits on those nodes. Outside the partitions the worst is 15.7 mV (2.24%) on VDD
and 18.4 mV (2.63%) on VSS, at ``clkbuf_1_1__f_clock_south_1_tap`` in the south
strip under partition 1, against 1.8%. Run 016 reads the same (18.6 mV on VSS
outside the partitions); its maps are ``runs/ir_dmap_top_VDD.png`` and
``_VSS.png`` (``scripts/ir_map.py``), before the grid fixes.

Own checks on real inputs
-------------------------

- Scan shift simulation of run 014's final netlist: 8 of 8 chains flush (4,363
  flops each, 5 lockup latches), 10,549 of 10,549 top flops on chains, with each
  partition taken from the chains that its own run traced and flushed. Flat, at
  160,000 cells and 8,735 cycles, Icarus had not ended after 50 minutes.
- Flat timing (``scripts/flat_timing.py``, both netlists, the partition's SPEF on
  each copy) on the renamed run 013: func SS setup -108.4 ps, hold -12.9 ps at SS
  and -34.8 ps at FF; shift hold -68 ps. The ports' reference register is the
  mean over all registers there, the partitions' included, so the port paths
  read later than at the top's own sign-off.
- Clock-cell IR (``scripts/ir_clock_cells.py``) on run 014: 8.26% at
  ``u_chan3/clkbuf_3_3_0_u_llr.stage_clk`` (1.25 x (5.19% top + 1.41% partition))
  against 2%, the top's share being the single-node figure above.

Run 016: the clone on its nearest tree net
------------------------------------------

Commit 337d92e lets the clone take the nearest ungated tree net of any region:
3.0 um away (``clknet_leaf_2_clock_lane_2_tap``) against 231.5 um on run 015.
The tree and repair took 4,248 hold buffers; the detailed router ended with no
marker in 18.5 minutes on eight threads (8.9 GB peak).

==============================  ==============  ==============  ==============
run 016, SS unless named        clock tree      global route    routed
==============================  ==============  ==============  ==============
setup WNS / TNS (ps)            -51.0 / -720    -97.1 / -1120   -33.1 / -366
hold WNS, FF (ps)               -43.7           -34.2           -30.1
register skew (ps)              56.7            68.7            95.8
==============================  ==============  ==============  ==============

The ECO swapped 790 clock cells (the regions and partitions to within 8 ps of
their targets, then the leaves) and 185 data cells, 820 cells in all:

==============================  ==============  ==============
run 016, project extraction     routed          after the ECO
==============================  ==============  ==============
register skew                   95.8 ps         34.9 ps
top registers                   597.6-693.4 ps  638.9-673.8 ps
partitions' registers                           582.5-610.1 ps
setup WNS / TNS, SS             -33.1 / -366    -30.8 / -96
hold WNS, SS / FF               -26.3 / -30.1   -7.6 / -24.4
==============================  ==============  ==============

The worst setup path is ``dec1_valid`` into ``g_dec_entry[0]``'s clock-gate
enable: an input port 445 ps after the mean clock arrival, into a gate clocked
ahead of its registers. The worst hold paths are input ports into their port
registers (``llr3_ready`` into the LLR skid's ``out_valid``, ``eq1_valid``),
whose enable-cone nets the hold repair leaves alone and whose setup slack is
under the mend's 60 ps guard. No cell on those paths has a form left to swap to.

The final top fills 53.35% of its core (cells and taps 7,748 um2, hard blocks
121,119 um2), over the 53% that sized the floorplan, by the hold buffers and the
global route's slew-margin buffers (827 in 500 nets); aspect 5.986:1 and plain
channels of 4.35 um pass.

Sign-off of run 016
-------------------

A whole ``signoff run signoff/dmap_top.toml --record`` (40 minutes on 14 cores):
22 checks pass, among them equiv, rtl (44 of 33,688 compare points on random
cycles), structure, gatesim, power (281.8 mW), electrical, parasitics,
constrained, exceptions, sdc, corners, routing, lvs, placement, grid, macros,
bench, coverage and mutants; the figures went to ``runs/signoff.csv``. Open:

- slack: setup -31.9 ps at SS (6 endpoints, TNS -0.10 ns), hold -6.2 ps at SS
  and -24.2 ps at FF (20 endpoints), on the paths named above;
- clocks: 61.3 ps of slew at TT at ``scan_lockup_1_u_chan0/CLK`` (60 ps); the
  ECO's slew bound (70 ps at SS) lets that pin's 67.3 ps stand;
- crossings: chain 7's synchronizer first stage into the lockup latch;
- drc: the two ``M5.AUX.3`` markers at the top of ``u_chan0``'s clock pin, again;
- ir: the single-node figure (5.19%); outside the partitions 2.24% on VDD and
  2.65% on VSS;
- levels: the partition is not signed off.

The run's verdict reads FAIL only because the pending row for rtl, which now
passes, was still listed; the row is gone.

Own checks on run 016: the scan shift simulation passes (8 of 8 chains,
10,549 of 10,549 top flops); flat timing reads setup -28.5 ps, hold -21.1 ps at
SS (TNS -0.82 ns) and -27.0 ps at FF (TNS -1.87 ns), and spreads the clk flops
of both levels over 82.3 ps at SS and 61.2 ps at FF; SLVT 6.6% of the top's
cells; clock-cell IR 8.26% on the single-node figure; the outline check fails on
53.35% utilization. ``make top-views`` and ``make handoff`` ran to the end.

Not done: the fix for chain 7 (move the last flop that is not a first stage to
the segment's end, in ``scan_stitch_top.tcl``) takes the top again from global
placement and was not run; the M5 marker's cause was not found; the hold and
setup paths left need more than threshold swaps (an ECO with routing, or useful
skew on the port registers and the distributor's clock gates).

A trial ECO with the slew bound at 60 ps (run 016's routed database, four
threads) swapped two clock-pin drivers and left ``scan_lockup_1_u_chan0/CLK`` at
60.1 ps at TT (``--only clocks,slack,electrical``), slack unchanged; it was not
kept, and the configuration stays at 70 ps, as run 016 was built.
