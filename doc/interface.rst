=======================
Ecrins-DMAP interfaces
=======================

This is what is seen at the ports of ``dmap_top`` and ``dmap_chan`` and at the
registers, in enough detail to verify from. The arithmetic behind the LLRs, the
pipeline and the reset sequence are in ``doc/specification.rst``. N is the
channel, 0 to 3.


dmap_top ports
==============

======================  =====  ===  ===========  ===============================================
Port                    Bits   Dir  Clock        Use
======================  =====  ===  ===========  ===============================================
``clk``                 1      in                Main clock, 0.889 ns
``reg_clk``             1      in                Register port clock, 8 ns, asynchronous to ``clk``
``rst_n``               1      in   any          Reset of all ``clk`` logic, active low
``reg_rst_n``           1      in   any          Reset of the ``reg_clk`` logic, active low
``eqN_valid``           1      in   ``clk``      A bin is on ``eqN_data``
``eqN_data``            42     in   ``clk``      Equalized bin, fields below
``llrN_valid``          1      out  ``clk``      An LLR word is on ``llrN_data``
``llrN_data``           72     out  ``clk``      Twelve 6-bit LLRs
``llrN_tag``            39     out  ``clk``      Tag of the word
``llrN_ready``          1      in   ``clk``      The decoder takes the word
``decN_valid``          1      in   ``clk``      A decision is on ``decN_data``
``decN_data``           12     in   ``clk``      Hard decision bits
``decN_tag``            39     in   ``clk``      Tag of the decoded word
``decN_ready``          1      out  ``clk``      The channel takes the decision
``csr_req``             1      in   ``reg_clk``  Register request
``csr_write``           1      in   ``reg_clk``  1 for a write, 0 for a read
``csr_addr``            10     in   ``reg_clk``  Word address
``csr_wdata``           32     in   ``reg_clk``  Write data
``csr_ack``             1      out  ``reg_clk``  Register acknowledge
``csr_rdata``           32     out  ``reg_clk``  Read data, valid while ``csr_ack`` is 1
``scan_en``             1      in                Scan shift enable, 0 in ``func``
``test_mode``           1      in                Test mode, 0 in ``func``
``scan_in``             8      in                Scan chain inputs
``scan_out``            8      out               Scan chain outputs, 0 in the RTL
======================  =====  ===  ===========  ===============================================

Equalizer input
---------------

=======  ==========  =======================================
Bits     Field       Meaning
=======  ==========  =======================================
[41]     sof         First bin of a symbol
[40:37]  qam         Bit loading, 0 to 12 (13 to 15 unused)
[36:24]  bin         Bin index, 0 to 8191
[23:12]  q           Equalized Q, 12-bit signed
[11:0]   i           Equalized I, 12-bit signed
=======  ==========  =======================================

A bin is presented by holding ``eqN_valid`` at 1 for one ``clk`` cycle. The port
has no ready. The bin is accepted when the channel is enabled and ready, its qam
is 1 to 12, and the live FIFO has room. It is ignored, uncounted, when the
channel is disabled or not ready, or its qam is 0 or 13 to 15. It is dropped and
counted in ``LIVE_DROPS`` when the FIFO is full. ``sof`` restarts the pass 1
history and is not otherwise used.

LLR output
----------

A word transfers in a cycle with ``llrN_valid`` and ``llrN_ready`` both 1. Once
``llrN_valid`` is 1, it stays 1 and ``llrN_data`` and ``llrN_tag`` hold their
values until the transfer. Only ``rst_n`` can withdraw a word. ``llrN_ready``
may change in any cycle.

``llrN_data`` holds slot j at ``[6j+5:6j]``, a 6-bit two's complement LLR from
-31 to 31. A positive value favors bit value 0. Slots 0 to ``bI-1`` are the I
bits and slots ``bI`` to ``bI+bQ-1`` the Q bits, MSB of the Gray label first,
with ``bI = (qam+1)>>1`` and ``bQ = qam>>1``. Unused slots are 0.

The skip word has every slot at ``6'b100000`` (-32), that is
``72'h820820820820820820``. It is sent in place of a pass 3 or pass 5 word whose
bin has left the ring, and it means "keep the earlier LLRs". No LLR takes -32,
so the skip word cannot be mistaken for a computed word.

Words of passes 1, 3 and 5 interleave on one port in the order in which their
items entered the partition.

Tag
---

