==============================
Ecrins-DMAP integration notes
==============================

``dmap_top`` is the downstream interference-whitening demapper of the chip,
four channel partitions in a row between the equalizer and the LDPC decoders,
on a 1.125 GHz main clock (``clk``) and an asynchronous 125 MHz register clock
(``reg_clk``). These notes give the chip team what it needs to place, clock,
power and program it. Port and register behaviour is specified in
``doc/interface.rst``, the design and its budgets in
``doc/specification.rst``, and static IR drop in ``doc/ir.rst``.


Outline and pins
================

The die is 1204.632 x 203.040 um (core 1202.472 x 200.880 um, 6:1), with the
long north edge toward the equalizer and the long south edge toward the
decoders. Signals route on M1 to M7. M8 and M9 carry power only, and the supply
pins are the M9 straps on which the bumps land. Exact pin positions are in the
abstract (``dmap_top.lef``) of the hand-off views.

=====  =====  ==============================================  =====
Edge   Layer  Pins                                            Count
=====  =====  ==============================================  =====
North  M5     ``eqN_valid`` and ``eqN_data[41:0]`` above      173
              channel N's column, from its ring to its
              partition, and ``clk`` at the middle
South  M5     ``llrN_*`` and ``decN_*``, below partition N    664
              (166 a channel)
West   M4     ``csr_*`` (77), ``reg_clk``, ``rst_n``,         90
              ``reg_rst_n``, ``scan_en``, ``test_mode``,
              ``scan_in[7:0]``
East   M4     ``scan_out[7:0]``                               8
Top    M9     ``VDD``, ``VSS``                                2
=====  =====  ==============================================  =====

Channel 0 is at the west end. Bumps stand on a 50 um pitch over the whole block,
VDD and VSS alternating, 48 of each, four rows across the height.


Clocks and resets
=================

``clk`` (0.889 ns) enters at the middle of the north edge and ``reg_clk``
(8 ns) on the west edge. They are asynchronous to each other. ``reg_clk`` may
stop between register accesses (``csr_req`` and ``csr_ack`` low). Traffic and
the ``clk`` logic do not depend on it, and the next access is served normally
once it runs again. In the ``shift`` mode both run at 10 ns from the tester's
shift clock, with ``scan_en`` and ``test_mode`` at 1.

The block counts every port delay from the mean arrival of its clock at its own
registers. The chip's registers that face the block must therefore be clocked
at that mean arrival, which comes the insertion delay below after the edge at
the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Clock and registers
     - Before (run 016, SS)
     - After (run 020, SS)
     - After, FF
   * - ``clk``, mean over the top's registers
     - not recorded
     - 742.1 ps
     - not reported by the flow
   * - ``clk``, the top's registers
     - 638.9 to 673.8 ps
     - 708.1 to 763.5 ps
     - not reported by the flow
   * - ``clk``, the partitions' registers
     - 582.5 to 610.1 ps
     - 696.6 to 703.2 ps (mean of each copy)
     - not reported by the flow
   * - ``reg_clk``, the register port's registers
     - not recorded
     - not reported by the flow
     - not reported by the flow

The figures of runs 016 and 020 are after each run's clock ECO, with the
project's extraction of the final database (``flow/scripts/final_top.tcl``).
The partitions' registers are clocked about 40 ps ahead of the top's by design. Flat
timing of run 016 spread the ``clk`` registers of both levels over 82.3 ps at SS
and 61.2 ps at FF, against the 100 ps limit through the hierarchy.

``rst_n`` and ``reg_rst_n`` enter on the west edge, active low, and may fall and
rise at any time relative to their clocks. Each goes into its own two-stage
synchronizer (``rst_n`` on ``clk``, ``reg_rst_n`` on ``reg_clk``) and then acts
synchronously. The wire from each pin is bounded to one period of its clock and
has no hold check. ``test_mode`` holds both synchronized resets inactive, so it
must be 0 in functional operation.


Port budgets
============

The chip program gave the external delays of the block's ports. The block keeps
the rest of each period after 27 ps of setup uncertainty, and registers every
functional port next to its pin, so its share holds one wire and one flop.
Sign-off drives each input from a ``BUFx2_ASAP7_75t_L`` and loads each output
with 10 fF.

===============================  ===========  ========  ========  ==========
Ports                            Clock        Outside   Minimum   Inside
===============================  ===========  ========  ========  ==========
``eqN_*``                        ``clk``      400 ps    0         462 ps
``llrN_*``, ``decN_*``           ``clk``      445 ps    0         417 ps
``csr_*``                        ``reg_clk``  3.2 ns    0         4.773 ns
``scan_in``, ``scan_out``        ``clk``      445 ps    0         417 ps
(``func``)
``scan_in``, ``scan_out``        10 ns        4 ns      0         5.973 ns
(``shift``)
===============================  ===========  ========  ========  ==========

Outside is the maximum external delay, and Minimum the minimum, both from the
mean clock arrival at the block's registers. The scan ports in ``shift`` are
strobed by the tester at 40% of the shift period. The budgets at each
partition's own pins (350 ps outside) are internal to the block.


