First floorplan and placement of dmap_chan
==========================================

The first netlist (run 001) went through the project's own stages: scan swap, floorplan,
power grid, timing-driven global placement, electrical repair and detailed placement, on
4 threads. Timing is at SS with the partition's functional SDC (5% OCV, 27 ps setup
uncertainty, ideal clocks, placement parasitics).

Floorplan
---------

The outline came out at 218.97 x 146.07 um of core (die 221.13 x 148.23 um), from 9,840 um2
of scan cells grown by 15% and the four macros at 53%. The macros stand on the south edge
at x = 1.08 (MY, pins east), 93.85 (R0, pins west), 110.59 (MY, pins east) and 203.31 um
(R0, pins west), which leaves two logic bands about 72 um wide and a strip of 62 um above
all four. Taps: 1,542, with 1,714 end caps. Pins: ``in_*`` and ``scan_in`` west,
``out_*`` south between the macros, ``cfg_*`` north, ``scan_out`` east, and ``clk`` at
the middle of the north edge. ``check_power_grid`` found every shape of VDD and VSS
connected.

Timing
------

======================  ============  ==============
figure                  global place  detailed place
======================  ============  ==============
WNS (ps)                -554.4        -556.6
TNS (ns)                -721.5        -724.8
hold WNS, ideal (ps)    \               +11.1
cells (no taps)         100,390       100,390
cell area (um2)         12,409        11,494
SLVT share              \               10.9%
run time                13 min 25 s   1 min 15 s
======================  ============  ==============

Most of the global placement's time went into its two timing-driven passes, which
buffered 19,000 pins and grew the cell area by 15%::

   [INFO GPL-1013] Total timing-driven delta area: 1636.50 (+15.21%)

The miss is in the RTL, not in placement: 1,902 endpoints fail in 44 register groups, and
the worst stages hold 35 to 42 cells in series, where 889 ps at SS allows about 25 at 30 to
35 ps a cell. The
worst groups, for the RTL owners (worst slack, cells on the worst path, endpoints):

=========  =====  =========  =============================================================
slack ps   cells  endpoints  start -> end
=========  =====  =========  =============================================================
-556.6     42     287        ``u_llr.scale_f2`` -> ``u_llr.product_f3``
-528.4     41     33         ``u_llr.shift_i_f3`` -> ``u_out.held_data``
-511.4     38     1,024      ``u_records.stage_lane`` -> ``u_records...u_record.data_out``
-487.6     38     78         ``u_solve.u_det_recip.quotient`` -> ``u_solve.numer_product``
-486.0     35     34         ``u_solve.u_det_recip.quotient`` -> ``u_solve.vnum_product``
-477.4     36     39         ``u_llr.round_llr.shift`` -> ``u_out.held_data``
-470.7     37     21         ``u_solve.det_f`` -> ``u_solve.vnum_r0``
-447.0     34     15         ``u_solve.taps`` -> ``u_whiten.sum_re_w``
-404.3     34     2          ``u_solve.u_det_recip.remainder_two`` -> ``...quotient``
-403.7     38     12         ``u_solve.vnum_product`` -> ``u_solve.variance_divisor``
-378.0     30     72         ``u_history.scaled_s4`` -> ``u_stats.corr_s5``
-354.6     36     26         ``tag_line`` -> ``u_whiten.whitened``
=========  =====  =========  =============================================================

The first row is the LLR scaling product (distance, gain and variance reciprocal) in one
stage, 42 cells of MAJ, XOR and AO gates on its worst path. The third row is the record
update, which reaches every bit of a cache line in one stage. Each of these needs a
register inside it, or its multiply split over two stages; no placement setting recovers
500 ps. The names are those of the RTL of this run, which has changed since.

Checks
------

The first run of the flow checks on this database failed twice, as it should have:

* 50,958 supply pins of cells added by placement and repair were on no net, because
  ``global_connect`` had run only in the power grid stage. Both placement stages now run it.
* 5,109 unconstrained endpoints, the open SI pins of the scan flops. The chains are now
  stitched after global placement, eight chains by band, and the check passes on that
  database.

Not run: clock tree, routing, hold repair, the shift mode in the flow.