The same 39-bit tag goes out with each LLR word and comes back with its
decision.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
[38:37]  pass code    0 for a pass 1 word, 1 for pass 3, 2 for pass 5, 3 unused
[36:29]  epoch        Ring lap of the bin's word, 0 to 255, wrapping
[28:21]  slot word    Ring word, 0 to 255
[20:17]  slot bin     Position in the word, 0 to 9
[16:13]  qam          The bin's bit loading
[12:0]   bin          The bin's index
=======  ===========  ==========================================================

Slot bits [28:17] together are the 12-bit slot, word in its upper 8 bits and
position in its lower 4. The epoch and slot identify the bin in the ring, and
pass code 0 or 1 says which refine and re-demap the decision asks for.

Decision input
--------------

A decision transfers in a cycle with ``decN_valid`` and ``decN_ready`` both 1.
The port registers the decision and then holds it in a four-entry buffer, from
which the distributor takes it into its own 4-entry decision FIFO whenever that
has room. ``decN_ready`` comes from a register. It is 1 in a cycle when, in the
cycle before, the channel was enabled and ready and the port held at most three
decisions, counted as those in its buffer, plus one in its input register, plus
one if ``decN_ready`` was 1, less one if the distributor took one. ``decN_valid``
does not enter this rule, which keeps it (445 ps input budget) out of the ready
logic. A cycle with ``decN_ready`` at 1 counts as if a decision came, so
``decN_ready`` can drop for one cycle while three decisions are held and none
arrives. ``decN_valid``, ``decN_data`` and ``decN_tag`` may change in any cycle.

``decN_data`` bit j is the decision for slot j of the word, 1 meaning bit value
1, in the slot order of the LLR word. Bits above ``bI+bQ-1`` are ignored.
``decN_tag`` is the tag of the decoded word, unchanged. A decision with pass
code 2 or 3 is counted in ``PASS5_DECISIONS`` and dropped.


dmap_chan ports
===============

All partition ports are on ``clk``. The ``cfg_*`` inputs come from the top's
register file and are static while the channel is enabled.

==================  =====  ===  ===============================================
Port                Bits   Dir  Use
==================  =====  ===  ===============================================
``clk``             1      in   Main clock
``rst_n``           1      in   Reset, already synchronized and pipelined by the
                                top, synchronous, active low
``test_mode``       1      in   Test mode
``scan_en``         1      in   Scan shift enable
``scan_in``         8      in   Scan chain inputs
``scan_out``        8      out  Scan chain outputs, 0 in the RTL
``in_valid``        1      in   An item is offered
``in_ready``        1      out  The pipeline advances this cycle
``in_pass``         3      in   Pass, 1 to 5
``in_skip``         1      in   Skip item (only with pass 3 or 5)
``in_sof``          1      in   First bin of a symbol (0 on replays)
``in_i``            12     in   I, signed
``in_q``            12     in   Q, signed
``in_dec``          12     in   Decision bits (passes 2 to 5)
``in_tag``          39     in   Tag. qam and bin are taken from it
``out_valid``       1      out  An LLR word is on ``out_data``
``out_ready``       1      in   The top takes the word
``out_data``        72     out  LLR word, slot j at ``[6j+5:6j]``
``out_tag``         39     out  ``in_tag`` with the pass code set
``cfg_fft8k``       1      in   8K-FFT record indexing
``cfg_taps_on``     1      in   Whitening taps enabled
``cfg_avg_shift``   3      in   Averaging shift (1 is used for 0)
``cfg_gain``        8      in   LLR gain
``cfg_ready``       1      out  Clearing sweep done
``cfg_idle``        1      out  No valid item in the pipeline or skid buffer
==================  =====  ===  ===============================================

An item transfers in a cycle with ``in_valid & in_ready``. ``in_ready`` is the
partition's advance enable. It does not depend on ``in_valid`` and is 0 from
reset until ``cfg_ready`` rises, which is 256 cycles of clearing sweep after the
reset ends. ``out_valid``, ``out_data`` and ``out_tag`` hold until a cycle with
``out_ready``, as at the LLR port. Passes 2 and 4 produce no word, and every
pass 1, 3 and 5 item produces one, in entry order.


Register port
=============

Handshake
---------

The port is a four-phase level handshake on ``reg_clk``. The requester sets
``csr_write``, ``csr_addr`` and ``csr_wdata``, raises ``csr_req`` and holds all
four until it sees ``csr_ack``. It then lowers ``csr_req``, and the port lowers
``csr_ack``. A new request may be raised in any cycle after ``csr_ack`` has
fallen. The requester is reset with ``reg_rst_n`` and keeps ``csr_req`` low
while that reset is low.

