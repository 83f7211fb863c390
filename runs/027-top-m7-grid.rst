The top's M7 grid on the partitions' pin centres: run 027
========================================================

Every whole sign-off of the top since run 020 left ir open on its 'tool:' row:
sign-off's solver (OpenROAD's ``analyze_power_grid``) takes each supply pin
shape of a partition copy as one terminal at the shape's centre, so each copy's
81 mA leaves the top's grid at the centres of its 25 VDD and 25 VSS M6 straps.
The top's M7 straps stood every 10.8 um, and the copies stand every 299.472 um,
which is no whole number of M7 pitches, so the nearest M7 strap stood 0.26 to
4.68 um from the centre depending on the copy, and the last piece of each strap
carried its pin's whole current along 0.288 um of M6 (``doc/ir.rst``, 'Limit of
the top's figure'). Run 023c read 19.4 mV (2.77%) VDD and 20.0 mV (2.86%) VSS
at ``u_chan3`` against 1.8%.

The top's grid can feed the point where the solver draws the current. The fix
(048efa8) sets the M7 pitch to the copies' pitch over 34 (8.808 um) and sets the
offset from the floorplan, so that a VSS and a VDD strap stand 0.32 um either
side of the centre of every copy's supply pins, each with a via array onto every
pin of its rail. ``flow/scripts/pdn_top.tcl`` reads the centre of each copy's
pins from the floorplan and stops if the copies do not share one offset. The
change adds metal and takes none away: 23% more M7 straps, 575 M6-to-M7 vias a
rail on each copy (450 to 475 before), and every crossing still has its full
stack (``scripts/check_grid.tcl``, as ``make grid-stacks`` runs it: PASS on run 027's floorplan). M7 carried no signal in
run 026's global route (0 of 2,469,367 resources), so the straps cost no
routing.

What this changes in the figure, and what it does not: the solver still draws
each pin's current at one point. Sign-off's figure now measures the grid down to
a via array standing on that point instead of a 0.26 to 4.68 um run of M6, so
it comes close to the top's drop at the pins plus the drop through one via array
and its M7 strap at each point. The stand-in (``make ir-stand-in``), which cuts
the pins into 4 um pieces, stays as the project's reading at the pins.

Probes on run 026's routed top
------------------------------

Each probe ran the stand-in's control (``scripts/ir_stand_in.py --whole``: the
solver on the abstract's whole pins, sign-off's load of 284.097 mW and its 720
feed points a rail) on run 026's routed database of the top, with the grid
changed in the database. The probe scripts were not committed.

==============================================  ===========  ===========
grid                                            VDD worst    VSS worst
                                                at a copy    at a copy
