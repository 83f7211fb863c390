===========================
Ecrins-DMAP static IR drop
===========================

The block is signed off for static IR drop at its power-virus load. The limits
are 3% of the supply on each rail and 2% at every clock-tree cell, both at 1.25
times the virus power. The drop of a partition and the drop of the top's grid
above it add, so the limits are shared out between the two levels, and each
level is measured by its own sign-off run. Maps and figures are kept from before
and after the grid and clock-tree fixes.

The SRAM models carry no power, so the macros are counted at fixed figures.
Every IR figure below rests on them and is an estimate.


Virus load
==========

The virus load is all four channels at 4096-QAM with random data, with replay
running back to back so that every macro is accessed each cycle. Sign-off takes
the logic's activity from the testbench's ``workload`` run on the final netlist
(neither configuration names another run), and adds the macros at their fixed
figures.

The workload run does this on every channel:

* After reset, CTRL is written for 4K mode, taps on, averaging shift 3 and gain
  128, with the channel enabled.
* One symbol of 2,800 bins (bins 0 to 2,799) at 4096-QAM is offered at 0.18
  live bins a cycle, 3% above the channel rate of 196 M bins a second. Each bin
  is a random point of the 64 x 64 grid with a narrowband interferer and noise
  added.
* The decoder model returns the true decision bits of every word 300 to 600
  cycles after the word leaves, pass 1 decisions first, so every bin gets both
  refine and re-demap rounds as soon as the partition has slots for them.
* After 3,000 cycles of warm-up, a window of 12,000 cycles counts each channel's
  passes: the LLR words that leave (passes 1, 3 and 5) and the decisions for
  pass 1 and pass 3 words that the channel takes, each of which issues a refine
  (pass 2 or 4). The bench prints the lowest channel's rate as
  ``FIGURE chan_mbins_per_s``, then drains and checks five passes for every bin.

The measured duty is 1,012.3 M passes a second on the lowest channel (runs 013
and 016 at sign-off, ``runs/signoff.csv``). Against 1,125 M cycles a second that
is 0.90 passes a cycle, so each partition takes an item in nine cycles of ten.

Two parts of the load do not come from the bench:

* The macros. Behind the record cache a contiguous stream reads and writes a
  record bank once per four records, and a ring is written once per ten bins and
  read once per replay, so the bench does not access every macro each cycle.
  The locked limits add 4 mW to each ``fakeram_256x128`` and 7 mW to each
  ``fakeram7_256x256`` (``macro_mw``), the requirement's figures at the virus
  load, so the macros are counted at full load whatever the bench does.
* The window. No power window is set, so the activity is taken over the whole
  run, with its reset, clearing sweeps and drain, in which the partitions are
  less busy than in the measurement window.

The power that the IR checks use is sign-off's own figure for each level (the
Power section of ``doc/specification.rst``). Sign-off computes both power and
IR at the typical corner, 0.7 V.


Split between the levels
========================

Sign-off measures at the virus power, so the 3% rail limit becomes
3 / 1.25 = 2.4% there and the clock-cell limit 2 / 1.25 = 1.6%. The top gets
three quarters of each.

==================  ===========  ===========  ==========  ===================
Drop                Partition    Top          Sum         Sum at 1.25 times
==================  ===========  ===========  ==========  ===================
Each rail           0.6%         1.8%         2.4%        3%
At clock cells      0.4%         1.2%         1.6%        2%
==================  ===========  ===========  ==========  ===================

At 0.7 V the rail shares are 4.2 mV in a partition and 12.6 mV in the top, and
the clock-cell shares 2.8 mV and 8.4 mV. The rail shares are the ``ir_drop_pct``
limits of the two levels' locked limits. The clock-cell shares are a design
budget. Only their sum at each cell is held, by our own script (see Clock
cells).


How each level is measured
==========================

Partition
---------

``signoff run signoff/dmap_chan.toml`` solves the partition's grid with its
M6 supply pins as ideal sources, since a block is fed over its pins on their
highest layer. The M6 pins are the straps on which the top's M7 straps land,
so the partition's figure is the drop from those pins to its cells. The current
is the partition's own run's power, with its four record macros at 4 mW each.

Top
---