Inside, the ``reg_clk`` side holds the request in registers and raises
``req_level``, which crosses into ``clk`` through a two-stage synchronizer. The
``clk`` side performs the access once, holds the read data and raises
``ack_level``, which crosses back. Address, write data and direction are held
while ``req_level`` is high, and the read data while ``ack_level`` is high, so
only the two levels are synchronized.

The ``clk`` side has an "armed" flag. Its reset clears it, and it is set in a
cycle in which the ``clk`` side sees ``req_level`` low. The ``clk`` side acts on
``req_level`` only while armed. ``clk_up`` is the armed flag synchronized into
``reg_clk``.

========================  ====================================================
``reg_clk`` side state    Behavior
========================  ====================================================
Idle                      ``csr_ack = 0``. Goes to Request in a cycle with
                          ``csr_req = 1``, ``clk_up = 1`` and the synchronized
                          ``ack_level`` low, capturing the request and raising
                          ``req_level``
Request                   Waits for the synchronized ``ack_level``. When it is
                          1, captures the read data and raises ``csr_ack``. If
                          ``clk_up`` is seen low first, raises ``csr_ack`` with
                          ``csr_rdata = 0``
Done                      ``csr_ack = 1`` and ``csr_rdata`` held until
                          ``csr_req`` falls. Then lowers ``csr_ack`` and
                          ``req_level``
Release                   Waits for the synchronized ``ack_level`` to fall,
                          then goes to Idle
========================  ====================================================

========================  ====================================================
``clk`` side state        Behavior
========================  ====================================================
Not armed                 Ignores ``req_level``. Arms in a cycle in which the
                          synchronized ``req_level`` is 0
Idle (armed)              On the synchronized ``req_level`` at 1, performs the
                          read or write once, holds the read data and raises
                          ``ack_level``
Acknowledge               When the synchronized ``req_level`` falls, lowers
                          ``ack_level`` and returns to Idle
========================  ====================================================

A read with both sides idle and armed, counted in ``reg_clk`` cycles from the
first cycle in which ``csr_req`` is 1:

=====  =======================================================================
Cycle  Event
=====  =======================================================================
0      ``csr_req`` is sampled high
1      ``req_level`` is 1. The ``clk`` side sees it two or three ``clk``
       cycles later, sends the access along the register bus and raises
       ``ack_level`` nine ``clk`` cycles after taking it, about 11 ns in all
3      First synchronizer stage takes ``ack_level`` (cycle 4 if the edge is
       missed)
4      The ``reg_clk`` side sees ``ack_level`` and captures the read data
5      ``csr_ack`` is 1 with ``csr_rdata`` (cycle 6 at the latest)
c      The requester lowers ``csr_req``
c+1    ``csr_ack`` and ``req_level`` are 0. The ``clk`` side lowers
       ``ack_level`` within a few ``clk`` cycles
c+4    The ``reg_clk`` side is idle again (c+5 at the latest) and takes the
       next request
=====  =======================================================================

A write runs the same way, with the register written once on the ``clk`` side.
A write to channel N's registers takes effect N+2 ``clk`` cycles after the
``clk`` side takes it, before ``ack_level`` rises. Each channel's registers sit
in its own column on the register bus, one registered stage a channel going
east and a reply chain coming back west; ``enable`` and ``cfg_*`` change one
``clk`` cycle after CTRL, so bins after ``csr_ack`` see the new value.
``csr_rdata`` has no meaning after a write. The bench accepts ``csr_ack`` from
3 to 6 cycles after ``csr_req`` rises, with the ``clk`` side armed and idle.

Register map
------------

``csr_addr`` is a word address. Channel N has its registers at base
``0x040 * (N+1)``, so at 0x040, 0x080, 0x0C0 and 0x100. Unmapped addresses read 0
and ignore writes. Every register sits on ``clk`` and takes its reset value from
``rst_n``.

===========  ====================  ======  ============  =========================
Address      Register              Access  Reset         Content
===========  ====================  ======  ============  =========================
0x000        ``ID``                RO      0x444D4150    Block identifier
0x001        ``SCRATCH``           RW      0x00000000    Free for software
base + 0     ``CTRL``              RW      0x00004030    Channel control, below
base + 1     ``STATUS``            RO/W1C  0x00000000    Channel status, below
base + 2     ``LIVE_DROPS``        RO      0             [15:0] counter
base + 3     ``REPLAY_SKIPS``      RO      0             [15:0] counter
base + 4     ``PASS5_DECISIONS``   RO      0             [15:0] counter
===========  ====================  ======  ============  =========================

