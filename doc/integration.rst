==============================
Ecrins-DMAP integration notes
==============================

These notes are for the chip team that places ``dmap_top`` between the
equalizer and the LDPC decoders. The ports and registers are in
``doc/interface.rst``, and the design and its budgets in
``doc/specification.rst``.


Placement and clocks
====================

``dmap_top`` is a row of about 910 x 152 um. The equalizer ports are on the
north edge above each channel, the LLR and decision ports on the south edge
below each partition, and the register port, ``reg_clk``, both resets and the
test controls on the west edge. ``clk`` enters at the middle of the north edge.
The block routes M1 to M7 and uses M8 and M9 for power.

``clk`` is 0.889 ns and ``reg_clk`` 8 ns, asynchronous to each other. The
block expects these external delays, against which it is signed off:

===============================  ==========
Ports                            Delay
===============================  ==========
``eqN_*``                        400 ps
``llrN_*``, ``decN_*``           445 ps
``csr_*``                        3.2 ns
===============================  ==========

In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.
The eight chains enter on ``scan_in[7:0]`` at the west and leave on
``scan_out[7:0]`` at the east, each through the top's flops and then one chain
of each partition.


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
* Each decode finishes within 320 live-bin times (1.63 us at 196 M bins a
  second).
* When pass 1 and pass 3 decisions are both waiting, pass 1 decisions go first.
* Skip words (all slots -32) are decoded like other words, with the decoder
  keeping its earlier LLRs for those bins, and their decisions return too.

Under this contract every bin gets all five passes at 4096-QAM. At lower
loadings the ring, which holds 2,560 bins (13.1 us), runs out first:

==========  ========================================================
Loading     Five passes for every bin
==========  ========================================================
4096-QAM    Both decodes within 640 live-bin times (3.3 us) in all
2048-QAM    Both decodes within 2.4 us in all
1024-QAM    Both decodes within 1.3 us in all
512-QAM     Not possible. The second round is skipped for the bins
and below   that have left the ring
64-QAM      The first round is skipped too for a codeword's first
and below   bins
==========  ========================================================

A skipped replay is counted in the channel's ``REPLAY_SKIPS`` and sent as the
skip word, so the decoder always receives a pass 3 and a pass 5 word for every
pass 1 word. Decisions for pass 5 words are counted in ``PASS5_DECISIONS`` and
dropped, so the decoder may return them or not.


Reset
=====

1. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` low for at
   least 4 ``reg_clk`` cycles, with both clocks running. Hold the decoders in
   reset with ``rst_n``, and keep ``csr_req`` low while ``reg_rst_n`` is low.
   ``test_mode`` must be 0, because it holds the resets inactive.
2. Release both resets, in either order.
3. Each channel clears its records and ring in 256 cycles and sets
   ``STATUS.ready`` at most 300 ``clk`` cycles after ``rst_n`` rises. Its ports
   accept nothing before that.

Either reset may also be applied alone. ``rst_n`` alone clears all traffic,
registers and counters and leaves the register port usable. ``reg_rst_n`` alone
clears only the register port's ``reg_clk`` side and leaves traffic and
registers as they are.


Register programming
====================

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


IR drop between levels
======================

The IR limits are 3% per rail at 1.25 times the power-virus power and 2% at
every clock cell. Sign-off measures at the virus power, where these become 2.4%
and 1.6%. The partition's drop and the top's add, so we have shared them out:

==================  =============  ===========  =======
Drop                Each           Top          Sum
                    partition
==================  =============  ===========  =======
Each rail           0.6%           1.8%         2.4%
At clock cells      0.4%           1.2%         1.6%
==================  =============  ===========  =======

The top's share is measured from the bumps, which sit on a 50 um pitch over the
whole block and are the sources in sign-off. Any drop in the package or in the
chip's grid above the bumps is outside these budgets. The virus load counts
4 mW for each record macro and 7 mW for each ring, because the SRAM models carry
no power, so the IR figures are estimates.


Hand-off views
==============

The Makefile builds these views from the routed databases of both levels. None
of them has been built yet, because neither level has been routed.

==================  ========================================================
View                Content
==================  ========================================================
GDS                 ``dmap_top`` with the four partitions, and ``dmap_chan``
LEF                 Abstracts of ``dmap_top`` and ``dmap_chan``
Liberty             Timing views of ``dmap_top`` and ``dmap_chan`` at the SS
                    (0.63 V, 100 C) and FF (0.77 V, 0 C) corners
Netlist             Verilog netlists of both levels, with scan stitched
SPEF                Extracted parasitics of both levels at each corner
SDC                 Constraints for ``func`` and ``shift``
==================  ========================================================

The SRAM macros have typical-only timing views. Every timing figure that rests
on them is an estimate and carries a 10% derate.