==============================================  ===========  ===========
run 026 as routed, M7 every 10.8 um (run 024's  18.59 mV     19.29 mV
control on run 023c's top)
10.8 um grid plus a 0.544 um pair at each copy  9.52 mV      10.65 mV
centre (on u_chan1 the pair overlapped the
grid's own straps)
10.8 um grid plus a 1.088 um pair at each       8.60 mV      9.68 mV
centre, two via arrays each
M7 every 8.808 um on the centres (048efa8),     9.98 mV      10.40 mV
pdngen's grid swapped into the database         (1.43%)      (1.49%)
==============================================  ===========  ===========

The 8.808 um grid with the pins cut into 4 um pieces (the stand-in) reads
1.33 mV (0.190%) at the pins and 3.78 mV (0.540%) at the worst own cell, ring
0's macro. The difference between the two readings, about 9 mV, is the current
of each pin drawn through one via array of six cuts (8.2 ohm a cut in the
platform's settings) and its M7 strap at one point. The wider pair gains about
1 mV and was not taken: the deck's rules for wide M7 were not tried, and the
0.544 um strap is the grid's own, already clean.

Run 027: the top with the new grid on run 026's partition
---------------------------------------------------------

``make top-signoff NUM_CORES=10`` ran from 06:58 on 2026-12-26 in run 026's
clone (``make signoff`` of f845a60 from a clean checkout) brought to 048efa8,
with run 026's build folder. The partition and the top's synthesis were not
rebuilt (their inputs did not change); the top ran again from its floorplan,
since its configuration changed, on run 026's partition views.

==============================  ==============================================
stage                           run 027 (048efa8)
==============================  ==============================================
floorplan and grid              06:58; M7 pairs on the pins of u_chan0 to
                                u_chan3 at 199.788, 499.260, 798.732 and
                                1098.204 um, offset 4.612 um
global route                    07:36; setup -24.2 ps at SS, hold -21.9 ps at
                                FF before the routed ECOs, 0 overflow
                                (run 026: -25.9 ps, -25.7 ps)
detailed route                  24 min, markers by iteration 14839 1578 1046
                                12 4 4 0
routed ECO                      754 cells in the swap list, 4 clock cells
                                slowed; setup -5.0 ps at SS, hold -5.1 ps at FF
routed hold ECO                 markers 14788 1682 1101 16 2 2 0
route repair                    1,902 hold buffers, 0 markers
touch-up                        12 clock cells to SLVT for the spread, 25
                                cells to SLVT, 2 put back for their input
                                hold; setup +6.0 ps at SS, hold +2.5 ps at FF
final stage                     08:56; setup +6.0 ps at SS, hold -3.0 ps at FF
                                on ``g_channel[1].u_ports.stage[22]/D`` (see
                                below)
==============================  ==============================================

The final stage's hold line reads the input ports' budgets against a clock
arrival taken before the parasitics are read (run 026's record, 'Noticed');
sign-off, which reads them first, gives the same registers +1.9 ps.

The top's whole sign-off (``signoff run signoff/dmap_top.toml``, 09:04 to
09:46, 10 cores) gave **SIGNOFF PASS with 30 checks**; frozen, antenna, rebuilt
and faults had nothing to judge. ``ir`` passed and signoff 1.6d printed that
nothing failed under the pending row ``dmap_top:ir`` any more, which 54dac92
removed.

==========================  ==================  ==================
figure                      run 026 (f845a60)   run 027 (048efa8)
==========================  ==================  ==================
verdict                     SIGNOFF OPEN, ir    SIGNOFF PASS, 30
                            open on 'tool:'     checks
ir, VDD                     19.4 mV, 2.77%      10.84 mV, 1.55%
                                                at ``u_chan0``
ir, VSS                     20.0 mV, 2.86%      11.20 mV, 1.60%
                                                at ``u_chan0``
worst own cell, VDD         4.16 mV (023c)      3.93 mV, ring 0's
                                                macro
worst own cell, VSS         4.91 mV (023c)      4.76 mV,
                                                ``clock_partition_2_2``
setup at SS                 +8.8 ps             +6.0 ps
hold at FF                  +3.6 ps             +1.9 ps
hold at SS                  +11.9 ps            +17.6 ps
power                       284.097 mW          284.086 mW
cell area                   7,801.5 um2         7,908.0 um2
wire length                 416,154 um          418,186 um
drc                         0                   0
==========================  ==================  ==================

The maps ``runs/ir_dmap_top_VDD_027.png`` and ``runs/ir_dmap_top_VSS_027.png``
are drawn from sign-off's own voltage files (``scripts/ir_map.py --stand-in
<sign-off>/ir --maps-from ...``): each copy is filled with the drop at its one
node, and the rest shows the top's own instances.

Own checks on run 027
---------------------

``make -k checks NUM_CORES=10`` ran on run 027's top and run 026's partition
(09:46 to 10:48), then ``make signoff-verdicts`` (both folders PASS):

======================  =====================================================
check                   run 027
======================  =====================================================
four-state              PASS at both levels
scan shift (each        PASS: 8 of 8 chains, 6,086 flops (``dmap_chan``),
level)                  11,173 (``dmap_top``)
scan shift, flat        PASS: 8 of 8 chains, 35,517 flops
SLVT share              PASS: 19.1% of ``dmap_chan``, 4.1% of ``dmap_top``
flat timing             **FAIL**: hold -5.7 ps at FF in the shift mode (TNS
                        -18.0 ps), ``csr_wdata[2]`` into
                        ``u_csr.held_wdata[2]``; func setup +1.7 ps at SS,
                        func hold +1.9 ps at FF and +12.2 ps at SS, shift
                        hold +8.3 ps at SS; spread 86.6 ps at SS and 71.3 ps
                        at FF against 100
IR stand-in             PASS: 1.32 to 1.33 mV (0.190%) at the partitions'
                        pins, 3.78 mV (0.540%) VDD and 2.86 mV (0.408%) VSS
                        at ring 0's macro
clock-cell IR           PASS: 0.93% at 1.25 x,
                        ``u_chan2/clkbuf_3_6_0_u_llr.stage_clk`` on VSS
======================  =====================================================

The flat hold miss is on the register port. The input budgets of
``csr_wdata`` are set at the ``reg_clk`` register whose arrival is nearest the
mean (``at_mean_arrival``). Sign-off's shift constraints at FF put that
reference at ``scan_lockup_3_u_chan0/CLK``, 90.1 ps, and give this path
+1.9 ps, the top's worst hold at FF: the route repair's 8 ps target was not
reached on it. Flat timing's session at FF in shift chooses another latch,
``scan_lockup_0_u_chan0/CLK``, at 82.5 ps, 7.6 ps earlier, which leaves
-5.7 ps. A probe printed that choice after ``flat_timing.tcl``'s ``read_sdc``;
the probe was not committed. Why the two sessions choose different latches was
not traced.
Run 026 passed the same check at +1.0 ps. The miss stands in
``signoff/pending`` (row ``flat_timing``); no fix was run in this session.

The clock-cell figure takes the top's drop from the stand-in at the copy's
pins, the method that ``doc/ir.rst`` states. Taken with sign-off's node figure
for the copy (1.60%) instead, the worst cell would read 1.25 x (1.60% + 0.55%)
= 2.69% against 2%. Sign-off's node figure still carries each pin's current
through one via array at one point, so it is not the drop at the pins. That
weakness is listed here and was not worked on.

Release bars
------------

``signoff run --release`` ran on both levels of this build, each alone in its
own folder, with the lock compared:

==========================  =================================================
level                       ``signoff run --release``
==========================  =================================================
``dmap_chan`` (run 026)     07:16 to 07:45, 4 cores: **SIGNOFF PASS**, 29
                            checks (frozen, antenna, rebuilt, levels and
                            faults not applicable)
``dmap_top`` (run 027)      10:05 to 11:24, 6 cores: **SIGNOFF PASS**, 30
                            checks (frozen, antenna, rebuilt and faults not
                            applicable); record check 17 of 17 against
                            ``runs/signoff.csv``
==========================  =================================================

A first release run of the top, beside the own checks and a ``--record`` run,
was killed by the kernel's OOM killer at 10:02 when its sign-off process held
23.5 GB of the machine's 48 GB. The ``--record`` run was stopped, and the release
was started again alone. ``runs/signoff.csv`` therefore still holds run 026's
top figures, and run 027's figures lie within the record check's 2% of them.

This is not a release of the block. The flat timing miss above stands, and
``make signoff`` has not been run from one clean checkout of 048efa8.