The counters saturate at 0xFFFF, their upper bits read 0 and writes to them are
ignored. What each one counts is given in the specification.

========  ==============  =====  ======================================================
Bits      CTRL field      Reset  Meaning
========  ==============  =====  ======================================================
[0]       ``enable``      0      Channel takes bins and decisions
[1]       ``fft8k``       0      8K-FFT record indexing (bin pairs share a record)
[2]       ``taps_on``     0      Whitening taps solved and applied
[6:4]     ``avg_shift``   3      Averaging shift s (0 acts as 1)
[15:8]    ``gain``        64     LLR gain
others                    0      Read 0, writes ignored
========  ==============  =====  ======================================================

========  ================  ======  ===============================================
Bits      STATUS field      Access  Meaning
========  ================  ======  ===============================================
[0]       ``ready``         RO      Partition and ring sweeps done
[1]       ``idle``          RO      Live FIFO, decision FIFO, jobs and partition
                                    empty
[2]       ``cfg_refused``   W1C     A CTRL write was refused. Sticky, cleared by
                                    writing 1
others                      RO      Read 0
========  ================  ======  ===============================================

Which CTRL writes are refused is given under Configuration in the
specification. For example, with CTRL at 0x00004031 (enabled, gain 64), a
write of 0x00005031 (gain 80) is refused, CTRL keeps 0x00004031 and
``cfg_refused`` reads 1. A write of 0x00004030 is taken and disables the channel.


Where requests meet
===================