Decoder contract
================

Each channel's decoder must keep this contract, or bins lose their replays and,
in one case, the channel deadlocks:

* Each decision returns with the tag of the LLR word that it decodes.
* Decisions for pass 1 words and for pass 3 words each return in the order in
  which those words left. The two streams may interleave.
* ``llrN_ready`` never waits on ``decN_ready`` or on a decision being taken. A
  decoder that holds ``llrN_ready`` low until its decision is taken deadlocks
  the channel.
* The decoder is reset with ``rst_n``.
* Every decode takes the same number of ``clk`` cycles, no more than the table
  below gives for the loading, from the transfer of the codeword's last LLR
  word until its first decision is offered on ``decN_data``. Its other
  decisions follow as ``decN_ready`` allows.
* When pass 1 and pass 3 decisions are both waiting, pass 1 decisions go first.
  Pass 5 decisions, if returned, go after waiting pass 1 and pass 3 decisions.
* Skip words (all slots -32) are decoded like other words, with the decoder
  keeping its earlier LLRs for those bins, and their decisions return too.

Under this contract, with ``llrN_ready`` at 1 and live bins evenly spaced at
196 M a second, every bin gets all five passes. Decode times that vary, or are
longer, cost some of a codeword's first bins their second round, and those bins
get three passes. At lower loadings the ring, which holds 2,560 bins (13.1 us),
runs out first:

==========  ========================================================
Loading     Each decode, for five passes for every bin
==========  ========================================================
4096-QAM    1,793 cycles
2048-QAM    1,280 cycles
1024-QAM    697 cycles
512-QAM     Not possible. The second round is skipped for the bins
and below   that have left the ring
64-QAM      The first round is skipped too for a codeword's first
and below   bins
==========  ========================================================

The decode times are measured in a simulation of ``dmap_top`` with pass 5
decisions returned. The specification gives the simulation and its results.

A skipped replay is counted in the channel's ``REPLAY_SKIPS`` and sent as the
skip word, so the decoder always receives a pass 3 and a pass 5 word for every
pass 1 word. Decisions for pass 5 words are counted in ``PASS5_DECISIONS`` and
dropped, so the decoder may return them or not.


Reset
=====

=============  =====================  ==========================================
Reset          Minimum low            Clears
=============  =====================  ==========================================
``rst_n``      8 ``clk`` cycles       All ``clk`` logic: traffic, registers,
                                      counters, records and rings
``reg_rst_n``  4 ``reg_clk`` cycles   The ``reg_clk`` side of the register
                                      port only
=============  =====================  ==========================================

The specification derives both lengths. The sequence from power-up:

1. Hold ``rst_n`` and ``reg_rst_n`` low for at least their minimum lengths, with
   both clocks running. Hold the decoders in reset with ``rst_n``, and keep
   ``csr_req`` low while ``reg_rst_n`` is low. ``test_mode`` must be 0.
2. Release both resets, in either order.
3. Each channel clears its records and ring in 256 cycles and sets
   ``STATUS.ready`` at most 300 ``clk`` cycles after ``rst_n`` rises. Its ports
   accept nothing before that.

Either reset may also be applied alone. ``rst_n`` alone clears all traffic,
registers and counters and leaves the register port usable. ``reg_rst_n`` alone
clears only the register port's ``reg_clk`` side and leaves traffic and
registers as they are. Channel N's logic takes ``rst_n`` N cycles after channel
0's, so its ports stop within N+4 ``clk`` cycles of the pin falling.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` (``csr_req``, ``csr_ack``), with a 10-bit word address and 32-bit
data. A read with both sides idle gives ``csr_ack`` 3 to 6 ``reg_clk`` cycles
after ``csr_req`` rises. The cycle-by-cycle behaviour, the register map and what
happens when an access meets a reset are in ``doc/interface.rst``.

After reset:

1. Read ``ID`` (0x000) until it returns 0x444D4150. A register access that meets
   the end of ``rst_n`` can end with ``csr_rdata = 0`` and no effect, and this
   read shows when the port is up.
2. For each channel in use, write ``CTRL`` with its settings and ``enable`` at
   1, for example 0x00004035 for 4K mode, taps on, averaging shift 3 and gain
   64. The channel is disabled and idle after reset, so the write is taken.
3. Poll ``STATUS`` until ``ready`` is 1. The channel then takes bins.

To change a channel's settings:

1. Write ``CTRL`` with ``enable`` at 0 and the settings unchanged.
2. Poll ``STATUS`` until ``idle`` is 1. Words already in the channel still leave.
3. Write ``CTRL`` with the new settings and ``enable`` at 1.
4. Read ``STATUS``. If ``cfg_refused`` is 1, the write was refused, so clear it by
   writing 0x4 to ``STATUS`` and repeat from step 2.

The records and the ring are kept across a change. After a change of FFT mode
the records are indexed differently, so the estimates take a few symbols to
settle. Apply ``rst_n`` to start from cleared records. Decisions that the
decoder still holds when the channel is disabled are taken after it is enabled
again and replayed under the new settings.

