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

Limit of the top's figure, and the M7 grid that meets it
--------------------------------------------------------

Sign-off's ir check runs OpenROAD's ``analyze_power_grid`` on the top, with
each partition copy as one instance of the partition's power. That solver
takes each supply pin shape of an instance as one terminal at the shape's
centre, tied to the instance's node, and its voltage file lists only the
instance nodes, one over each copy. The partition's pins are its 25 VDD and 25
VSS M6 straps, 200.2 um long and 0.288 um wide, so the whole copy's current
(81 mA) leaves the top's grid at the 25 strap centres. The partition draws its
current all along each strap, from its M5 straps, and its own sign-off counts
the drop from the straps down. The abstract is not the cause: its pin shapes
are the straps as drawn, all on M6, and the top's M7-to-M6 vias land on every
one of them in each copy.

Up to run 026 the top's M7 straps stood every 10.8 um, and the copies' pitch
(299.472 um) is no whole number of that, so the nearest M7 strap stood 0.26 to
4.68 um from a copy's pin centres, and the last piece of each strap carried its
pin's whole current along 0.288 um of M6. On run 023c the last 4.68 um of each
of ``u_chan3``'s straps carried 1.70 to 2.09 mA into the centre, 10.5 to 12.9
mV on that piece alone, of the 19.4 mV (2.77%) that sign-off read at
``u_chan3`` (20.0 mV, 2.86%, on VSS) against 1.8%, and the ``dmap_top:ir`` row
of ``signoff/pending`` held the check open with a 'tool:' reason.

Since 048efa8 the M7 pitch is the copies' pitch over 34 (8.808 um), and
``flow/scripts/pdn_top.tcl`` sets the grid's offset from the floorplan so that
a VSS and a VDD strap stand 0.32 um either side of the centre of every copy's
pins, each with a via array onto every pin of its rail (575 a rail a copy). The
grid now feeds the point where the solver draws each pin's current, and
sign-off's figure is the top's drop to its pins plus the drop through one via
array of six cuts and its M7 strap at each pin centre. Run 027's whole sign-off
of the top reads 10.84 mV (1.55%) VDD and 11.20 mV (1.60%) VSS at ``u_chan0``
and passes (``runs/027-top-m7-grid.rst``); the pending row was removed
(54dac92). The stand-in below stays as the project's reading at the pins.

Earlier runs read the top outside the partitions from the same voltage files,
from the nodes that lie outside every copy (``scripts/ir_map.py``); those nodes
also see the copies' current drawn at the strap centres.

Top drop at the partition supply pins: the stand-in
---------------------------------------------------

