Both levels from an empty build folder: run 020
================================================

The machine that held runs 017 to 019 was replaced, and with it every build
product. Run 020 rebuilt both levels from the committed files in an empty
``build/`` folder: the partition with ``make chan-views`` on 12 threads, then
the top on the partition's final views with ``make .../dmap_top.gds`` on 12
threads. The flow is that of 59e8fc0 (run 019's top flow) with one change in the
partition's floorplan, the clock pin below (20bae5f). The partition flow is
otherwise that of run 017, so the partition's figures differ from run 017's
only through the pin and the thread counts (run 017 ran its stages at 4 to 12
threads).

The top's stages up to placement ran beside the partition's clock tree and
routing, on stand-in views written from the partition's placement
(``TOP_ROUTED_VIEWS=build/dmap_top/stand_in`` on the command line, since the
top's synthesis reads the partition's views of each corner and those did not
exist yet). The stages from ``3_views.odb`` on read the partition's final views.
A trial of the top's clock tree and global route on stand-in views written from
the partition's global-route database (run 020t, in a build folder of its own)
ran beside the partition's detailed route.

Partition clock pin and the M5.AUX.3 markers
--------------------------------------------

Runs 013 to 016 left two ``M5.AUX.3`` markers (M5 may not bend) at (199.92,
169.80) um, the north end of ``u_chan0``'s clock pin, and the router's M5 wire
to that pin was straight in the DEF. ``pins_chan.tcl`` placed the clock pin with
``place_pin -location {x yMax} -pin_size {0.048 0.4}``; ``place_pin`` takes the
pin's centre, so the pin ran from 135.61 to 136.01 um against the partition's
135.81 um outline, 0.2 um outside it. In the top that stub stood at 169.60 to
169.80 um and beyond, where the top's own M5 wire to the pin joined it, and the
merged shape of the two is what bent. The pin's centre now stands half its
length below the edge: in run 020's floorplan the pin's box is (101.172,
135.410) to (101.220, 135.810) um, inside the outline, and the partition's
GDS lies within its abstract's 202.392 x 135.810 um (``scripts/handoff_gds.py``
on run 020's final GDS and abstract). In run 020's merged top GDS every M5
shape within 0.6 um of the pin's north end (200.124, 169.602) um is a
rectangle: the top's wire runs from 169.552 to 170.6 um at x 200.112 to 200.136
um (a KLayout probe of layer 50/0 with the shapes merged, run by hand and not
kept as a check).

Partition
---------

======================  ==================  ==================
stage                   run 017             run 020
======================  ==================  ==================
placement, setup WNS    -1.5 ps             -8.5 ps
clock tree, setup WNS   -27.3 ps            -26.6 ps
clock tree, hold        +6.1 ps             +3.1 ps
global route, setup     -41.5 ps            -54.6 ps
global route, hold      -0.4 ps             +5.6 ps (550 hold buffers)
global route overflow   0                   0
detailed route markers  15840 2658 1706     15826 2888 2065
by iteration            120 27 26 24 24 0   108 11 2 0
detailed route time     1 h 38 min, 12 th   1 h 15 min, 12 th
ECO cells slowed        111                 60
for hold
ECO cells to SLVT       296                 706
sign-off setup (SS)     +1.0 ps             -12.9 ps (48 endpoints,
                                            TNS -0.22 ns)
sign-off hold (FF)      +1.3 ps             -1.3 ps (2 endpoints)
static IR, VDD / VSS    0.313% / 0.338%     0.486% / 0.553%
power                   56.8 mW             57.0 mW
cell area               8,080.7 um2         8,122.1 um2
sign-off                SIGNOFF PASS        SIGNOFF FAIL on slack
                        (28 checks)         only (27 pass)
======================  ==================  ==================

The partition's whole ``signoff run signoff/dmap_chan.toml --record`` (46
minutes on 3 cores) passed every check but slack. The setup miss is on 48
paths from ``u_stats.read_mantissa[*]`` into the record lines'
``data_out`` registers, 40-stage paths that are SLVT in every cell but the
launching flop and one BUFx6f after the ECO. Their capture clock arrives 55 ps
before the launch clock (366.7 against 421.2 ps at SS). The clock-expanded
path shows why: the capture registers hang from the record line's clock gate
(``u_record.u_clock_gate``), which the tree's balance fed through two BUFx2
balance buffers from the root, while the launching unit's gate
(``u_stats.u_gate``) sits behind five. A probe on ``5_3_eco.odb`` swapped the last BUFx6f and the
launching flop to SLVT and gained 0.5 ps, since another ``read_mantissa`` flop
then leads the worst path, so no threshold swap closes it. Run 017 met the same
paths after a global route at -41.5 ps; run 020's came out at -54.6 ps with 550
hold buffers against 205, so the routed starting point, not the ECO, is what
moved. The ECO session printed a worst setup slack of -1,566 ps after its hold
step and -2,063 ps at its end while its own per-group report read -12.9 ps; a
fresh session on the written database reads -12.9 ps, and replaying the hold
swaps in a probe did not reproduce the large figure, so its cause is not
found. The swap passes pick their cells from the 2,000 worst paths, and if
that reading was wrong they worked on the wrong paths; this is listed as a
weakness of ``eco_chan.tcl``.

The static drop rose from 0.338% to 0.553% on VSS and stays under the 0.6%
share. It is worst at ``clkbuf_3_6_0_u_llr.stage_clk`` (81.7, 56.4 um), a
clock buffer beside the middle record macros, the region of run 013's worst
drop, where run 020's tree put a buffer that run 017's did not.

Top
---

