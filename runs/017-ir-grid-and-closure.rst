Static IR, clock and closure fixes: runs 017 (partition) and 018 (top)
======================================================================

Both levels were built again from a clean build folder with the fixes below, the
partition as run 017 and the top as run 018 on run 017's views. Run 017b tried
a denser partition grid on run 017's synthesis and was stopped in detailed
route. Commit messages up to cb59ccc call run 017 "017a" and run 017b "017". The grids were
judged before routing with OpenROAD's own solver (``make ir-estimate-chan``) and
global route, and signed off with ``signoff run`` on the final databases.

Partition grid
--------------

Run 013's worst static drop was 1.41% on VDD at a clock buffer on a rail cut by
the middle records' halo, fed from one end only. Spread evenly, the partition's
2.9 A/mm² is small for the rails; the drop comes from concentrated loads (clock
cells) and from one-sided rail stubs, and both scale with the distance between
M5 straps. We rebuilt the grid in place on run 017's placement and read each
variant with OpenROAD's solver at the partition's sign-off power:

=====================  ===============  ===============  ===============
M5 strap pitch         5.4 um (013)     2.7 um           1.35 um
=====================  ===============  ===============  ===============
worst cell by a halo   31.4 mV          14.5 mV          5.5 mV
worst cell elsewhere   26.8 mV          11.8 mV          7.1 mV
=====================  ===============  ===============  ===============

The clock gate ``u_llr.u_gate.u_icg``, which drives its whole unit before the
tree, read 21 mV in all three from its own rail segment; once the tree is built
it drives a few buffers and the same solver reads 2.3 mV at the worst cell of
run 017b's clock-tree database (0.32% VDD, 0.27% VSS). That solver's absolute
figures are not sign-off's. Global route of the 2.7 um grid used 4.6% of M5 and
of the 1.35 um grid 6.9%, with no overflow, so run 017b was taken on with 1.35
um while run 017 was held after its clock tree.

``scripts/check_grid.tcl`` finds every crossing from M2 to M6 with its full via
stack (27,856 M5-over-M2 stacks per rail) and fails on a copy with one via
removed.

Top grid
--------

M8 and M9 carry only power. Their straps went from 1.6 um every 10.8 um to the
deck's widest, 1.98 um in pairs every 6 um, and sign-off's bump feeds from one
point per strap under a pad to points every 4 um along it (720 a rail). M5
over the top's strips went to 2.7 um. M7 stays at 0.544 um every 10.8 um, as it
carries the top's signals over the partitions, and lands 450 to 475 via arrays a
rail on each partition copy.

Decision port
-------------

Run 016's worst setup path ran from ``dec1_valid`` into a decision entry's
clock-gate enable, a gate clocked ahead of its registers, with 445 ps of the
cycle taken outside. The pins now go into a stage register gated by the
registered ready, and the entries' gate enables come from flops. The buffer
grew from two entries to four, so that the extra cycle costs no throughput: the
top bench on the new RTL gives 16 of 16 items, 23 cycles of latency and 1,012 M
passes per second on the lowest channel, as before (1aca89c).

Scan order
----------

The top's stitcher moved only one synchronizer first stage off a segment's end,
and chain 7 of runs 015 and 016 ended on two. It now moves the last flop that
is not a first stage to the end. ``scripts/check_scan_order.py`` fails on chain
7 as those runs stitched it and passes on run 018's chains, whose seven first
stages all stand inside their segments.

Partition routing
-----------------

Run 017b's 1.35 um grid routed globally without overflow, but detailed routing
did not converge: after 19,451, 4,140, 3,093, 561, 314, 267 and 247
markers in its first seven iterations (about 11 minutes each on 8 threads),
every marker left lies in one 10 x 10 um window at (100-110, 90-100) um, just
above the middle records. That window holds 562 cells at 80% density, among
them 46 BUFx12f clock buffers and 32 clock gates of the record lines, and most
markers are M2 and M3 spacing to the M2-M5 via stacks, which the 1.35 um pitch
places every 1.35 um along each rail. Run 013 routed the same region clean with
5.4 um straps. Run 017b was stopped there, and run 017 went on from its clock
tree with the 2.7 um grid.

