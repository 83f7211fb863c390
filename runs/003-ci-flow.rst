CI flow and placement on the newer RTL
======================================

``make ci-flow`` was run from an empty build folder on the RTL of that moment (run 003a),
and ``make chan-place`` again after the RTL changed once more (run 003b). Both use 4
threads.

What the CI target runs
-----------------------

#. ``chan-global-place`` and ``top-synth``, two jobs at a time: synthesis of both levels,
   then the partition's scan swap, floorplan, power grid and timing-driven global
   placement, with the scan chains stitched after it.
#. ``chan-check`` on the global placement: the SDC is read with every pattern that matches
   nothing counted, ``check_setup`` must find no unconstrained endpoint or missing delay,
   the macros must be fixed, inside the core, on the grid and clear of each other and of
   the rows, every supply pin must be on a net and ``check_power_grid`` must pass for VDD
   and VSS. ``scripts/check_floorplan.tcl`` then holds the database and
   ``flow/dmap_chan/config.mk`` to the floorplan and scan targets.
#. ``signoff run ... --early`` for both levels, two at a time.

Times
-----

=====================================  =========  =========
step                                   003a       003b
=====================================  =========  =========
partition synthesis                    7 min 29   6 min 34
scan swap, floorplan, power grid       0 min 45   0 min 45
global placement                       16 min 30  10 min 25
top synthesis (beside the partition)   1 min 01   \
flow and floorplan checks              0 min 55   0 min 55
early sign-off, both levels            1 min 59   \
=====================================  =========  =========

The first CI run took 26 minutes up to the checks, with the top's synthesis still after the
partition's; the target now runs them side by side. On the 003b netlist the whole target
comes to about 21 minutes, against the 20 that CI aims at. Global placement is half of it,
and most of that is its two timing-driven passes, which took longer on 003a than on run 002
because the flow now leaves ``scan_en`` free and so also buffers and times the scan paths.

Figures
-------

=========================  =================  =================
figure                     003a               003b
=========================  =================  =================
cells after synthesis      73,685             56,409
flops                      5,055              4,363
buffers after synthesis    5,355              4,169
SLVT after synthesis       22.8%              19.9%
core (um)                  212.71 x 142.02    195.97 x 130.68
WNS at global place (ps)   -508.3             -471.6
TNS at global place (ns)   -634.2             -587.9
WNS placed (ps)            \                  -475.7
TNS placed (ns)            \                  -591.9
hold WNS placed, ideal     \                  +7.0 ps
cells placed (no taps)     \                  68,330
SLVT placed                \                  11.5%
utilization placed         53.1% (global)     53.1%
=========================  =================  =================

On 003b, 1,646 endpoints fail in 52 register groups. The worst, from the placed report::

   -475.7 ps   28     66  u_llr.round_llr.shift[*] -> u_out.held_data[*]
   -472.0 ps   36   1024  u_records.stage_lane[*][*] -> u_records.line_slice[*].lane_slice[*].u_record.data_out[*]
   -418.3 ps   36     23  u_llr.u_variance_recip.quotient[*] -> u_llr.i_first_two[*]
   -408.9 ps   37     35  u_llr.i_negative_two[*] -> u_llr.product_three[*]
   -390.1 ps   33     32  u_solve.u_det_recip.quotient[*] -> u_solve.numerator_product[*]
   -352.4 ps   29     31  u_history.scaled_s4[*] -> u_stats.correlation_s5[*]
   -345.6 ps   35     12  gain[*] -> u_llr.i_first_gain_one[*]

The first group spends 440 ps before its first logic gate: one 2-bit rounding shift
register fans out through five buffers to every slot's shifter, and the shift, rounding,
saturation and output mux follow in the same stage. A copy of the shift per slot, or a
stage between shifting and saturation, removes most of it. The record update still reaches
all 1,024 bits of a line from the lane index in one stage. The multiplier and reciprocal
groups each need a register inside their product or digit step.

Checks seen failing
-------------------

Each check was run once on a broken copy in ``build/checks``:

* A copy of the partition's config with ``in_*`` moved from ``CHAN_PINS_WEST`` to
  ``CHAN_PINS_EAST``. ``check_floorplan`` exits 1 on the setting alone
  (``FAIL CHAN_PINS_WEST does not hold in_*``), and on a floorplan built from that copy it
  reports each of the 80 input pins (``FAIL pin in_dec[0] is on the east edge, not west``).
* A copy of the functional SDC with ``cfg_taps`` for ``cfg_taps_on``. The flow checks stop
  with ``FLW-9101``, after ``FAIL constraint matches nothing: port 'cfg_taps' not found.``
  and the missing input delay and unconstrained endpoint that follow from it.
* The run 002 database, before the chains and ``global_connect`` were added (run 002).

Early sign-off
--------------

Both levels pass lock, exceptions and constrained, and the partition passes its tap rule.
Both fail ``sdc`` only because no ``[[timing.port]]`` entry covers the ports in question:
the partition has none at all, and the top has none for ``clk``, ``reg_clk``, ``rst_n`` and
``reg_rst_n`` in either mode, nor for any port in the shift mode::

   fail input_delay/func: cfg_avg_shift[0], ... and 99 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.35] ns as written at SS)
   fail driver/func: clk, reg_clk, reg_rst_n and 1 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

Not run: the clock tree and everything after it; the shift mode in the flow's own timing.
The outline still follows each synthesis and is not frozen.