``make ir-stand-in`` (``scripts/ir_stand_in.py``, ``scripts/ir_stand_in.tcl``)
runs the same solver on sign-off's database of the top with sign-off's load
(every instance's power from the top's power report, ``macro_mw`` added to each
ring, each copy at the partition sign-off's ``power_mw``) and sign-off's feed
points (``[power]``, each a square as wide as the M9 strap under it), with M8
and M9 at the kit's extraction rules, and with each copy swapped to a master
whose supply shapes are the same straps cut into pieces of at most 4 um. Each
piece is then a terminal of its own, all tied to the copy's node as the
partition's grid ties them, so the current leaves the top where the top's vias
land. The copy's node gives the drop at its supply pins; the top's own
instances give the rest. The worst of them is held to the top's 1.8%.

Its control run (``make ir-stand-in-whole``, the abstract's pins as they are)
reads sign-off's figures within 0.8 mV (18.59 mV against 19.4 mV at
``u_chan3`` on VDD), the difference being the M8 and M9 sheet resistance
(sign-off takes 0.401 ohm a square, the kit's rules 0.338 and 0.356). With 2 um
pieces the pins read within 0.1 mV of the 4 um figures. With the partitions at
ten times their power it fails (``make ir-stand-in-bad``).

What it leaves out: the tie joins the pieces of a copy without resistance (the
partition's own figure is measured from its straps as ideal sources, so the
levels add as before), and the ring macros keep the solver's model of their
33 um M4 supply straps, so the top's worst node, at a ring, may carry a little
of the same effect.


Clock cells
===========

The limit at clock cells is on the sum of both levels' drops at each cell. For
every clock-tree cell (the buffers, inverters and clock gates on the clock nets)
in each partition copy, ``scripts/ir_clock_cells.py`` adds the partition's drop
at the cell to the top's drop at the partition supply pins above it. For a
clock cell of the top it takes the top's drop at the cell. It scales each sum by
1.25 and fails if any cell, on either rail, is over 2%. ``make ir-clock-cells``
runs it on the partition's sign-off output and the top's stand-in maps
(``--top-stand-in``), where the top's drop at a copy's pins is the drop at its
tied node, the same for every cell of the copy. ``make ir-clock-cells-bad``
shows it failing on a map with one hot cell (``tests/cases/ir_clock``), on a
stand-in map with one hot copy and on one without a copy's node
(``tests/cases/ir_clock_stand_in``).

Before the fixes the script read the top's drop at the nearest node of the top's
map. For the worst cell, ``u_chan3/clkbuf_3_3_0_u_llr.stage_clk``, that was the
single node at the partition's centre, so its figure of 8.26%,
1.25 x (5.19% + 1.41%) on run 016 and the partition of run 013, is mostly the
solver's single node.


Results
=======

The figures before the fixes are from the partition's sign-off of run 013, the
top's of run 016, and the project's scripts on those runs. The fixed grids were
built in runs 017 and 018 and built again, with the same flow, in run 020; the
partition of run 021 and the top of run 023c keep those grids. The figures
after the fixes are the sign-off runs of run 021 (partition) and run 023c (top),
and the stand-in of run 024 on run 023c's top (``runs/024-ir-stand-in.rst``).
The last column is run 027 (``runs/027-top-m7-grid.rst``): the top with the M7
grid of 048efa8, on run 026's partition, whose figures it gives for the
partition; the top's figures are its sign-off and the project's checks on it.
A drop is at the virus power, as sign-off gives it. The clock-cell figure is at
1.25 times that power. Slack is in both modes, at the project's sign-off
corners, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 22 22

   * - Figure
     - Limit
     - Before the fixes
     - After the fixes
     - With the M7 grid (run 027)
   * - Partition, VDD
     - 0.6%
     - 1.41% (run 013)
     - 0.486%, 3.40 mV at ``clkbuf_3_6_0_u_llr.stage_clk`` (run 021, as run 020)
     - not read apart in run 026; its worst rail is VSS at 0.553%, as run 021's
   * - Partition, VSS
     - 0.6%
     - 1.19% (run 013)
     - 0.553%, 3.87 mV at the same buffer (run 021, as run 020)
     - 0.553%, 3.87 mV (run 026)
   * - Top, own cells and rings, VDD
     - 1.8%
     - 2.24%, 15.7 mV (run 016, nodes outside the copies)
     - 0.573%, 4.01 mV at ``g_channel[0].u_ring.u_sram.u_macro`` (run 024
       stand-in); sign-off's nodes outside the copies 0.594%, 4.16 mV (run 023c)
     - sign-off 0.561%, 3.93 mV at ``g_channel[0].u_ring.u_sram.u_macro``; stand-in 0.540%, 3.78 mV at the same macro
   * - Top, own cells and rings, VSS
     - 1.8%
     - 2.65%, 18.6 mV (run 016, nodes outside the copies)
     - 0.469%, 3.28 mV at ``g_channel[2].u_ring.u_sram.u_macro`` (run 024
       stand-in); sign-off's nodes outside the copies 0.701%, 4.91 mV (run 023c)
     - sign-off 0.680%, 4.76 mV at ``clock_partition_2_2``; stand-in 0.408%, 2.86 mV at ring 0's macro
   * - Top at the partition supply pins, VDD
     - 1.8%
     - not measured
     - 0.215%, 1.50 mV at ``u_chan1`` (run 024 stand-in); sign-off's strap
       centres 2.77%, 19.4 mV at ``u_chan3`` (run 023c, the 'tool:' row)
     - sign-off's node 1.55%, 10.84 mV at ``u_chan0``, PASS; stand-in 0.190%, 1.33 mV
   * - Top at the partition supply pins, VSS
     - 1.8%
     - not measured
     - 0.219%, 1.53 mV at ``u_chan0`` (run 024 stand-in); sign-off's strap
       centres 2.86%, 20.0 mV at ``u_chan3`` (run 023c)
     - sign-off's node 1.60%, 11.20 mV at ``u_chan0``, PASS; stand-in 0.190%, 1.33 mV
   * - Both levels, worst rail sum
     - 2.4%
     - about 4% (runs 013 and 016)
     - 0.553% + 0.573% = 1.13% at most (runs 021 and 024)
     - 0.553% + 1.600% = 2.15% with sign-off's figures; 0.553% + 0.540% = 1.09% with the stand-in
   * - Clock cells, both levels, at 1.25 times
     - 2%
     - 8.26% on the single node (runs 013 and 016)
     - 0.96%, ``u_chan0/clkbuf_3_6_0_u_llr.stage_clk`` on VSS,
       1.25 x (0.553% + 0.219%) (``make ir-clock-cells`` on runs 021 and 024)
     - 0.93%, ``u_chan2/clkbuf_3_6_0_u_llr.stage_clk`` on VSS, 1.25 x (0.55% + 0.19%) with the stand-in (the method above); 2.69% if sign-off's node figure of 1.60% were taken instead
   * - ``dmap_chan`` setup, SS
     - 0 ps
     - at least +1.3 ps, the worst of all corners (run 013)
     - +1.6 ps (run 021)
     - +1.6 ps (run 026)
   * - ``dmap_chan`` setup, FF
     - 0 ps
     - at least +1.3 ps, the worst of all corners (run 013)
     - +229.3 ps, register to port (run 021)
     - +229.2 ps (run 026)
   * - ``dmap_chan`` hold, SS
     - 0 ps
     - at least +0.3 ps, the worst of all corners (run 013)
     - +8.3 ps (run 021)
     - +8.3 ps (run 026)
   * - ``dmap_chan`` hold, FF
     - 0 ps
     - at least +0.3 ps, the worst of all corners (run 013)
     - +1.6 ps (run 021)
     - +1.6 ps (run 026)
   * - ``dmap_top`` setup, SS
     - 0 ps
     - -31.9 ps (run 016)
     - +1.3 ps (run 023c)
     - +6.0 ps
   * - ``dmap_top`` setup, FF
     - 0 ps
     - not recorded
     - +186.9 ps (run 023c)
     - +198.6 ps
   * - ``dmap_top`` hold, SS
     - 0 ps
     - -6.2 ps (run 016)
     - +12.2 ps (run 023c)
     - +17.6 ps
   * - ``dmap_top`` hold, FF
     - 0 ps
     - -24.2 ps (run 016)
     - +1.7 ps (run 023c)
     - +1.9 ps
   * - Flat timing of both levels, setup, SS
     - 0 ps
     - -28.5 ps (run 016)
     - +0.2 ps (run 023c)
     - +1.7 ps
   * - Flat timing of both levels, setup, FF
     - 0 ps
     - not recorded
     - +181.9 ps (run 023c)
     - +196.4 ps
   * - Flat timing of both levels, hold, SS
     - 0 ps
     - -21.1 ps (run 016)
     - +13.4 ps (run 023c)
     - +12.2 ps functional, +8.3 ps shift
   * - Flat timing of both levels, hold, FF
     - 0 ps
     - -27.0 ps (run 016)
     - +1.7 ps (run 023c)
     - **-5.7 ps** in shift (``csr_wdata[2]`` into ``u_csr.held_wdata[2]``), +1.9 ps functional; a miss in ``signoff/pending``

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

=====================================  ===========  ====  ==================
Map                                    Level        Rail  Run
=====================================  ===========  ====  ==================
``runs/ir_dmap_chan_VDD.png``          dmap_chan    VDD   013, before
``runs/ir_dmap_chan_VSS.png``          dmap_chan    VSS   013, before
``runs/ir_dmap_top_VDD.png``           dmap_top     VDD   016, before
``runs/ir_dmap_top_VSS.png``           dmap_top     VSS   016, before
``runs/ir_dmap_chan_VDD_after.png``    dmap_chan    VDD   020, after
``runs/ir_dmap_chan_VSS_after.png``    dmap_chan    VSS   020, after
``runs/ir_dmap_top_VDD_after.png``     dmap_top     VDD   024 stand-in, after
``runs/ir_dmap_top_VSS_after.png``     dmap_top     VSS   024 stand-in, after
``runs/ir_dmap_top_VDD_027.png``       dmap_top     VDD   027 sign-off, M7
``runs/ir_dmap_top_VSS_027.png``       dmap_top     VSS   027 sign-off, M7
=====================================  ===========  ====  ==================

The top's maps after the fixes are the stand-in's (``scripts/ir_map.py
--stand-in build/checks/ir_stand_in``): each partition copy is filled with the
drop at its tied supply pins and the rest shows the top's own instances, with
the worst point ringed and the colour scale in mV and in % of 0.7 V. The
partition's maps after the fixes are of run 020, whose grid run 021 keeps.
The maps of run 027 are drawn the same way from sign-off's own voltage files
with the pins whole (``scripts/ir_map.py <sign-off>/dmap_top --stand-in
<sign-off>/dmap_top/ir --maps-from ...``): each copy is filled with the drop
at its one node, which since the M7 grid of 048efa8 is the worst point of the
top on both rails.