The top's stages from the clock tree on read the partition's final views of
run 020. At SS unless marked; run 019 (same flow, run 017's partition) for
comparison where it got that far.

=============================  ==============  ==============================
figure                         run 019         run 020
=============================  ==============  ==============================
placed setup WNS / hold        +15.4 / +6.7    +25.5 / +6.8 ps
                               ps              (stand-in views of run 020's
                                               placement)
tree, setup WNS (SI pin)       -41.5 ps        -30.2 ps
tree, hold at FF               -16.8 ps        -6.1 ps
tree, register skew            64.7 ps         66.8 ps (128 balance buffers)
tree, worst register slew      60.8 ps         58.1 ps, 0 pins over 60 ps
global route, skew before /    105.8 / 80.1    97.1 / 70.5 ps (13 buffers)
after balance                  ps
global route, setup / TNS      -13.2 / -60.9   -29.0 ps / -645 ps
global route, hold SS / FF     +14.4 / +3.0    +15.3 / +1.9 ps
global route overflow          0               0
detailed route                 not reached     0 markers after 54 iterations,
                                               47 min on 12 threads
routed register skew           not reached     102.6 ps (project extraction)
after the clock ECO            not reached     55.4 ps, 786 clock cells swapped
after the data ECO (final)     not reached     setup -28.2 ps, hold at FF
                                               -6.0 ps (flow's reading)
=============================  ==============  ==============================

The routed skew is 32 ps over the 70.6 ps that global route estimated, so the
double-width trunk rule on M4 to M7 did not hold the routed tree within the
10 ps aimed at, and the clock ECO's 786 swaps are still what brings
it back to 55.4 ps. Detailed route spent iterations 6 to 53 on 9 to 28
markers, among them ``Rect Only`` markers on M4 of four trunk nets with the
double-width rule (``clock_lane_3_3_net``, ``clock_partition_2_1_net``,
``clock_south_1_1_net``, ``clock_south_2_0_net``) and end-of-line keep-outs,
and cleared them at iteration 54.

The top's data ECO swapped 121 cells to SLVT and 406 to slower forms for hold
in two passes; its third pass read a worst setup slack of -1,463 ps at SS and
found no cell to swap. The final stage, in a session of its own on the same
database, reads -28.2 ps, so that figure is an artefact of the ECO session (the
partition's ECO printed the same kind of figure); its cause is not found.

Top sign-off
------------

``signoff run signoff/dmap_top.toml --record`` on run 020's final top (about
60 minutes on 10 cores) passed 22 checks. Crossings and clocks now pass, and
their pending rows, which no longer had a miss under them, made those two
checks fail until they were removed. The rest:

- slack: setup -28.2 ps at SS (38 endpoints, TNS -0.38 ns), ``u_chan3/in_ready``
  through the distributor into the live-bin FIFO's entry clock-gate enables
  (ICGx1, 67 ps of setup at SS); hold -11.5 ps at TT and -22.0 ps at FF, input
  ports such as ``eq3_valid`` into ``g_channel[3].u_ports`` registers. The
  flow's final stage read -6.0 ps of hold at FF on the same database and does
  not time TT.
- drc: 24 M4.W.3 and 6 M5.W.3 markers on the double-width clock trunk (a width
  of twice the minimum is one the deck forbids), and 8 M5.AUX.3 markers where
  the partitions' clock pins meet the partition outline, two a copy.
- ir: 2.75% on the solver's single node a copy (run 016: 5.19%); the top's own
  drop at the nodes outside the copies is 0.600% VDD and 0.666% VSS (run 016:
  2.24% and 2.65%), against the 1.8% share. The abstract's 25 VDD and 25 VSS
  M6 pins each carry the top's vias (450 to 475 a rail a copy), and the
  voltage files hold one node over each copy, so the row keeps its 'tool:'
  reason.
- goals: the die, 1206.468 x 203.310 um (245,287 um2), is 0.29% over the
  frozen outline, because ``floorplan_top.tcl`` derives the core from the
  top's grown netlist area each run and that netlist grew from 35,387 to
  37,063 cells since run 016.
- levels: the partition's own sign-off fails (slack).

The own checks on run 020's final databases: four-state simulation passes at
both levels; the flat scan shift simulation (Verilator, the top's and four
partitions' final netlists) flushes 8 of 8 chains, 35,517 flops (build 1,127 s,
runs 435 and 423 s); SLVT is 19.1% of the partition and 6.5% of the top; flat
timing fails (func setup -37.3 ps at SS, hold -10.9 ps at SS and -40.9 ps at
FF, shift hold -13.1 ps at FF; clk spread 76.9 and 82.9 ps); the clock-cell IR
script fails for want of nodes on the partition pins; the partition's outline
check passes and the top's fails on the lane between ``u_chan0`` and
``u_chan1``. ``make handoff``, ``make handoff-check`` and ``make
handoff-check-bad`` pass, the partition's and the top's GDS now lying within
their abstracts.

What a next run of the top should take in
-----------------------------------------

Each item has its cause above; none was run in run 020.

- The trunk's non-default rule at an odd width multiple, or default width on
  M4 and M5, for the W.3 markers.
- The frozen outline as a fixed input of the top's floorplan, for the die-area
  goal and the plain lane beside ring 1.
- Hold repair at the typical corner as well as SS and FF, and the input-port
  hold difference between the flow (-6.0 ps at FF) and sign-off (-22.0 ps)
  traced.
- The live-FIFO entry gates' enable path from the partition's ``in_ready``.
- In the partition, the record lines' clock gates balanced no earlier than the
  units that launch into their registers.