The counters ``LIVE_DROPS``, ``REPLAY_SKIPS`` and ``PASS5_DECISIONS`` saturate at
0xFFFF and are cleared only by ``rst_n``, so software reads differences.


Supply and IR drop
==================

The IR limits are 3% a rail at 1.25 times the power-virus power and 2% at every
clock-tree cell. The block spends all of both between its bumps and its cells,
0.6% in each partition and 1.8% in the top at virus power (``doc/ir.rst``). It
is signed off with every bump at the nominal supply, and its sign-off feeds the
top's grid at the M9 straps under the bumps.

The budget left within the 3% for the package and the chip's grid above the
bumps is therefore zero. Any drop there adds to the block's, and the chip must
budget it on its own.

The bumps carry the block's whole current:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At the virus load
     - Before (run 016)
     - After
   * - Power of the block
     - 281.8 mW
     - 283.9 mW (run 020)
   * - Current a rail at 0.7 V
     - 403 mA
     - 406 mA
   * - Mean current a bump, 48 a rail
     - 8.4 mA
     - 8.4 mA
   * - The same at 1.25 times
     - 10.5 mA
     - 10.6 mA

The power counts 4 mW for each record macro and 7 mW for each ring, because the
SRAM models carry no power, so these figures and every IR figure are estimates.


Corners
=======

The block is signed off in both modes at three corners of the ASAP7 kit, with
5% on-chip variation on cells and wires:

======  ===================  ===============================================
Corner  Supply, temperature  Used for
======  ===================  ===============================================
SS      0.63 V, 100 C        Setup and hold, the main setup corner
TT      0.70 V, 25 C         Setup and hold, power and static IR, clock slew
                             (60 ps at clock pins)
FF      0.77 V, 0 C          Setup and hold, the main hold corner
======  ===================  ===============================================

The Liberty views of both levels are written at each of the three corners,
without uncertainty, derates or driving cells. The chip's own constraints add
those.

A Liberty arc carries one delay, and each view's clock-to-output arcs are the
latest paths. The views of both levels therefore have earliest-arrival twins,
``dmap_chan_SS_min.lib``, ``_TT_min`` and ``_FF_min``, and ``dmap_top_SS_min.lib``
and the like, whose clock-to-output tables (from ``clk`` and, at the top, from
``reg_clk``) hold the earliest arrival at each output. A tool that times hold
through a view reads it with ``read_liberty -max`` and its twin with ``-min``,
as the top's own flow does with the partition's. Through the view alone, hold
out of a partition reads up to 211.5 ps (FF) and 295.6 ps (SS) too optimistic
(run 023), and out of the top up to 27.8 ps (FF), 33.7 ps (TT) and 44.4 ps (SS)
(the top's twins, written in run 024 on run 023c's top through the partition's
views and twins).
The views' input constraints are written without derates, and a chip's derates
apply to delay arcs, not to checks, so the partition's inner clock tree behind
an input is not derated there: on run 022 a scan input read 34 ps better through
the view than flat. Flat timing of the netlists with each level's SPEF is the
reference.


What rests on typical-only SRAM views
=====================================

The record macro (``fakeram_256x128``) and the ring macro
(``fakeram7_256x256``) come with one timing view, typical, which the flow and
sign-off use at every corner with twice the derate of other cells (10%). These
figures rest on them and are estimates:

* Every setup and hold figure of a path that starts or ends at a macro pin.
  These are the record banks' address, data and read paths in each partition,
  and the rings' write and read paths in the top.
* The macros' input hold, covered by tapping each macro's clock 50 ps ahead of
  the registers that launch its inputs.
* The partition's Liberty views, in so far as they carry those paths.

The models carry no power either, so the macros' power is the fixed figure
above at every load, and the power and IR figures rest on it. When the macros
are replaced by the chip's memories, their timing, hold taps, power and the IR
figures must be redone.


Hand-off views
==============

``make handoff`` builds these views from the final databases of both levels,
in ``build/handoff/dmap_top`` and ``build/handoff/dmap_chan``. It last ran on
run 023c (the top) and run 021 (the partition), whose top is not signed off, and
``make handoff-check`` read every view of both levels back without a failure,
both levels' earliest-arrival twins included (the top's from run 024). The open items stand in
``signoff/pending``. The hand-off constraints are written by OpenSTA from the
routed database with the slow corner alone loaded, so the register that each
port delay counts from is the one nearest the mean arrival at SS; the flow's
own stages load the slow and fast corners together, and their choice of that
register may differ by a few ps of arrival.

==================  ========================================================
View                Content
==================  ========================================================
GDS                 ``dmap_top`` with the four partitions, and ``dmap_chan``
LEF                 Abstracts of ``dmap_top`` and ``dmap_chan``
Liberty             Timing views of both levels at SS, TT and FF, and their
                    earliest-arrival twins
Netlist             Verilog netlists of both levels, with scan stitched
SPEF                Extracted parasitics of both levels. The kit has one
                    extraction rule set, so one SPEF serves every corner
SDC                 Constraints for ``func`` and ``shift``
==================  ========================================================