These are the cases in which two requests meet on one record, word, slot or
register, with the outcome or a note that the order is free. "d advances" is the
distance between two items' entries into the partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two items on one record, in general
     - Both updates are applied, in entry order. The later item's solve and LLRs
       use the earlier item's update when d >= 3, and the record without it when
       d is 1 or 2.
   * - The two bins of an 8K pair on one record
     - Bins 2k and 2k+1 arrive one advance apart, so bin 2k+1 is solved from
       the record as bin 2k found it. Both updates land in order, bin 2k first.
   * - A live bin and a replay bin on one record
     - The distributor's order decides (live first when both wait). Then the
       general rule applies. Their histories are separate, one per pass.
   * - A refine and its re-demap
     - The re-demap enters at least 3 advances after its refine, so it sees the
       refine's update and any update from items at least 3 advances ahead.
   * - Two adjacent record misses in one bank
     - The second item stalls the pipeline until the bank's write buffer has
       drained (one cycle), then goes on. No update is lost.
   * - A bank read and a write-buffer drain on one bank
     - The read goes first. The buffer drains in the next cycle without a read.
   * - A live bin, a due re-demap and a refine waiting for one advance
     - Live bin first, then the re-demap, then the refine or skip item.
   * - A ring write and a replay read on one word
     - When both want the ring in one cycle, the write goes first and the read
       follows in a later cycle. A replay of the word's new contents gets the
       same bins and epoch whether it is served from the packing register
       before the write or from the ring after it. A replay of the word's
       previous lap that reads before the write gets that lap and runs
       normally. Read after the write, it finds the new epoch and is skipped.
   * - A replay of a slot still in the packing register
     - Served from the packing register with the bins accepted so far. Its
       epoch matches, so the refine and re-demap run normally.
   * - A live bin filling the packing register while a replay reads it
     - The live bin goes into the next lane, which no tag names yet, so the
       replay gets its own bin. When that bin completes the word, the replay
       is still served from the packing register in that cycle.
   * - A decision for a slot of the current word that no bin has filled yet
     - The tag's epoch and word match the packing register, so it is served
       from the lane as it stands (a bin from an earlier lap or from before a
       reset, or an unknown value after power-up). Only a tag that no LLR word carried can
       name such a slot, which the contract rules out.
   * - A decision for an overwritten slot
     - The ring word's epoch differs from the tag's. ``REPLAY_SKIPS`` counts
       it, no refine is issued, and the re-demap goes out as a skip item in a
       refine's place, sending the skip word with the decision's tag (pass code
       1 or 2). No record or history changes.
   * - Pass 1 and pass 3 decisions for one slot
     - Each is processed in the order taken. Each issues its own refine and
       re-demap.
   * - Two decisions with one tag
     - Not checked. Both are processed in order, and the record takes both
       updates. The contract rules this out.
   * - A decision while the decision FIFO is full
     - ``decN_ready`` is 0 and the decision is not taken. It waits at the
       decoder.
   * - A live bin while the live FIFO is full
     - Dropped and counted in ``LIVE_DROPS``. It takes no slot.
   * - ``llrN_ready`` held low while decisions arrive
     - Decisions are taken until the decision FIFO fills, then ``decN_ready``
       falls. The channel recovers when ``llrN_ready`` rises.
   * - A configuration write while the channel is enabled
     - If it changes ``fft8k``, ``taps_on``, ``avg_shift`` or ``gain``, the
       whole write is refused and ``cfg_refused`` is set, even when it also
       clears ``enable``, so the channel stays enabled. A write changing only
       ``enable`` is taken.
   * - A configuration write while the channel drains
     - The rule reads ``idle`` as the channel's column holds it in the cycle
       the write reaches it, two cycles behind the channel. A write that
       changes a setting within two cycles of the channel becoming idle is
       refused and flagged. A write made after ``STATUS.idle`` has been read
       as 1 with the channel disabled is never too early, since nothing enters
       a disabled channel.
   * - A register read and a counter event
     - The read returns the count as the column holds it in the cycle the
       reply passes it. An event reaches its counter three cycles after it
       happens, so an event close to the read shows in the next read. Below
       0xFFFF no event is lost or counted twice.
   * - A ``STATUS`` read and a change of ``ready`` or ``idle``
     - Read as the column holds them in the cycle the reply passes it, two
       cycles behind the channel.
   * - Two register accesses
     - The port carries one access at a time, since a request is taken only
       after ``csr_ack`` has fallen and ``busy`` holds an access on the
       register bus until its reply is back. Accesses take effect in the order
       of their handshakes.
   * - An ``enable`` change while bins arrive
     - The order is free for bins and decisions that arrive between ``csr_req``
       rising and ``csr_ack`` rising. Bins after ``csr_ack`` see the new value.
   * - A register access during ``reg_rst_n``
     - ``csr_ack`` is 0 while the ``reg_clk`` side is in reset. An access in
       flight is abandoned. Its write has been applied once or not at all, and
       its read data are lost. A request raised in the first cycle after
       ``reg_rst_n`` rises waits until the ``reg_clk`` side leaves reset two or
       three cycles later, and is then served normally.
   * - A register access during ``rst_n``
     - If the ``clk`` side had acknowledged and the ``reg_clk`` side saw it,
       the access ends normally, and the reset then returns every register to
       its reset value. Otherwise the ``clk`` side is not armed, ``clk_up``
       falls, and the access ends with ``csr_ack = 1``, ``csr_rdata = 0`` and
       no effect. If the reset ends before the request reaches the ``clk``
       side, that side re-arms first and the access is served normally, so a
       write then takes effect after the reset. A request that starts while
       ``clk_up`` is already low waits until the ``clk`` side is armed again and
       is then served normally.
   * - A register write and ``rst_n`` in one cycle
     - The reset wins. The register takes its reset value.
   * - Both resets together
     - Both sides return to idle and every access in flight is lost. The first
       request after both resets end is served normally, or ends with
       ``csr_rdata = 0`` and no effect if it reaches the ``clk`` side before it
       has armed.
   * - A bin or decision during ``rst_n`` or the sweep
     - Bins are ignored, ``decN_ready`` is 0 and ``llrN_valid`` is 0 from the
       (N+4)th ``clk`` cycle after the cycle in which ``rst_n`` falls (the fourth
       for channel 0, the seventh for channel 3) until ``STATUS.ready`` rises.
       Transfers in the N+3 cycles before may or may not take effect and are
       lost to the reset.
   * - An item or word at a partition's ports while its ``rst_n`` is low
     - ``in_ready`` and ``out_valid`` are 0 from the first clock edge with
       ``rst_n`` low. ``in_ready`` stays 0 until ``cfg_ready`` rises, 256
       cycles after ``rst_n`` rises. An item taken in the first cycle with
       ``rst_n`` low is lost, and a word taken then has left. In the top, each
       channel's own logic is reset and released one cycle ahead of its
       partition. From the first edge of that reset the top neither offers an
       item nor takes a word, so no transfer meets the partition's own reset,
       and the partition stays unready until its sweep is done.
   * - A change of a partition's ``cfg_*`` while items are inside
     - Not defined. Each stage uses the setting registered in the cycle before
       it works on an item. The top changes ``cfg_*`` only while the channel
       is disabled and idle.
   * - A refused write and a ``cfg_refused`` clear
     - They are separate accesses and cannot meet. The later one wins.