Run 017, with the 2.7 um grid, went on from its clock tree: global route with no
overflow (setup -41.5 ps, hold -0.4 ps, 205 hold buffers, 6 threads), then
detailed route on 12 threads with 15,840, 2,658, 1,706, 120, 27, 26, 24, 24 and
0 markers in nine iterations, 1 h 38 min in all. The last markers lay in the
same window above the middle records (M4 end-of-line keep-out, M3 and M4
spacing and shorts). That window holds 43 BUFx12f clock buffers in run 017's
clock-tree database. None of them stands on the row where the 5 um macro
keep-out ends, so the keep-out did not put them there. The clock stage moves
each buffer to the centre of its loads, and the record lines' buffers, whose
loads lie around the middle records, meet there. Each halving of the strap
pitch doubles the M2 to M5 stacks that the cluster's wires must pass, which is
why 1.35 um stalled. Spreading those buffers would let a denser grid route.

Partition ECO and sign-off
--------------------------

The first whole sign-off of run 017 (before fd7faaf) passed ir at 0.338% on VSS
and 0.313% on VDD against the 0.6% share (run 013: 1.41% and 1.19%), and
electrical with the test-enable net buffered. Both failed only on their
pending rows, which no longer had a miss under them. Its one real miss was hold
at FF, -1.2 ps on six scan hops from ``u_stats.read_selected`` into the record
lines' SI pins, which the ECO had not looked at::

   FAIL slack hold/func/FF -0.001189 ns, u_stats.read_selected[46]$_DFF_P_/QN to
        u_records.line_slice[0].lane_slice[2].u_record.data_out[30]$_DFF_P_/SI;
        6 of 12757 endpoints miss, by 0.002426 ns in all

The ECO now gives the cells of each hold miss, and of each path within 3 ps,
the next slower threshold where their setup slack keeps 30 ps, before its setup
swaps to SLVT, which then leave those cells alone. A first try that ran the hold
step after the setup swaps lost 5.8 ps of setup, and one that let the setup
swaps take back the slowed cells lost hold again (-7.2 ps). As committed, 111
cells are slowed and 296 swapped; the project's extraction reads setup +1.0 ps
and hold +1.3 ps on the final database.

The second whole run, on the final database of fd7faaf, gives SIGNOFF PASS for
``dmap_chan`` (28 checks pass, figures recorded): setup +1.0 ps and hold +1.3 ps
at the worst corner and mode, static IR 0.338% on VSS and 0.313% on VDD, 0 DRC
and router markers, 56.8 mW, register skew 51.0 ps. Its maps were
``runs/ir_dmap_chan_VDD_after.png`` and ``_VSS_after.png`` (``scripts/ir_map.py``)
as committed in 1199bdf; those files now hold run 020's maps.

==================  ===============  ===============
dmap_chan           run 013          run 017
==================  ===============  ===============
IR VDD / VSS        1.41% / 1.19%    0.313% / 0.338%
setup / hold        +1.3 / +0.3 ps   +1.0 / +1.3 ps
SE pin slew         0.328 ns         within 0.32 ns
verdict             open             SIGNOFF PASS
==================  ===============  ===============

The partition's worst drop, in both runs, is at ``clkbuf_0_u_out.stage_clk``
(81.7, 1.4 um), a clock buffer on the bottom row 2.75 um from the west middle
record, inside the 5 um clearance that the clock stage should keep. Why the
clearance did not move it was not traced.

Not done in this session: run 018 from the partition's views on (clock tree,
routing, sign-off, flat timing, clock-cell IR on real maps, the M5.AUX.3
marker), the top's IR after its grid change, and make signoff from a clean
checkout.

``runs/dmap_chan_routed.png`` is run 017's final partition, drawn by
``scripts/layout_picture.py`` from sign-off's final DEF.