``signoff run signoff/dmap_top.toml`` feeds each rail at the points listed under
``[power]`` in that file. Bumps stand on a 50 um pitch over the whole block,
VDD and VSS alternating, 48 of each. Each bump's 16 um pad lands on the M9
straps of its rail, and ``make top-bumps`` (``scripts/bump_sources.tcl``) writes
the feed points on those straps under each pad from the grid itself. The
current is the top's own cells, the four rings at 7 mW each, and each partition
copy at its own run's power.

Limit of the top's figure
-------------------------

Sign-off hands each partition copy to the solver as one instance power and
draws it at one M1 node at the copy's centre. The voltage file holds one node
over each copy, and the top's worst drop sits on those nodes: 36.4 mV (5.19%)
on VDD in runs 014 and 016, and 35.7 mV (5.10%) on VSS in run 014. A partition
does not draw its current there. It draws it through its M6 supply pins along
its whole width, so this figure measures neither level's grid. The
``dmap_top:ir`` row of ``signoff/pending`` says so and carries the figures that
stand in for it.

The top's drop outside the partitions is read from the same voltage files by
``scripts/ir_map.py``, from the nodes that lie outside every copy. It covers the
top's own cells and the rings.

Top drop at the partition supply pins
-------------------------------------

The project's stand-in for the single-node figure was to read the top's drop
at the partition supply pins, where the top hands its current to each copy.
Run 020 shows that the solver's output cannot give it. The partition's
abstract has 25 VDD and 25 VSS pin shapes, all on M6, and on run 020's final
database the top's M7-to-M6 vias land on every one of them in each copy (450 to
475 vias a rail a copy). The voltage file of each rail holds 442,663 nodes,
all of them M1 instance terminals, and over each copy exactly one, the copy's
own terminal at its centre, for example ``u_chan3,VDD,M1,1099.98,100.569,
0.680717``. The worst drop, 19.3 mV (2.75%) on both rails, sits on those
nodes. The cause is therefore the solver's model of a hardened block, not the
abstract, and the ``dmap_top:ir`` row keeps its 'tool:' reason. The top's own
drop is read from the nodes outside the copies; those nodes also carry the
copies' current drawn at their centres, so the figure is the solver's, not a
measurement at the pins.


Clock cells
===========

The limit at clock cells is on the sum of both levels' drops at each cell. For
every clock-tree cell (the buffers, inverters and clock gates on the clock nets)
in each partition copy, ``scripts/ir_clock_cells.py`` adds the partition's drop
at the cell to the top's drop at the partition supply pins above it. For a
clock cell of the top it takes the top's drop at the cell. It scales each sum by
1.25 and fails if any cell, on either rail, is over 2%. ``make ir-clock-cells``
runs it on the sign-off output of both levels, and ``make ir-clock-cells-bad``
shows it failing on a map with one hot cell (``tests/cases/ir_clock``).

Before the fixes the script read the top's drop at the nearest node of the top's
map. For the worst cell, ``u_chan3/clkbuf_3_3_0_u_llr.stage_clk``, that was the
single node at the partition's centre, so its figure of 8.26%,
1.25 x (5.19% + 1.41%) on run 016 and the partition of run 013, is mostly the
solver's single node.


Results
=======

