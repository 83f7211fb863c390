Top placement, hold mend and clock balance: run 019
===================================================

Run 019 is the top built on run 017's partition views with the flow of 59e8fc0
(global route with the legalizer set up before the balance, see below). It ran
through placement, clock tree and global route; its databases were lost with
the machine before detailed routing, so its figures below come from its logs
as they were read during the run, and the same flow was run again as run 020 on
run 020's partition. Nothing of run 019 was signed off.

Placement: register blocks in their own columns
-----------------------------------------------

Run 018's placed top missed setup by 107.8 ps (TNS -6.63 ns) at SS. The worst
paths ran from ``u_reset.column_stage[3]`` into
``g_channel[3].u_regs.fft8k``, and both sat in channel 2's column, about 300 um
west of the partition they serve: global placement pulls a small block of
registers toward the centre of all its pins, and a channel's register block
has its configuration bus from the shared register file as well as its fan-out
into the partition. The fix in ``global_place_top.tcl`` seeds each channel's
register block and reset stage as FIRM instances above its partition's
configuration and reset pins during global placement, and releases them as
PLACED for detailed placement. In run 019 the blocks stood at x of about 196,
496, 796 and 1096 um, one above each copy.

Hold mend at the pin with most setup slack
------------------------------------------

``repair_timing -hold`` leaves endpoints whose driver also feeds a failing
setup path, since a buffer at the driver would slow that path too. ``mend_hold``
in ``timing_top.tcl`` walks each such endpoint's worst hold path and puts a hold
buffer in front of the input pin along it with the most setup slack, where that
slack is over ``TOP_HOLD_MEND_SETUP`` (60 ps), one pin a pass. On run 018 the
endpoint's own pin had 20 ps of setup (a long reset path into the same gate),
while the gate input that the port drives had 142 ps.

Slow clock pins buffered by cluster
-----------------------------------

Run 016's lockup latch read 61.3 ps of clock slew at TT against 60 ps, and
run 018's tree had one buffer for a whole leaf net standing between pins on both
sides of a ring macro, 55 um from the latches it was meant for.
``buffer_slow_clock_pins`` splits each leaf net's register clock pins over
``TOP_CLOCK_SLEW_LIMIT`` (60 ps at SS) into clusters within
``TOP_CLOCK_SLEW_RADIUS`` (20 um, Manhattan, about the reach of a BUFx12f at SS)
of a seed pin, and gives each cluster a clock buffer at its centroid, after the
tree and again after global route.

Groups balanced again on routed clock wires
-------------------------------------------

The tree is balanced on M5's resistance. The trunk is routed at double width on
M4 to M7 and comes out faster than that estimate by 0 to 55 ps per group, most
in columns 0 and 3, far from the root, so run 018's register skew went from 58.0
ps after the tree to 101.6 ps at global route. ``balance_groups`` now runs
again on the global-route estimate, and the second global route takes its new
buffers. The first try of this stage stopped with SIGFPE in
``dpl::Opendp::pointOffMacro`` when ``insert_buffer`` placed the first new
buffer, since no detailed placement had set up the legalizer in that session; a
``detailed_placement`` of the already legal placement now comes first.

Figures
-------

At SS unless marked; run 018 for comparison.

=============================  ==============  ==============
figure                         run 018         run 019
=============================  ==============  ==============
placed setup WNS               -107.8 ps       +15.4 ps
placed setup TNS               -6.63 ns        0
placed hold                    +7.1 ps         +6.7 ps
tree, hold at FF               -45.6 ps        -16.8 ps
tree, worst register slew      82.0 ps         60.8 ps
tree, register skew            58.0 ps         64.7 ps
global route, skew before      101.6 ps        105.8 ps
balance
global route, skew after       (no balance)    80.1 ps (15 buffers)
balance
global route, clock pins over  not counted     0 (worst 58.1 ps)
60 ps
global route, setup WNS / TNS  not recorded    -13.2 ps / -60.9 ps
global route, hold SS / FF     not recorded    +14.4 ps / +3.0 ps
global route, overflow         0               0
=============================  ==============  ==============

After the tree, setup read -41.5 ps on a scan-in pin: the flow times the shift
path from its free test inputs at the functional period (889 ps), while the
shift mode's period is 10 ns, so that path does not count at sign-off; the
global-route figure above is the functional one. The FF hold left after the
tree sat on ``g_channel[3].u_ports`` input-port registers, whose setup slack
(41 ps at most) kept them below the mend's 60 ps bound; global route, with the
balanced tree, cleared it to +3.0 ps.