The figures before the fixes are from the partition's sign-off of run 013, the
top's of run 016, and the project's scripts on those runs. The fixed grids were
built in runs 017 and 018 and built again, with the same flow, in run 020, whose
sign-off runs of both levels give the figures after the fixes. The partition's maps after the fixes are ``runs/ir_dmap_chan_VDD_after.png``
and ``runs/ir_dmap_chan_VSS_after.png``. A drop is at the virus
power, as sign-off gives it. The clock-cell figure is at 1.25 times that power.
Slack is in both modes, at the project's sign-off corners, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - Before the fixes
     - After the fixes
   * - Partition, VDD
     - 0.6%
     - 1.41% (run 013)
     - 0.486%, 3.40 mV (run 020); 0.313% (run 017)
   * - Partition, VSS
     - 0.6%
     - 1.19% (run 013)
     - 0.553%, 3.87 mV (run 020); 0.338% (run 017)
   * - Top outside the partitions, VDD
     - 1.8%
     - 2.24%, 15.7 mV (run 016)
     - 0.600%, 4.20 mV at ``clock_balance6606`` (486.2, 31.1) um (run 020)
   * - Top outside the partitions, VSS
     - 1.8%
     - 2.65%, 18.6 mV (run 016)
     - 0.666%, 4.67 mV at ``clock_balance6329`` (493.4, 172.3) um (run 020)
   * - Top at the partition supply pins, VDD
     - 1.8%
     - not measured
     - not measurable: no node of the solver's output lies on the pins (run 020)
   * - Top at the partition supply pins, VSS
     - 1.8%
     - not measured
     - not measurable, as for VDD (run 020)
   * - Clock cells, both levels, at 1.25 times
     - 2%
     - 8.26% on the single node (runs 013 and 016)
     - ``make ir-clock-cells`` fails for want of pin nodes (run 020); the
       partition's worst clock cell with the top's worst node outside the
       copies would give 1.25 x (0.553% + 0.666%) = 1.52%
   * - ``dmap_chan`` setup, SS
     - 0 ps
     - at least +1.3 ps, the worst of all corners (run 013)
     - -12.9 ps, 48 endpoints (run 020); +1.0 ps (run 017)
   * - ``dmap_chan`` setup, FF
     - 0 ps
     - at least +1.3 ps, the worst of all corners (run 013)
     - +228.9 ps (run 020)
   * - ``dmap_chan`` hold, SS
     - 0 ps
     - at least +0.3 ps, the worst of all corners (run 013)
     - +3.2 ps (run 020)
   * - ``dmap_chan`` hold, FF
     - 0 ps
     - at least +0.3 ps, the worst of all corners (run 013)
     - -1.3 ps, 2 endpoints (run 020); +1.3 ps (run 017)
   * - ``dmap_top`` setup, SS
     - 0 ps
     - -31.9 ps (run 016)
     - -28.2 ps, 38 endpoints (run 020)
   * - ``dmap_top`` setup, FF
     - 0 ps
     - not recorded
     - +171.0 ps (run 020)
   * - ``dmap_top`` hold, SS
     - 0 ps
     - -6.2 ps (run 016)
     - met (run 020); -11.5 ps at TT
   * - ``dmap_top`` hold, FF
     - 0 ps
     - -24.2 ps (run 016)
     - -22.0 ps, 49 endpoints (run 020)
   * - Flat timing of both levels, setup, SS
     - 0 ps
     - -28.5 ps (run 016)
     - -37.3 ps (run 020)
   * - Flat timing of both levels, setup, FF
     - 0 ps
     - not recorded
     - +174.9 ps (run 020)
   * - Flat timing of both levels, hold, SS
     - 0 ps
     - -21.1 ps (run 016)
     - -10.9 ps (run 020)
   * - Flat timing of both levels, hold, FF
     - 0 ps
     - -27.0 ps (run 016)
     - -40.9 ps (run 020)

Where the drops were worst before the fixes:

* In the partition, at the clock buffer ``clkbuf_3_3_0_u_llr.stage_clk``
  (81.7, 45.1 um), beside the two middle record macros, where the rows are cut
  by the macro halo and their rails are fed from one side only (run 013).
* In the top, outside the partitions, at a clock buffer of the south strip
  under partition 1, at (494.3, 31.1) um (run 016).


Maps
====

``scripts/ir_map.py`` draws one map a level and rail from sign-off's voltage
files and prints the worst drops that it reads. On the maps before the fixes
each pixel shows the worst drop among the nodes in it, from blue to red at the
level's worst node, and black where there is none. On the top's maps that node
is the single node over a partition, so the top's own grid shows in blue and
green.

=====================================  ===========  ====  =============
Map                                    Level        Rail  Run
=====================================  ===========  ====  =============
``runs/ir_dmap_chan_VDD.png``          dmap_chan    VDD   013, before
``runs/ir_dmap_chan_VSS.png``          dmap_chan    VSS   013, before
``runs/ir_dmap_top_VDD.png``           dmap_top     VDD   016, before
``runs/ir_dmap_top_VSS.png``           dmap_top     VSS   016, before
``runs/ir_dmap_chan_VDD_after.png``    dmap_chan    VDD   020, after
``runs/ir_dmap_chan_VSS_after.png``    dmap_chan    VSS   020, after
=====================================  ===========  ====  =============

There is no map of the top after the fixes: ``scripts/ir_map.py`` stops on run
020's top with "holds no node on the VDD pins of u_chan0", since it was written
to read the top's drop at the partition pins, and the solver's output has no
node there (see above). The top's figures after the fixes were read from the
same voltage files by a short calculation over the nodes outside the copies,
run by hand in run 020 and not kept as a script.
