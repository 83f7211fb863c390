================================
Ecrins-DMAP design specification
================================

Ecrins-DMAP is the downstream interference-whitening demapper of our DOCSIS 3.1
cable-modem chip. It is built in ASAP7 for a 1.125 GHz main clock and carries
four 192 MHz OFDM channels. Each channel has its own hardened partition
(``dmap_chan``, placed four times as ``u_chan0`` to ``u_chan3``, channel 0 at
the west), and a shared top (``dmap_top``) holds the channel distributors, the
replay rings, the LLR and decision ports and the register port.

A partition slices every equalized bin, keeps an exponentially averaged
interference record for each 50 kHz bin, solves whitening taps from that record,
subtracts the interference predicted from the neighboring bins' residuals and
emits twelve 6-bit max-log LLRs. When the LDPC decoder returns hard decisions,
the top replays those bins from its ring. The partition then refines its records
from the decoded symbols and demaps the bins again.

This document is the plan of the design. Port and register detail, with the
outcome wherever two requests meet on one resource, is in ``doc/interface.rst``.
The chip team's view is in ``doc/integration.rst``, static IR drop at the virus
load in ``doc/ir.rst``, the findings of the plan's review in
``doc/design_review.rst`` and the protocol models in ``doc/model_checking.rst``.

The RTL is frozen at commit 40b8cda, with three reported changes since (see RTL
freeze below). Figures marked as
estimates rest on the SRAM models' typical views.


Names
=====

These names are fixed because the sign-off limits and the chip team use them.

===================  ==========================================================
Item                 Name
===================  ==========================================================
Levels               ``dmap_top`` (top), ``dmap_chan`` (partition)
Partition instances  ``u_chan0`` to ``u_chan3``, channel 0 at the west end
Clocks               ``clk`` (0.889 ns), ``reg_clk`` (8 ns, asynchronous to ``clk``)
Resets               ``rst_n`` for ``clk``, ``reg_rst_n`` for ``reg_clk``, both active low
Modes                ``func``, ``shift``
Sizing parameter     ``WINDOW_TAPS``, neighbor taps, 1 to 3, set to 1
===================  ==========================================================


Units
=====

The partition is one pipeline. Its units, hardest first:

=================  ============================================================
Unit               Job
=================  ============================================================
``chan_solve``     Tap solve from the bin's record, reciprocal of the
                   determinant, taps, whitened variance and its reciprocal
``chan_records``   Record store with four ``sram_256x128`` banks, an 8-line
                   write-back cache, a one-entry write buffer and the clearing
                   sweep
``chan_slicer``    Slicing to the bin's grid, or mapping the decision bits on a
                   replay, and the residual
``chan_stats``     Residual power, correlations with the pass's previous
                   residuals, per-pass histories and the exponential average
``chan_whiten``    Predicted interference from the history, subtracted from the
                   bin
``chan_llr``       Max-log distances per axis, scaled by the reciprocal variance
                   and the gain, rounded and saturated to 6 bits
``chan_out``       Registered output and 2-entry skid buffer
=================  ============================================================

The top has one distributor, ring and port pair for each channel, and one
register port and reset block.

=====================  ========================================================
Unit                   Job
=====================  ========================================================
``top_dist`` (four)    Live FIFO, slot and epoch assignment, ring write packing,
                       decision intake, refine and re-demap scheduling, tags
``top_ring`` (four)    Ring of 2,560 bins in one ``sram_256x256``
``top_ports`` (four)   Registered LLR output and decision input with skid
                       buffers
``top_csr``            Register port handshake on ``reg_clk``, the crossing into
                       ``clk``, ID and SCRATCH, head of the register bus
``top_regs`` (four)    One channel's CTRL, STATUS and counters, in its column,
                       and its stage of the register bus and reply chain
``top_reset``          Reset synchronizers and the release along the row, one
                       register a column
=====================  ========================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``sram_256x128`` and ``sram_256x256`` around the kit's ``fakeram_256x128`` and
``fakeram7_256x256``, ``clock_gate`` around ``ICGx1_ASAP7_75t_R`` (test enable
is ``scan_en | test_mode``) and ``sync_2ff`` (two plain scannable flops). No flop
in the design has an asynchronous reset, because no ASAP7 scan flop has one.


Passes
======

Every bin goes through five passes, all in its channel's partition at one item
per cycle.

====  ==========  ========================  ====================  ================
Pass  Name        Source                    Record                Output
====  ==========  ========================  ====================  ================
1     live        equalizer                 updated from the      LLR word, pass
                                            sliced residual       code 0
2     refine      ring and first decision   updated from the      none
                                            decoded residual
3     re-demap    ring and first decision   read only             LLR word, pass
                                                                  code 1
4     refine      ring and second decision  updated from the      none
                                            decoded residual
5     re-demap    ring and second decision  read only             LLR word, pass
                                                                  code 2
====  ==========  ========================  ====================  ================

A decision that comes back for a pass 1 word makes the distributor issue a
refine (pass 2) of that bin and then its re-demap (pass 3). A decision for a
pass 3 word does the same with passes 4 and 5. Decisions for pass 5 words are
counted and dropped. Passes 2 and 3 both carry the decision, because the
residual on every pass after the first is formed from the decoded symbol.

For example, a bin accepted on channel 2 in ring word 37, position 4, in epoch
9, leaves as a pass 1 word with slot 0x254 and epoch 9 in its tag. Its pass 1
decision carries the same tag back, the distributor reads ring word 37, finds
epoch 9 there and issues the refine and then the re-demap with the decision
attached.


Throughput and latency
======================

We size for 196 M live bins a second per channel. That is the whole 4K FFT
(4,096 bins) in every symbol of 20.94 us (20 us plus the shortest cyclic prefix).
A 192 MHz channel has only 3,840 bins in its band at 4K (7,680 at 8K), at most
188 M bins a second, so the sizing has about 4% in hand.

Five passes make 5 x 196 M = 980 M items a second against the 1,125 M cycles of
``clk``, 87% of the partition. One live bin arrives every 5.74 cycles on average
(5.1 ns), and we call that interval a live-bin time. The ring, the turnaround
and the FIFO depths below are counted in it.

Bin-in to LLR-out latency is counted from the cycle in which a bin is on
``eqN_data`` to the cycle in which its word is first on ``llrN_data``, without
contention.

=========================  ============  ============  ============
Item                       1 tap         2 taps        3 taps
=========================  ============  ============  ============
``eqN`` port register      1             1             1
Distributor register       1             1             1
Partition stages           20            18            20
``llrN`` port register     1             1             1
Latency (cycles)           23            21            23
Limit (cycles)             24            24            24
Margin (cycles)            1             3             1
=========================  ============  ============  ============

The limit comes from the ring depth and the decoder turnaround, which are sized
around it.


Datapath arithmetic
===================

This is the arithmetic that the reference model (``model/dmap_model.sv``) and
the RTL both follow, bit for bit. All values are two's complement integers.
``>>>`` is an arithmetic (floor) shift and ``<<<`` a left shift.
``sat(x, n)`` clamps ``x`` to the signed n-bit range and
``rshr(x, s) = (x + 2^(s-1)) >>> s`` for ``s >= 1``. ``T`` is ``WINDOW_TAPS``.

1. Bit loading
--------------

``m = qam`` is 1 to 12 inside the partition (bins with qam 0 and 13 to 15 never
enter it). The I axis carries ``bI = (m+1)>>1`` bits and the Q axis
``bQ = m>>1`` bits. Odd loadings are rectangular, with the extra bit on I.

2. Axis grid
------------

For an axis with ``b >= 1`` bits the unit is ``u = 2^(10-b)`` and the levels
sit at odd multiples of u::

    level(n) = (2n - (2^b - 1)) * u        n = 0 .. 2^b - 1
    g = n ^ (n >> 1)                       Gray label

A value ``x`` is sliced as::

    k = x >>> (11 - b)
    k = clamp(k, -2^(b-1), 2^(b-1) - 1)
    n = k + 2^(b-1)
    level = (2k + 1) * u

An axis with ``b = 0`` has level 0.

For example, 16-QAM gives ``b = 2`` and ``u = 256`` on each axis. Slicing
``x = 300`` gives ``k = 0``, ``n = 2``, level 256 and Gray label ``g = 3``
(bits 1, 1, MSB first).

3. Decision bits
----------------

Decision and LLR slots are numbered j = 0 to 11. Slots 0 to ``bI-1`` hold the I
bits, MSB of the Gray label first. Slots ``bI`` to ``bI+bQ-1`` hold the Q bits,
MSB first. Higher slots are unused (0). A decision bit of 1 means bit value 1.

A decision is mapped back to a level by taking g from the slots, converting Gray
to binary (``n[b-1] = g[b-1]``, ``n[i] = n[i+1] ^ g[i]``) and setting
``level = (2n - (2^b - 1)) * u``.

4. Residual
-----------

Per axis ``e = y - level`` (13-bit signed). On pass 1 the level comes from
slicing y, and on passes 2 to 5 from the decision bits, which every replay
carries. The scaled residual on both axes uses the I axis's ``bI``::

    es = sat(((e <<< bI) >>> 4), 8)

5. History
----------

Each pass p (1 to 5) keeps its own history of the last T scaled residuals
``h[p][1..T]`` (complex, 8 + 8 bits), the bin index of its last item and a depth
from 0 to T. After reset every history has depth 0, zero residuals and last bin
0.

An item follows when its bin equals the last bin + 1 and its sof is 0. The sum
is taken without wrap, so bin 0 does not follow any bin. Replays carry sof 0, because the
ring does not store it. When the item follows, lags ``t <= depth`` are valid,
and otherwise no lag is valid.

After the item, its es becomes ``h[p][1]`` and the others shift down. The depth
becomes ``min(depth + 1, T)`` if the item followed, and 1 otherwise. Skip items
neither read nor change any history. The history is read and written in one
stage, so an item always sees its pass's immediately preceding item.

6. Sample products
------------------

With ``es = ei + j*eq`` and ``h_t = hi + j*hq``::

    p0      = ei^2 + eq^2
    c_t.re  = ei*hi + eq*hq
    c_t.im  = eq*hi - ei*hq            (c_t = es * conj(h_t))

7. Record format
----------------

A record is 32 bits in block floating point, with the exponent E (3 bits) at
[31:29]. The unpacked linear values are::

    P   = Pm   << (ES*E)
    R_t = Rm_t << (ES*E + SR)

===  ==========================================  ======  ======  ==  ==
T    Fields below E                              PMBITS  RMBITS  ES  SR
===  ==========================================  ======  ======  ==  ==
1    Pm [28:20], R1 re [19:10], R1 im [9:0]      9       10      1   0
2    Pm [28:20], R1 re [19:15], R1 im [14:10],   9       5       1   5
     R2 re [9:5], R2 im [4:0]
3    Pm [28:24], R1 re [23:20], R1 im [19:16],   5       4       2   1
     R2 re [15:12], R2 im [11:8],
     R3 re [7:4], R3 im [3:0]
===  ==========================================  ======  ======  ==  ==

Pm is unsigned and every Rm field is signed. Linear values ``P' >= 0`` and
``R'_t`` are packed as::

    E    = smallest value 0..7 with (P' >> (ES*E)) < 2^PMBITS, else 7
    Pm   = min(P' >> (ES*E), 2^PMBITS - 1)
    Rm_t = sat(R'_t >>> (ES*E + SR), RMBITS)        re and im

The reset value of every record is 0.

For example, at two taps ``P' = 1000`` packs to E = 1 and Pm = 500, and
``R'_1 = 300 - 40j`` packs to ``Rm_1 = 4 - 1j``, which unpacks to
``256 - 64j``. The coarse correlation fields are the price of holding two taps
in 32 bits.

8. Record update
----------------

Passes 1, 2 and 4 update the record. Passes 3 and 5, and skip items, only read
it. With ``s = max(cfg_avg_shift, 1)``::

    P'   = P   + ((p0  - P)   >>> s)
    R'_t = R_t + ((c_t - R_t) >>> s)        re and im, valid lags only

Invalid lags keep ``R_t``. The result is then packed. The update is a
read-modify-write at W on a fresh read of the cache, so no update is lost.

9. Record index
---------------

In 4K mode (``cfg_fft8k = 0``) the index is ``bin[11:0]``, and in 8K mode
``bin[12:1]``, so the two bins of an 8K pair share a record. Index bits [1:0]
select the lane in the 128-bit line (lane k at bits ``[32k+31:32k]``), [3:2] the
bank and [11:4] the word.

10. Solve
---------

The solve uses the record as read at R, before the item's own update, in
mantissa units: ``p = Pm`` and ``r_t = Rm_t << SR`` (complex).

If ``cfg_taps_on = 0`` the taps are 0, ``det = 1`` and ``vnum = p``. Otherwise::

    T=1:  det = p
          n1  = r1
    T=2:  det = p^2 - |r1|^2
          n1  = p*r1 - conj(r1)*r2
          n2  = p*r2 - r1*r1
    T=3:  A = [[p, r1*, r2*], [r1, p, r1*], [r2, r1, p]],  b = [r1, r2, r3]
          det = det(A)                                        (real)
          n_t = det(A with column t replaced by b)            (complex, exact)

    vnum = p*det - sum_t Re(n_t * conj(r_t))

If ``det <= 0`` or ``p = 0`` the taps are 0, ``det = 1`` and ``vnum = p``.

The reciprocal of the determinant::

    k = index of the leading 1 of det
    a = det >> (k-11)  if k >= 11,  else  det << (11-k)      (12 bits)
    q = floor(2^23 / a)                                       (2048 .. 4096)

Since ``a = det * 2^(11-k)``, ``q`` is close to ``2^(12+k) / det``. The taps in
Q.10 and the whitened variance in mantissa units are therefore::

    w_t = sat(n_t * q >>> (k + 2), 12)                        re and im
    vm  = min(max(vnum * q >>> (k + 12), 1), 2^20 - 1)

With the taps off (``det = 1``, so ``k = 0`` and ``q = 4096``) this gives
``vm = p``, the unwhitened power.

11. Whitening
-------------

For each valid lag of the item's own pass history::

    acc  = sum_t w_t * h_t                     complex, Q.10 times es units
    ehat = rshr(acc, 6 + bI)                   per axis, back to input LSBs
    x'   = sat(y - ehat, 13)                   per axis

Passes 2 and 4 compute nothing further.

12. LLR
-------

Passes 1, 3 and 5 compute LLRs. On each axis with b bits (I: ``bI``, Q: ``bQ``)
and its whitened value x'::

    d_1 = -x'                           14-bit signed, so x' = -4096 gives 4096
    d_k = |d_(k-1)| - 2^(11-k)          k = 2 .. b, 13-bit signed

The reciprocal of the variance follows the same normalization as the
determinant's::

    k2   = index of the leading 1 of vm
    a2   = vm normalized to 12 bits
    q2   = floor(2^23 / a2)
    beff = bI on I,  2*bI - bQ on Q
    sh   = 14 + ES*E + k2 - beff            (7 .. 46; E from the record read at R)
    LLR_k = clamp(rshr(d_k * cfg_gain * q2, sh), -31, 31)

The shift comes from the max-log LLR of the nearest pair of levels,
``2 u d / sigma^2`` per axis. The whitened variance of a complex sample is
``vm * 2^(ES*E)`` in es units, and one es unit is ``u / 64`` of the I axis, so
the LLR is ``d * 2^(bI+4) / (vm * 2^(ES*E))`` on the I axis with a gain of 64
(1.0). With ``1 / vm = q2 * 2^-(12+k2)`` and the gain's six fraction bits this
gives the shift above. For example, at 4096-QAM with ``vm = 300`` and ``E = 1``
we get ``k2 = 8``, ``q2 = 3495`` and ``sh = 17``, and a bin one unit from a
decision boundary (``d = 16``) gets an LLR of 27.

The LLRs go to the slots in the order of item 3. The word is
``{slot11, ..., slot0}`` with slot j at ``out_data[6j+5:6j]``, and unused slots
are 0. A positive LLR favors bit value 0.

13. Skip items
--------------

A skip item (``in_skip = 1``, only with pass 3 or 5) emits the reserved skip
word, every slot ``6'b100000`` (-32, which no LLR takes). It tells the decoder to
keep its earlier LLRs for that bin. A skip item touches no record or history.

14. Output tag
--------------

The output tag is ``in_tag`` with bits [38:37] set from the pass: 0 for pass 1,
1 for pass 3 and 2 for pass 5.


Partition pipeline
==================

The partition is one pipeline with a common advance enable::

    advance = !(skid buffer full) && !(records stall)

Every stage register moves only on advance, through a clock gate per stage group
with ``advance`` as its enable. ``in_ready`` equals ``advance``, and a transfer
into the partition happens in a cycle with ``in_valid & in_ready``. Refines
stall with the rest of the pipeline, which is safe under the decoder contract.

The architecture planned the stages at two taps. The first synthesis at two taps
came out at three times the planned partition size, so the design uses one tap
(see Floorplan), and the freed solve stages went to the reciprocals and the LLR
chain. Placed timing of run 004 then showed every stage group 230 to 360 ps
over the period, so two stages were added at one tap and the record update got
a forward register (runs 009 and 010). The stage plan at one tap, as built:

==========  ===================================================================
Stage       Work
==========  ===================================================================
S0          Input register, record index, grid level (sliced, or the decision
            mapped from Gray to binary)
S1          Residual, cache lookup, bank read on a miss
S2          Scaled residual; SRAM read, line filled the cycle after the read
S3          Record read (read point R), pass history read and written; power
            and correlation products as carry-save rows
S4          Products added and scaled; the item's record read from its line
            into the read register (one-hot exponent, mantissa, decay row,
            exponent-selected samples) and compared with the item at S5;
            ``vnum`` as a carry-save pair, determinant lead and its reciprocal
            (a 256-entry table is exact at one tap, since ``p`` has nine bits)
S5          Record update (write point W) from the read register or the
            forward register, written to the line and to the forward
            register; ``n * q`` and ``vnum * q`` as carry-save rows
S6          Solve products added
S7          Tap saturation, variance normalized
S8 to S12   Reciprocal of the variance (restoring division, exact)
S10, S11    Whitening as one carry-save sum (taps times lags, the sample
            shifted up, the rounding constant), then added, shifted and
            saturated
S12         Distance times gain; ``d_2``
S13         ``S = gain * q2`` and the first product as rows; ``d_3`` to ``d_5``
S14 to S17  LLR chain ``p_1 = -x' * S``, ``p_k = |p_(k-1)| - (S << (11-k))``:
            each ``p_k`` folded in one stage, added in the next and saturated
            in the one after
S18         Last saturation, slot order
S19         Output register and two-entry skid buffer
==========  ===================================================================

The LLR chain gives exactly the integers of item 12, because ``S`` is not
negative, so ``|d_(k-1)| * S = |d_(k-1) * S|``. It needs one multiply per axis
instead of one per slot. At two and three taps the solve takes S4 to S6 (S4 to
S8 at three taps, where the determinant has degree three and the pipeline has
two more stages, ending at S19).

==========  ======  ===  ===  ===========================  ===================
T           Stages  R    W    Re-demap gap (advances)      Latency (cycles)
==========  ======  ===  ===  ===========================  ===================
1           20      S3   S5   3                            23
2           18      S3   S5   3                            21
3           20      S3   S5   3                            23
==========  ======  ===  ===  ===========================  ===================

The record is read at R in S3 and written back at W in S5, at the end of that
item's S5 cycle. There is no bypass from W to R. An item that enters the
partition d advances after another therefore sees the other's record update
when d is at least W-R+1 = 3, and not when d is 1 or 2. This is why a re-demap
must follow its refine by at least three advances, counted in advances and not
in cycles, since the whole pipeline stalls at once.

Each pass keeps its own history, selected by the 3-bit pass number that travels
with the item. Passes 2 and 4, and 3 and 5, interleave in steady state (the
second round of one codeword beside the first round of the next), so a history
shared between passes would restart on every item.

Record store
------------

``chan_records`` holds the records in four ``sram_256x128`` banks, four
records to a 128-bit word. A contiguous stream reads and writes each line once
per four records, which leaves each single-port bank idle in most cycles.

An 8-line fully associative write-back cache sits in front of the banks. Each
line holds one bank word, tagged with {bank, word}.

* S1 looks the index up. On a hit the line is known.
* On a miss a victim line is allocated that no item in S1 to S5 uses (lock bits,
  round robin among the unlocked lines). Eight lines against five items in
  flight means one is always free. A dirty victim goes to the write buffer, and
  the bank is read (``ce`` on advance).
* S2 is the SRAM read. In the cycle after the read, whether or not the pipeline
  advances, the read data are written into the allocated line itself, because
  the macro's read output is not valid in a cycle without ``ce``. The data thus
  stay with their line, and two misses in a row followed by a stall cannot mix
  up their fills.
* At S3 (R) the item's record is read from its line. A hit on a line whose fill
  is still coming finds it in place by then. This fill-then-read order and the
  forward register at W are the only bypasses.
* At S4 the item's record is read from its line into a read register. The
  line then holds every update except the one that the item at S5 writes on
  that advance. S4 also notes whether that item updates the same record
  (valid, not a skip, pass 1, 2 or 4, same line and lane; lines are locked
  from S1 to S5, so the same line and lane is the same record).
* At S5 (W) the update starts from the forward register when so noted, and
  from the read register otherwise; the compare loads only one of the two, so
  S5 takes their OR. The result is written to the line, which is marked dirty,
  and to the forward register. The loop that one update per cycle forms is
  thus the forward register, the update and back, with the line's read and
  write mux outside it. Nothing moves or writes without an advance.

The plan had one write buffer per bank. We built one shared entry {bank, word,
line}, which holds the victim's address and reads its data from the victim
line, since no item writes that line before it drains. The buffer drains in the
cycle after it is loaded unless the item then at S1 reads the same bank, and a
buffer that drains in a cycle can take a new victim in that cycle. The pipeline
stalls when the item at S1 misses and a write to its bank is pending. This
covers a dirty victim with nowhere to go and a read of a word that is still in
the buffer. The buffer drains during the stall, so at most one victim is ever
pending, and the single entry gives the same stalls as four would.

For example, two adjacent items that both miss in bank 2 with dirty victims from
bank 2 would need two buffer entries, because the first item's read keeps the
buffer from draining. The second item stalls for one cycle, the buffer drains,
and the second item goes on.

After reset a clearing sweep writes 0 to every word of all four banks at once,
256 cycles, with the cache invalid. ``cfg_ready`` is 0 and ``in_ready`` is 0
until the sweep is done.

The SRAMs are treated as ordinary single-port RAMs with a one-cycle read in
which a write replaces the word. Note that the kit's behavioral model of these
macros ORs the write data into the stored word. Simulation must use a model that
replaces it, or the clearing sweeps clear nothing.


Top
===

Distributor
-----------

A bin from the equalizer is accepted only when the channel is enabled and ready
and its qam is 1 to 12. Bins with qam 0 or 13 to 15 are ignored and take no
ring slot. An accepted bin goes into the 16-bin live FIFO, and a bin that finds
the FIFO full is dropped and counted. The equalizer stream has no ready, so the
FIFO rides out stalls of the partition. At 0.174 live bins a cycle it fills
after about 90 cycles of stall.

Each accepted bin takes the next slot. The position in the word counts 0 to 9,
the word 0 to 255, and the 8-bit epoch increments when the word wraps from 255
to 0. The tag is built from the epoch, slot, qam and bin at acceptance.

Decisions come in through a 4-entry FIFO. For a decision with pass code 0 or 1
the distributor reads the ring word, or the packing register (see below). When
the stored epoch equals the tag's epoch, it makes a job {i, q, dec, tag}. When
they differ, the slot has been overwritten, so the decision is counted as a
replay skip and the job is marked skip. Decisions with pass code 2 or 3 are
counted and dropped.

One item goes into the partition per advance, chosen in this order:

1. the head of the live FIFO,
2. a re-demap that is due,
3. a refine.

A refine is pass 2 for a pass code 0 decision and pass 4 for pass code 1. Its
re-demap (pass 3 or 5) becomes due once three partition advances, the refine's
own included, have passed. Like every item, the re-demap is chosen when it is
loaded into the issue register, at least a cycle before it enters. It therefore
enters at least three advances after its refine, and at least four unless it
was chosen in a cycle in which the partition stalled with the issue register
empty. Re-demaps are issued in the order of their refines.

A skip job issues no refine, only its re-demap with ``in_skip = 1``, and takes a
refine's place in the order above. A skip word can therefore leave ahead of up
to three re-demaps that wait for their gap. For example, at 4096-QAM with a
backlog of decisions, the refines of decisions 1, 2 and 3 enter on three
consecutive advances while a skip job waits. The skip item enters on the fourth
advance and the re-demap of decision 1 on the fifth, so the skip word leaves
ahead of the pass 3 words of all three decisions.

The partition's ``in_ready`` leaves it late in the cycle (814 ps after its clock
pin at SS in run 021), so no clock-gate enable in the distributor waits on it
where it need not (1506cf0, after run 021's sign-off missed setup by 15.8 ps on
those enables): an arriving bin is written into the live FIFO's entry at the
write index whether it is pushed or goes straight to the partition, since that
entry is free unless the FIFO is full; a refine that would join the pending
queue is written into its free entry before the issue decision, while the
push that starts its three-advance count still waits for it; and the issue
register, clocked only on an issue, chooses its source without ``in_ready``.
The copies left in free entries are never read, so the outputs are unchanged.

Ring
----

Each channel's ring is one ``sram_256x256`` of 256 words. A word holds ten bins
of 24 bits ({q, i} at ``[24k+23:24k]``), the epoch of its write at [247:240] and
zeros at [255:248], so the ring holds 2,560 bins.

The packing register collects ten accepted bins and the current epoch, and is
written to the ring word when full. A ring write has priority over a replay
read. A replay whose (epoch, word) equals the packing register's current (epoch,
word) is served from the packing register. That happens routinely, for example
when the last data bins of a symbol are followed by a long run of qam 0 bins and
the word waits for microseconds.

A bin stays in the ring from its acceptance until its word is written again one
lap later, which is at least 2,560 accepted bins (the last bin of a word) and at
most 2,569 (the first). At 196 M bins a second that is 13.1 us.

The epoch check catches a decision that is a whole lap late or more, up to 255
laps (655,360 bins, 3.3 ms). The decoder is reset with ``rst_n``, so no decision
from before a reset can come back.

After reset a clearing sweep writes every ring word with epoch ``8'hFF`` and
zero data, 256 cycles. No tag can carry epoch ``FF`` before the word counter
has wrapped 255 times, by which point every word has been written with real
data, so no replay can match a cleared word.

Ports and register port
-----------------------

``top_ports`` registers the LLR output through a 2-entry skid buffer. The
decision input is registered at the pins and then held in a four-entry buffer
whose write pointer only the pin side moves and whose read pointer only the
distributor moves. ``top_csr`` runs a
four-phase request and acknowledge handshake between ``reg_clk`` and ``clk``,
holds ID and SCRATCH, and heads a register bus along the row: each channel's
CTRL, STATUS and counters sit in its own column (``top_regs``), so no
single-cycle path crosses more than one column (run 011). The distributor sends
registered one-cycle count events to its counters. A ``busy`` flag keeps one
access on the bus until its reply is back. The handshake, including the "armed" rule that makes
it recover from a reset of either side, is given cycle by cycle in
``doc/interface.rst``.


Decoder contract and turnaround
===============================

Five passes rely on the decoder keeping this contract:

* Each decision returns with the tag of the LLR word that it decodes.
* Decisions for pass 1 words and for pass 3 words each return in the order in
  which those words left. The two streams may interleave.
* ``llrN_ready`` never waits on ``decN_ready`` or on a decision being taken.
* The decoder is reset with ``rst_n``.
* Every decode takes the same number of ``clk`` cycles, no more than the
  loading table below gives, from the transfer of the codeword's last LLR word
  until its first decision is offered on ``decN_data``. Its other decisions
  follow as ``decN_ready`` allows.
* When pass 1 and pass 3 decisions are both waiting, pass 1 decisions go first.
  Pass 5 decisions, if returned, go after waiting pass 1 and pass 3 decisions.
* Skip words (all slots -32) are decoded like other words, with the decoder
  keeping its earlier LLRs for those bins, and their decisions return too.

Under this contract, with ``llrN_ready`` at 1 and live bins evenly spaced at
196 M a second, every bin gets all five passes. Decode times that vary, or are
longer, cost some of a codeword's first bins their second round.

The turnaround follows from the ring life. A codeword of N bins (16,200 bits
over m bits a bin) is complete N live-bin times after its first bin. Its first
decode then takes D1, and the first round of replays takes X. The partition has
5.74 - 1 = 4.74 spare slots per live-bin time, and a refine and re-demap pair
takes two, so a round of N bins takes ``X = N / 2.37``. The block's own latency
adds L. Each pass 1 and pass 3 word leaves about 23 cycles after its bin
enters, each decision passes the port register, the port's buffer, the decision
FIFO and the ring read before its refine enters, and decisions already inside
the block go ahead of the pass 1 decisions that the decoder puts first. The
first bin's second refine must read the ring before the bin's word is written
again::

    N + D1 + X + D2 + L <= 2560

The decode times are measured, not derived, since L depends on the loading. They
come from a simulation of ``dmap_top`` with all four channels enabled (channels
0 to 2 in 4K mode, channel 3 in 8K mode, taps on), live bins evenly spaced as
the contract assumes, codewords of 16,200 bits, every decode a fixed time as the
contract counts it, pass 1 decisions first and ``llrN_ready`` held at 1. Where
pass 5 decisions are returned, every one is, each offered only in a cycle in
which no pass 1 or pass 3 decision waits. This simulation is not one of the
bench runs under Verification. ``REPLAY_SKIPS`` is read at the end:

==========  ===========  ==========  ===================  ==================  ==========
Loading     Each decode  Pass 5      ``REPLAY_SKIPS``,    ``REPLAY_SKIPS``,   Bins a
            (cycles)     decisions   each 4K channel      8K channel          channel
==========  ===========  ==========  ===================  ==================  ==========
4096-QAM    1,833        none        97                   50                  9,450
4096-QAM    1,815        none        51                   0                   9,450
4096-QAM    1,805        none        19                   0                   9,450
4096-QAM    1,800        none        0                    0                   9,450
4096-QAM    1,800        returned    4                    0                   9,450
4096-QAM    1,796        returned    2                    0                   9,450
4096-QAM    1,793        returned    0                    0                   9,450
2048-QAM    1,350        none        97                   60                  8,000
2048-QAM    1,293        none        5                    0                   8,000
2048-QAM    1,284        none        0                    0                   8,000
2048-QAM    1,284        returned    4                    0                   8,000
2048-QAM    1,280        returned    0                    0                   8,000
1024-QAM    731          none        40                   3                   8,000
1024-QAM    700          returned    1                    0                   8,000
1024-QAM    697          either      0                    0                   8,000
==========  ===========  ==========  ===================  ==================  ==========

Every skip in this simulation is the pass 5 replay of one of a codeword's first
bins, sent as the skip word, so that bin gets three passes. Shorter fixed
decodes than those that kept every bin at five passes kept them too at every
point tried. With decode times drawn at random for each codeword, second rounds
were lost although every decode was inside the bound: from 0 to 1,800 cycles at
4096-QAM, skips in six of eight runs and up to 304 on one channel; from 700 to
1,700 cycles, skips in two of four runs and up to 101.

The bound is the longest fixed decode that kept every bin at five passes with
pass 5 decisions returned. L is what the formula leaves after two such decodes,
in live-bin times of 5.74 cycles:

==========  =====  =====  =====  ==================  ===========  ======
Loading     Bits   N      X      2560 - N - X        Each decode  L
                                 (live-bin times)    (cycles)
==========  =====  =====  =====  ==================  ===========  ======
4096-QAM    12     1350   570    640                 1,793        15
2048-QAM    11     1473   622    465                 1,280        19
1024-QAM    10     1620   684    256                 697          13
512-QAM     9      1800   760    0                   none
256-QAM     8      2025   855    -320                none
==========  =====  =====  =====  ==================  ===========  ======

The budget assumes that a codeword's first round has the spare slots to itself.
In steady state it overlaps the second round of the codeword before. If one
decode takes longer than the next, or a decoder serves waiting pass 3 or pass 5
decisions ahead of pass 1 decisions, the first round runs at about half rate and
the second round of the codeword's first bins comes too late. Returned pass 5
decisions take decision slots from the others, which is why the bound is
measured with them returned.

At 512-QAM and below a codeword outlives the ring with no decode time at all,
so the second round is skipped for the bins that have left the ring. At 64-QAM
and below (N >= 2,700) even the first round is skipped for a codeword's first
bins. A skipped replay is counted and answered with the skip word, so the
decoder always receives a pass 3 and a pass 5 word for every pass 1 word.

A decoder that holds ``llrN_ready`` low until a decision is taken deadlocks the
channel. The skid buffer fills, refines stop, the decision FIFO fills and
``decN_ready`` falls. The message model shows this case as its counterexample
(``doc/model_checking.rst``).


Counters and flags
==================

Each channel has three 16-bit counters that saturate at 0xFFFF and are cleared
by ``rst_n``:

===================  ==========================================================
Counter              Counts
===================  ==========================================================
``LIVE_DROPS``       Bins with qam 1 to 12, arriving while the channel is enabled
                     and ready, that find the live FIFO full
``REPLAY_SKIPS``     Decisions with pass code 0 or 1 whose ring word holds
                     another epoch
``PASS5_DECISIONS``  Decisions with pass code 2 or 3
===================  ==========================================================

The channel's flags are ready (partition sweep and ring sweep done), idle (live
FIFO, decision FIFO, job queue and partition empty) and ``cfg_refused``
(sticky). Their addresses and bits are in ``doc/interface.rst``.


Configuration
=============

FFT mode, tap enable, averaging shift and gain change how a bin is indexed or
demapped. A change to them while bins are in flight would, for example, let a
replay of a 4K bin update the record of bin/2 after a switch to 8K. They are
therefore written only while the channel is disabled and idle.

A write to a channel's CTRL that changes ``fft8k``, ``taps_on``, ``avg_shift``
or ``gain`` while the channel is enabled, or while it is not idle, is refused as
a whole. No field changes, and ``cfg_refused`` is set. A write that changes only
``enable`` is always taken. A write that changes the settings and sets
``enable`` together, to a channel that is disabled and idle, is taken, and the
channel starts with the new settings.

While a channel is disabled its equalizer bins are ignored and ``decN_ready`` is
0. The work already inside (live FIFO, decision FIFO, jobs, partition and LLR
port) still drains and its words still leave. The slot and epoch counters carry
on across a disable, and the records are kept. The partition's ``cfg_*`` inputs
are held static while the channel is enabled.


Resets
======

Each reset enters through its own scannable two-stage synchronizer
(``rst_n`` in ``clk``, ``reg_rst_n`` in ``reg_clk``) and acts synchronously.
While ``test_mode`` is 1 the synchronized resets are held inactive, so shifting
through a synchronizer never resets the logic behind it. Every clock gate whose
flops have a reset is enabled while that reset is asserted, because a gated flop
with its gate shut would otherwise miss the reset.

What each reset does
--------------------

``rst_n`` resets all ``clk`` logic: the distributors (FIFOs, jobs, slot and
epoch back to 0), the ports (``llrN_valid`` and ``decN_ready`` to 0), the
``clk`` side of the register port (registers and counters to their reset values,
"armed" cleared, ``ack_level`` low) and, through the pipelined release, the
partitions. When ``rst_n`` rises, the synchronizer releases the register block
and channel 0's top logic one or two cycles later; the release runs east one
register a column, so channel N's top logic leaves reset N cycles after
channel 0's, and each partition one cycle after its channel. Assertion takes the
same path, and the minimum lengths below still hold, since the pipeline carries
the whole pulse. Register-bus traffic cut short by ``rst_n`` dies in the column
resets within three cycles. Every bin, decision and LLR word in flight is lost.
After the release the partitions sweep their records and the top sweeps the
rings. The
``reg_clk`` side keeps its state, and a register access in flight ends under the
armed rule. The decoder must be reset with ``rst_n``, because the epoch restarts
at 0 and an old decision could otherwise match a new bin.

``reg_rst_n`` resets only the ``reg_clk`` side of the register port. It lowers
``csr_ack`` and ``req_level`` and returns to idle. The ``clk`` side sees
``req_level`` fall and returns to idle too. Registers, counters, channels and
traffic are not touched. A write in flight is applied once or not at all.

No port accepts a transfer while the logic behind it is in reset. From the
synchronized assertion of ``rst_n`` until the channel reports ready, its bins are
ignored, ``decN_ready`` is 0 and ``llrN_valid`` is 0. While the ``reg_clk`` side
is in reset, ``csr_ack`` stays 0 and a request waits. The outcome of each case at
the register port is in ``doc/interface.rst``.

Minimum lengths
---------------

=============  =====================  ==========================================
Reset          Minimum low            Needed
=============  =====================  ==========================================
``rst_n``      8 ``clk`` cycles       3 cycles
``reg_rst_n``  4 ``reg_clk`` cycles   4 cycles
=============  =====================  ==========================================

The synchronizers delay a reset but do not shorten it, and neither does the
pipelined release, which carries assertion and release alike. A pulse can lose
one cycle at the first synchronizer stage, because the pin can fall anywhere in
a cycle.

For ``rst_n`` that lost cycle, one cycle for the clock gates to open from their
registered enables, and one edge at every flop with the reset asserted make
three cycles. Nothing on the ``clk`` side needs more, because the register
handshake recovers by the armed rule whatever the length. We ask for eight,
which leaves five cycles of margin.

For ``reg_rst_n`` the lost cycle and one edge to lower ``req_level`` make two.
Before the ``reg_clk`` side leaves reset it must also see ``ack_level`` low
again, or a new request could take a stale acknowledge. The ``clk`` side lowers
``ack_level`` within three ``clk`` cycles of seeing ``req_level`` fall, well
inside one ``reg_clk`` cycle, and the fall takes two ``reg_clk`` cycles through
the ``reg_clk`` synchronizer. That makes four cycles, the specified minimum.

Reset sequence
--------------

1. ``rst_n`` and ``reg_rst_n`` are held low for at least their minimum lengths,
   with both clocks running. The decoders are held in reset with ``rst_n``.
2. When ``rst_n`` rises, the synchronizer releases the top's ``clk`` logic two
   or three cycles later, and the release reaches the four partitions through a
   short register pipeline.
3. Each partition sweeps its four record banks (256 cycles), and the top sweeps
   the four rings (256 cycles).
4. A channel reports ready (``STATUS.ready``) when its partition's
   ``cfg_ready`` and its ring sweep are both done, at most 300 ``clk`` cycles
   after ``rst_n`` rises.
5. From then on the channel's ports accept traffic while it is enabled. CTRL
   resets to disabled, so software enables the channel, which it may do during
   the sweep.

When ``reg_rst_n`` rises, the ``reg_clk`` side leaves reset two or three
``reg_clk`` cycles later in idle and serves the next request.


Model-checked rules
===================

The ring replay, the decision and LLR flow control and the record pipeline are
model-checked in Murphi before their RTL. One model covers the messages (live
bin, LLR word, decision, replay, overwrite) with a two-word ring. The other
follows the record pipeline cycle by cycle with its cache, write buffers, banks
and stall. They check ownership, data, order and deadlock with a decoder that
keeps the contract. The models, what they leave out, their results and the
decisions their writer had to make are in ``doc/model_checking.rst``, and each
counterexample becomes a bench test.


Floorplan
=========

Area estimate
-------------

Cell area is estimated as flops at 0.3645 um² (``SDFHx1``) plus other cells at
about 0.085 um², plus 15% for the clock tree, repair and the remaining SRAM hold
buffers. Utilization counts cells, taps and macros over the core.

=====================================  ============  ===============  ===============
Partition item                         Plan          Run 001 (T = 2)  Run 004 (T = 1)
=====================================  ============  ===============  ===============
Flops                                  5,000         5,109            4,639
Other cells                            21,000        74,984           46,602
Cell area (um²)                        3,608         9,354            6,042
Cell area with 15% (um²)               4,150         10,757           7,469 (scan)
Record macros, 4 x 16.72 x 84 (um²)    5,618         5,618            5,618
Core at 53% (um²)                      18,430        30,900           24,734
Core at 1.5:1 (um)                     166 x 111     219.0 x 146.1    192.5 x 128.5
=====================================  ============  ===============  ===============

Run 004's area with 15% counts the scan flops, which are swapped in before the
floorplan, so it starts from 6,495 um² rather than the synthesized 6,042. The
first synthesis at two taps came out at three times the planned cell count,
mostly in multipliers: the LLR scaling, the order-two solve and the statistics.
The rule was to pick the tap count nearest 26,000 cells, and one tap is nearest,
at 51,241. It is still twice the plan, so the partition's outline follows the
count and not the plan's 166 x 111 um.

RTL freeze
----------

The RTL is frozen at commit 40b8cda, with the partition's RTL then unchanged since
0657497 (runs 010 to 012). From here an RTL change needs a reason from a report,
a review finding or a failing test, and its commit names that reason. Three
changes have been made since: the decision port's register (1aca89c) and the
distributor's gate enables (1506cf0) at the top, each after a setup miss, and
the width of ``d_1`` and of the follows comparison in the partition (b403311),
after two failing tests. The outlines stay frozen through them, since both
flows take their cores as inputs. The frozen
outlines follow from the scan netlists of these commits, with the 15% growth
allowance, at 53% utilization, 1.5:1 for the partition and 6:1 for the top. Cores
are rounded up to whole sites (0.054 um) and rows (0.27 um), and each die adds a
1.08 um margin all round.

=====================================  ====================  ====================
Frozen item                            ``dmap_chan``         ``dmap_top``
=====================================  ====================  ====================
Scan netlist cells (flops)             58,141 (6,086)        35,387 (10,549)
Cell area (um²)                        7,428                 5,999
Cell area with 15% (um²)               8,542                 6,898
Macros and blocks (um²)                5,618 (4 records)     11,172 (4 rings) and
                                                             109,947 (4 partitions)
Core at 53% (um²)                      26,717                241,542
Core (um)                              200.232 x 133.650     1202.472 x 200.880
Die (um)                               202.392 x 135.810     1204.632 x 203.040
=====================================  ====================  ====================

At the freeze the floorplan put the partitions at x = 98.736, 398.112, 697.488
and 996.864 um and the rings at x = 6.048, 305.424, 604.800 and 904.176 um, all
at y = 33.792 um, with plain channels of 4.30 um between a partition and the
next ring. Every other gap holds logic. Since run 013 each partition is moved
onto the top's pin tracks, and the outline check measures the plain channels at
4.35 um (runs 013 and 016).

=====================================  ============  ===============
Top item                               Plan          Run 001
=====================================  ============  ===============
Flops                                  >= 5,400      10,287
Cells                                  14,000        35,054
Cell area (um²)                        \             4,982
Ring macros, 4 x 33.25 x 84 (um²)      11,172        11,172
=====================================  ============  ===============

The top is 21,000 cells above the requirement's estimate of 14,000. Its live
FIFOs (16 bins of 42 bits a channel), packing registers (240 bits a channel),
job, decision and re-demap queues and port skid buffers hold most of its 10,287
flops. With the larger partitions the 6:1 row no longer fits in the plan's
910 x 152 um; the top floorplan below gives the row as built.

The top's FIFOs, packing registers and port registers alone hold about 5,400
flops, so its cell count will come out above 14,000. Each SRAM input would need
about five hold buffers if nothing were done, 2,760 in a partition and about
5,300 at the top. The macro clock taps below remove most of them, and the 15%
allowance carries the rest. Both macros have typical-only timing views, so
every figure that rests on them is an estimate and carries a 10% derate.

Partition floorplan
-------------------

The partition's core is 200.232 x 133.650 um, sized at the RTL freeze above,
with 1.08 um of margin to the die on every side. Its four record macros
(16.72 x 84 um) stand upright on the south edge of the core, each with its pin
edge facing logic: one at the west end facing east, two back to back at the
middle, and one at the east end facing west. Rows are cut within a halo of
2.16 um beside each macro and 1.08 um above it, and taps stand at most 25 um
apart along every row (sign-off allows 30 um).

That leaves two logic bands of 62.3 um between the macros' halos, joined above
the macros by a strip 48.6 um high across the whole width. The record cache sits
between the pin edges, and the solve and LLR logic fill the two bands. The
clock enters at the middle of the north edge, over the point where the strip
joins both bands.

===========================  ======  ===================================
Pins                         Edge    Layer
===========================  ======  ===================================
``in_*``, ``in_ready``       west    M4
``out_*``, ``out_ready``     south   M5
``cfg_*``, ``rst_n``,        north   M5
``test_mode``, ``scan_en``
``clk``                      north   M5, middle of the edge, no other
                                     pin within 1 um
``scan_in[7:0]``             west    M4
``scan_out[7:0]``            east    M4
Power (VDD, VSS)             top     M6
===========================  ======  ===================================

Top floorplan
-------------

The top is one row, west to east: a register block at the west end, then for
each channel its ring (mirrored, pin edge facing east), a distributor lane and
its partition, whose input edge faces the lane. Live and replay data thus stay
inside the channel's column. A strip south and north of the row of blocks holds
the port logic, and the clock trunk runs along the north strip.

The plan's row of 910 x 152 um assumed 166 um partitions. The core was sized
to hold the four partitions, the four rings and the top's scan netlist grown by
15%, at 53% utilization and 6:1, which gave the frozen core of 1202.472 x
200.880 um above. Since run 021 ``flow/scripts/floorplan_top.tcl`` takes that
core as a fixed input (``TOP_CORE_SIZE``) and reports the utilization that each
run's netlist gives in it (53.15% in run 021), stopping above 55%; until run 020
it derived the core from each run's netlist, and the die drifted 0.29% over the
frozen outline. The rest of the row follows from that core:

================  ==============  ============================================
Item              Size (um)       Derivation
================  ==============  ============================================
Strips            about 32.5      (200.880 - 135.810) / 2 = 32.535 south and
                  each            north of the blocks, taken to whole rows,
                                  then the partitions onto their M4 pin track
Plain channel     4.32            Two ring halos (2 x 2.16 um) between a
                                  partition and the next ring, and the same
                                  channel closes the row at the east end
Lanes and         242.6 in all    What is left of the width after four rings
register block                    (33.264 um on the site grid), four
                                  partitions (202.392 um) and four plain
                                  channels, shared by flop area. The register
                                  block's share counts only the register
                                  port's and the reset's flops, so the four
                                  lanes take nearly all of it, about 60 um
                                  each
================  ==============  ============================================

Each ring stands on the partitions' south line, so that its pins end level with
the partition's inputs and no two rings face each other across an empty strip.
The partitions stand on whole M5 and M4 track pitches, since the router finds no
access point on a pin that is off the top's track.

===================================  ==========================================
Pins                                 Place
===================================  ==========================================
``eqN_*``                            North edge, M5, above channel N's column
                                     from its ring to its partition
``llrN_*``, ``decN_*``               South edge, M5, below partition N
``clk``                              Middle of the north edge, M5
``csr_*``, ``reg_clk``, ``rst_n``,   West edge, M4
``reg_rst_n``, ``scan_en``,
``test_mode``, ``scan_in[7:0]``
``scan_out[7:0]``                    East edge, M4
Power (VDD, VSS)                     M9
===================================  ==========================================

Decisions enter on the south edge and reach the distributor lane west of their
partition. LLR words leave the partition's south edge straight to their pins.
Partitions route M1 to M6 with their power pins on M6, the top routes M2 to M7,
and M8 and M9 carry power only.

Top utilization
---------------

The requirement fixes 53% only for the partitions, and for the top 6:1 with
plain channels of at most 12 um. The top's core is fixed by its row of four
partitions and four rings with channels at 6:1, and hard blocks are about 94% of
what it holds. Its whole-core utilization therefore moves by tenths of a percent
with the top's own cells (0.41 points for each 1,000 um² of cells), and says
nothing about whether they can be routed.

The top's target is therefore the density of its own cells (cells and taps) in
the core area that the hard blocks leave free, held to 53% like the partitions'
whole core. The whole-core figure is reported and not held.
``scripts/check_outline.tcl`` holds the density on the placed and final top.

For example, the final top of run 016 holds 7,748 um² of cells and taps and
121,119 um² of hard blocks in a core of 241,542 um². That is 53.35% of the whole
core, and 6.4% of the 120,423 um² free of hard blocks.


Port budgets
============

A partition pin gets 0.35 ns outside it, in and out. That covers the top's flop,
its wire to the pin and the skew between the levels. The partition keeps the
rest of the period after uncertainty.

=================================  ===========  =============  ================
Boundary                           Period (ns)  Outside (ns)   Inside (ns)
=================================  ===========  =============  ================
Partition pins, in and out         0.889        0.350          0.512
Equalizer inputs                   0.889        0.400          0.462
LLR outputs, decision inputs       0.889        0.445          0.417
Register port                      8.0          3.2            4.773
=================================  ===========  =============  ================

Inside is the period less the 27 ps setup uncertainty and the outside delay.
Every top-level functional port is registered next to its pin, so each inside
budget holds one wire and one flop. Each level counts its port delays from the
mean clock arrival at its own registers, with a minimum of 0.

The partitions' registers are clocked 40 ps ahead of the top's (see Clocking).
A path out of a partition therefore gets 40 ps more at the top than its 0.35 ns
budget leaves, and a path into a partition 40 ps less. After routing, 208 of the
top's 229 setup misses of run 013 started at partition outputs, while the paths
into the partitions had 87 ps to spare.

Partition timing views
----------------------

The top is timed through Liberty views of the routed partition, one corner to a
session (``flow/scripts/views_corner.tcl``, ``write_timing_model``), from
constraints with only the clock (``constraints/dmap_chan.views.sdc``): no
driving cell, whose delay the model would count into every arc, and no
uncertainty or derate, which the top's constraints add.

A Liberty arc has one delay, and ``write_timing_model`` gives each output the
latest path from ``clk``. Through that view alone the top timed hold out of a
partition from its latest launch. At FF, ``out_data[27]`` reads 431 ps from
``clk`` in ``dmap_chan_FF.lib``, while the earliest path inside the partition
(``u_out.entry_zero[27]``) reaches the pin at 260 ps. On run 022 the top's
hold into ``g_channel[0].u_ports.u_llr_skid.skid_data[27]`` read +76.9 ps at
sign-off and -83.5 ps in flat timing.

Each view therefore has an earliest-arrival twin, ``dmap_chan_CORNER_min.lib``
(``flow/scripts/views_min.tcl``). It is the same view, with each
clock-to-output table holding the earliest arrival at the pin, measured at each
load of the table's index in a session with that corner alone. The top's stages
from the clock tree on read the view with ``read_liberty -max`` and its twin
with ``-min`` (``load_corners`` in ``flow/scripts/timing_top.tcl``). With the
twin, the top read -81.5 ps on the same path of run 022, against -83.5 ps flat.
The twins go into the hand-off folder beside the views.

Two differences remain between the views and the flat netlists:

- Sign-off reads one Liberty view a corner, the late one, for setup and hold.
  Its hold across partition outputs is therefore optimistic; flat timing
  (``make flat-timing``) signs those paths.
- The input constraints (setup and hold arcs of the partition's inputs) are
  written without the 5% derates, and the top's derates apply to delay arcs,
  not to checks. The partition's inner clock tree and paths behind an input are
  thus not derated at the top. On run 022, ``u_chan1/scan_in[2]`` read +5.4 ps of
  setup at SS at sign-off and -28.6 ps flat (functional mode, where the scan
  inputs are timed at 889 ps).

Flat timing (``scripts/flat_timing.py``) reads both levels' final netlists and
sign-off's parasitics of each copy, in each mode at SS and FF. In the
functional mode it leaves out the paths that end at scan flops' ``SI`` pins,
once it has checked that every scan flop's ``SE`` simulates to 0 under that
mode's case analysis: ``SDFHx1`` then takes ``D``, and the shift mode times the
same paths at its own 10 ns clock. The check stops if any ``SE`` is not held at
0 (``make flat-timing-bad``). It also holds the spread of the ``clk`` registers of
both levels to the 100 ps of skew through the hierarchy, at each corner.


Clocking
========

``clk`` enters at the middle of the north edge and drives a balanced trunk along
the north strip, with taps to the four partition clock pins and to each region
of the top's logic. Each partition balances its own tree to within 80 ps and
publishes its insertion delay in its timing views. The top balances its flops
against that arrival.

Clock gates sit at each pipeline stage group (enable ``advance``), at the
histories, cache lines, FIFOs, packing registers and counters. ``reg_clk``
drives only the register port logic at the west end.

The SRAM macros need about 50 ps of hold at their inputs at every corner. Their
clock pins are hung on the register tree after clock tree synthesis and tapped
about 50 ps earlier than the registers that launch their inputs. The data then
change later relative to the macro's clock edge, which covers the hold
requirement. The 50 ps comes out of the setup budget of the SRAM input paths
(bank address from the cache lookup, write data from the cache and write
buffers, ring address and packing data), and the read paths gain the same
amount. A late tap would do the opposite and make input hold worse.

Partition tree
--------------

The partition's tree (``flow/scripts/cts_chan.tcl``) is built of SLVT buffers
(``BUFx12f_ASAP7_75t_SL``). On-chip variation takes 5% of the insertion delay at
each end of a path, and the LVT tree of run 010 had 425 to 490 ps of it. The
tree builder places buffers without seeing the macros, so each clock buffer more
than 20 um from the centre of its loads is moved to that centre, leaves first,
and every clock buffer is kept 5 um clear of each macro. Rows beside a macro
halo are fed from one side only, and the worst static drop of run 013 was a
clock buffer there. Branches are then balanced with small buffers
(``BUFx2_ASAP7_75t_L``) in front of the early clock gates, to within 15 ps, in
up to eight passes. Each record macro gets a buffer of its own
(``BUFx6f_ASAP7_75t_L``), tapped 50 ps ahead of the mean of the registers that
launch its inputs.

At the clock-tree stage of run 013 the tree reached its registers 373.4 to
413.3 ps after the clock pin at SS, with 39.9 ps of register skew. Sign-off
measured 47.7 ps after extraction, against 80 ps.

Top tree
--------

The top's tree (``flow/scripts/cts_top.tcl``) is a trunk of repeaters
(``BUFx16f_ASAP7_75t_L``) laid along the north strip 16 um above the
partitions. Repeaters stand 100 um apart, near the fastest spacing for M5 at the
slow corner, about 54 ps a stage. The trunk feeds a tap in each of the twelve
regions of the top's logic (the north strip, the lane and the south strip of
each channel's column) and each partition's clock pin. The regions' own trees
are of ``BUFx12_ASAP7_75t_L``.

Balance through the hierarchy adds ``BUFx4_ASAP7_75t_L`` buffers, about 24 ps
each at the slow corner, in steps of 40 ps so that no pass overshoots, in up to
eight passes and to within 15 ps. The partitions' registers are left 40 ps
ahead of the top's registers, as useful skew for the paths that leave the
partitions (see Port budgets). The rings are tapped 50 ps ahead of the registers
that write them, like the record macros. The tree holds clock-pin slew to 75 ps
at the slow corner, since sign-off's 60 ps limit is at the typical corner, which
the flow does not load.

After routing, an ECO on the routed database (``flow/scripts/eco_top.tcl``)
brings each region's and each partition's mean arrival within 8 ps of its
target by threshold swaps of its own buffers, and gives a faster driver to any
clock pin over 70 ps of slew at SS. On run 016 it took the top's register skew
from 95.8 to 34.9 ps. With the project's extraction at SS, the top's registers
were then reached 638.9 to 673.8 ps after ``clk``, and the partitions' registers
582.5 to 610.1 ps.

The skew through the hierarchy is the spread from the earliest to the latest
register of both levels. With each level's registers spread evenly about its
mean, it is the 40 ps lead plus half of each level's skew. The 100 ps limit
therefore leaves 120 ps for the two skews together, for example 80 ps in a
partition and 40 ps in the top. With the partition's 47.7 ps (run 013) and the
top's 34.9 ps (run 016) this gives 40 + (47.7 + 34.9) / 2 = 81.3 ps. Flat timing
of run 016 measured 82.3 ps at SS and 61.2 ps at FF.

Run 022 spread over 117.6 ps at SS (82.0 ps at FF): the tree stage's slew
buffers, which serve clusters of clock pins over the slew bound, had left nine
LLR skid registers of channel 0 at 799.8 ps behind one of them
(``clock_slew5900``, 75.9 ps with its input wire), under the skid's clock gate.
The top's touch-up (``flow/scripts/eco_touchup_top.tcl``) therefore takes each
top register later than the earliest partition register plus 100 ps, less an
8 ps guard, and gives the clock cells above it their SLVT forms, nearest first,
where the arrival gains and the registers below keep their setup guard and
their loads the hold floor. The earliest partition register is the clock pin's
arrival plus the view's ``min_clock_tree_path`` times 1.05/0.95, which erred
16 ps early on run 022. Flat timing judges the spread at each corner.


Power
=====

The power-virus load is all four channels at 4096-QAM with random data and
replay running back to back, so every macro is accessed each cycle. The SRAM
models carry no power, so we count 4 mW for each record macro and 7 mW for each
ring, 92 mW for the block's macros. How the testbench makes the load, and what
it measures, is in ``doc/ir.rst``.

Sign-off's power figure of each level is for the final netlist with extracted
parasitics, at the typical corner (0.7 V), with the logic's activity from the
testbench's workload run and the macros at their fixed figures. The partition's
figure is that of ``u_chan0`` in the top's workload, since the partition is
tested where it stands. The top's figure counts each partition copy at the
partition's own figure.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Before the fixes
     - After the fixes
   * - Partition (each)
     - 56.6 mW (run 013): 16 mW of record macros and 40.6 mW of logic
     - 57.0 mW (run 021, 57.05 mW; run 020: 57.0 mW; run 017: 56.8 mW): 16 mW
       of record macros and 41.0 mW of logic
   * - Top
     - 281.8 mW (run 016): four partitions at 56.6 mW (226.5 mW), 28 mW of
       rings and 27.3 mW of the top's own cells
     - 284.0 mW (run 023c, 283.99 mW; run 020: 283.9 mW): four partitions
       at 57.05 mW (228.2 mW), 28 mW of rings and 27.8 mW of the top's own
       cells

The split of the logic from the macros is by difference. The IR limits and their
split between the levels are in ``doc/ir.rst``.

Power grid
----------

Bumps sit on a 50 um pitch over the whole block, VDD and VSS alternating, so
bumps of one rail stand 70 to 100 um apart and the 203 um height gets four rows
of bumps, two of each rail. Sign-off feeds the top at points 4 um apart along
each M9 strap under each 16 um pad (720 points a rail), since the pad's via
array lands along the whole overlap.

The partition draws 56.6 mW at the virus load (run 013), 2.06 W/mm² over its
die, or 2.9 A/mm² at 0.7 V. A record macro draws 4 mW over 1,404 um² (2.85
W/mm²), all through its M4 supply bars. Spread evenly, the load is small for the
grid: a VDD rail (one every 0.54 um) carries about 1.6 uA per um of its length,
and with M1 and M2 in parallel at about 28 ohm/um a rail segment fed from both
ends drops well under 1 mV. The drop that counts comes from two places. A
clock buffer or gate draws several times its neighbours' current from one rail
segment, and a rail cut by a macro halo is fed from one end only, so its stub
carries all of its cells' current to the last via stack. Both scale with the
distance between M5 straps. Run 013's worst partition drop (1.41%) was a clock
buffer on such a stub beside the middle records.

The partition grid therefore has:

* M1 and M2 rails on every row boundary, joined by a via array along their
  whole length;
* M5 strap pairs (0.12 um, VDD and VSS 0.072 um apart) every 2.7 um over the
  logic, so that no rail point is more than 1.35 um from a via stack and no stub
  beside a halo is longer than 2.7 um, each crossing with a full M2 to M5 stack;
* M5 pairs every 2.7 um across each record macro, down onto its M4 bars;
* M6 strap pairs (0.288 um) every 5.4 um, which are the partition's supply pins.

Clock buffers are kept 5 um from the macros, out of the halo stubs. The pitch
was chosen on run 017's placed partition with OpenROAD's own solver at the
partition's sign-off power (``make ir-estimate-chan``). Away from the clock
gates the worst cell read 26.8 mV with run 013's 5.4 um straps, 11.8 mV at
2.7 um and 7.1 mV at 1.35 um, and beside the halos 31.4, 14.5 and 5.5 mV. That
solver's absolute figures are not sign-off's, but the ratio carries. A 1.35 um
grid (run 017b) routed globally without overflow, but its detailed route
stalled at 247 markers in one window above the middle records, where the
record lines' clock gates and buffers stand at 80% density among the stacks, so
the grid stays at 2.7 um.

The top carries the partitions' current down from the bumps. M8 and M9 carry
only power, so their straps are as wide as the deck allows (2 um, drawn 1.98 um)
at the spacing that rule asks at that width (1 um), a pair every 6 um, which
covers two thirds of each layer. M7 is also the top's signal layer over the
partitions and keeps 0.544 um straps, a VSS and VDD pair every 8.808 um, the
copies' pitch (299.472 um) over 34. Sign-off's solver draws each partition
supply pin's current at the centre of the pin shape (``doc/ir.rst``), so the
offset of the M7 grid is set from the floorplan to put a pair 0.32 um either
side of the centre of every copy's pins, and the flow stops if the copies do
not share that offset (048efa8; the 10.8 um grid before it left the nearest
strap 0.26 to 4.68 um from the centre). Each M7 strap drops via arrays onto
every M6 supply pin of each partition copy it crosses, 575 arrays a rail on
each copy (450 to 475 with the 10.8 um grid). Over the top's own strips the grid repeats the
partition's lower layers, with M5 pairs every 2.7 um and M6 every 5.4 um, and
M5 every 2.7 um across each ring's M4 bars. ``scripts/check_grid.tcl`` (``make
grid-stacks``) checks that every crossing from M2 to M9 has its full via stack
and counts the vias onto each hard block.

Test
====

The design is full scan with clock gating throughout. Each partition has eight
chains, from ``scan_in`` on its west edge to ``scan_out`` on its east edge. The
top has eight chains. Top chain k threads its own flops and then chain k of each
partition, west to east, with a lockup latch at each level boundary and at each
boundary between ``reg_clk`` and ``clk`` flops. The scan ports are tied to 0 in
the RTL, and the chains are stitched in the flow.

==========  ==================  ==================================  ============
Mode        Clocks              Case analysis                       Purpose
==========  ==================  ==================================  ============
``func``    ``clk`` 0.889 ns,   ``scan_en = 0``, ``test_mode = 0``  Operation
            ``reg_clk`` 8 ns
``shift``   both 10 ns          ``scan_en = 1``, ``test_mode = 1``  Scan shift
==========  ==================  ==================================  ============

With ``test_mode`` at 1 the synchronized resets are held inactive, and no chain
ends on a synchronizer's first stage. The flow stitches the partition's eight
chains by location after global placement, and the top's likewise.
As built, a partition holds 6,086 scan flops (run 013), about 760 a chain. Each
top chain holds 4,363 flops with those of the four partitions and five lockup
latches (runs 014 and 016), so one load takes 4,363 shift cycles, 43.6 us at
100 MHz. Our scan shift simulation flushes all eight chains of the partition
(run 013) and of the top through the partitions' chains (run 016).


Verification
============

The bench (``tb/dmap_tb.sv``) drives ``dmap_top`` from its ports only and checks
every LLR word against the reference model (``model/dmap_model.sv``), which
implements the datapath arithmetic above. It was written from this document and
not from the RTL. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, has its own
watchdog, and takes at most 2 s of the 40 s budget.

==============  =============================================================
Run             What it checks
==============  =============================================================
traffic         4K and 8K traffic on all channels with mode changes, the
                stride-16 write-buffer case, record exponents 0 to 6 at every
                averaging shift, saturated correlations, taps and ``x'``,
                whitening sums at their rounding ties, every pass 1 word exact
latency         bin-in to LLR-out, printed as ``FIGURE latency_cycles``
replay          interleaved pass 1 and pass 3 decisions at the contract's
                turnaround, five passes for every bin, every word exact (R1, R2)
backpressure    ``llrN_ready`` low for 1 to 5 cycles and for long stretches
                while decisions arrive (R3, L1)
stale           decisions for overwritten slots, skip words, REPLAY_SKIPS (L2)
packing         replays served from the packing register (L5); after a reset,
                ``x' = -4096`` giving +31 in the MSB slot and bin 0 after bin
                8191 following no bin, each held to its word from the
                arithmetic above
config          register reads and writes, refused configuration writes (L6)
qam256          256-QAM codewords whose early bins leave the ring (B2)
reset_clk       ``rst_n`` alone at its minimum length, mid-traffic, and in each
                of the first 44 cycles of a register access; records read 0
                after the clearing sweep; the first re-demaps after ``rst_n``
reset_reg       ``reg_rst_n`` alone in each cycle of a register access
reset_both      both resets together from a random state
workload        power virus, printed as ``FIGURE chan_mbins_per_s``
==============  =============================================================

The bench can only see the order in which items enter the partition through the
ports. It therefore checks record contents exactly where that order follows
from the ports (live traffic at a constant latency, and replays in 4K symbols of
at least 2,560 bins), and accepts both outcomes where the specification leaves
the order free. The runs cover one tap only, since the bench does not override
parameters. The two- and three-tap arithmetic of the model was checked by hand
against worked values, and two own benches run the other tap counts against the
model. ``make llr-unit`` runs ``chan_llr`` alone at one, two and three taps,
about 38,000 words each. ``make chan-taps`` (``tb/chan_taps_tb.sv``) runs
``dmap_chan`` alone at one, two and three taps, about 26,000 words each, and
holds every word and tag at its ports to the model. Its traffic saturates the
pass history, changes averaging shift, tap enable and FFT mode between idle
phases, and mixes replay passes, backpressure, input gaps and one reset in
mid-traffic. ``make chan-taps-bad`` puts two faults into a copy of the RTL
(``tests/cases/chan_taps_*.sed``: the pass-history depth let past three, where
two bits wrap it to 0, and a wrong sign in one term of a three-tap minor), and
the bench at three taps must fail on each. It does not aim at the record
store's hazards, record exponents or the saturation corners at two and three
taps, and runs one seed per tap count. Counter saturation is not tested.

Mutants at the top (run 005) were caught at 27 of 30 and 15 of 20 in control
logic, above the bars. Of the eight survivors, five are now caught by checks
added since (run 006): the ring sweep (a decision for a word written only before
``rst_n`` must give a skip word), the re-demap gap counter (each re-demap's word
time against the priority rules, in the latency run), a live FIFO entry's clock
gate (long back-pressure on every channel in turn), REPLAY_SKIPS bit 13 (an odd
skip count in the stale run) and a low bit of the LLR chain (gains 1 to 7 on
cleared records). Two look unreachable: a victim-line bit in ``chan_records``
(a dirty line is always valid) and exponent 7 of the one-tap record update
(``P'`` stays below 32,768). With these
checks the top's mutants are caught at 29 of 30 and 18 of 20 (run 006).

Run 007 added checks for the record corners. The traffic run walks the residual
power up through record exponents 0 to 6 and back, at every averaging shift,
with taps on and off, in 4K mode and on an 8K pair; it drives correlations and
taps into saturation and ``x'`` past both ends of its range, and lets the
exponent fall under a correlation that must then saturate. The reset_clk run
fills 16 cache lines, resets, and checks that the same records read 0, first
those the cache held and then one from the banks. Record allocation stuck on
after reset is now caught. Mutants are then caught at 29 of 30 and 19 of 20 at
the top, and 27 of 30 and 20 of 20 at the partition. The three partition
survivors cannot change an output at one tap: the history samples' reset (the
depth resets to 0, so those samples are never read), an exponent-rise compare
that ``floor(Rm/2) >= -256`` never meets, and exponent 7 of the record update.

Coverage (run 007) is 99.4% of lines and 98.6% of branches at the top, and 99.1%
and 97.5% at the partition, with no exclusions. What stays uncovered cannot be
reached at one tap: the LLR shift clamp above 34 (``sh`` is at most 27), the
variance clamp at ``2^20 - 1`` (``vm < 512``) and the mantissa saturation at
exponent 7.

The re-pipelined partition of run 010 changes the draw. On its RTL (CI of
commit 7dded8d) mutants are caught at 26 of 30 and 19 of 20 at the top, and 26
of 30 and 20 of 20 at the partition, both exactly at the bar; coverage is
unchanged. The top's survivors are bit 2 of the whitening sum of channel 3
(below the rounding point, so only rare sums show it), the LLR shift clamp, the
history depth's reset, the exponent-7 case of the record update and a
victim-line bit. The partition's are the history samples' reset, a mantissa bit
of an exponent case, the kept-correlation saturation constant and bit 26 of an
LLR chain term.

Three checks were added for these survivors. The reset_clk run now asserts
``rst_n`` in each of the first 44 ``clk`` cycles of a register access, and
catches the lost reset of ``u_csr.busy``, which hung the next access. It also
demaps the first replays after ``rst_n`` exactly, which catches a lost history
depth reset in passes 2 and 4 (tried by hand on a copy of the RTL: 8 mismatched
words). The traffic run puts whitening sums of every channel within 4 of their
rounding point (47 to 52 ties a channel). With these checks the top's mutants
are caught at 26 of 30 and 19 of 20 in control logic, and the partition's at 26
of 30 and 20 of 20, on the same draws.

None of the remaining survivors can change an output:

* Bit 2 of channel 3's whitening sum. A SAT proof on the whitening unit shows
  that the shifted result is equal with the bit inverted, for every input and
  every bit loading, so it is not a weakness of the bench, as we first thought.
  The tie check fails on a wrong rounding constant (41 errors in the traffic
  run, tried on a copy), but not on this mutant.
* Bit 26 of the LLR chain's ``half_b``. It is set only at a shift of 27, and
  with ``E <= 6`` and ``vm <= p <= 511`` the shift is at most 24 whenever the
  I-axis terms that use ``half_b`` count (``bI >= 4``). 200,000 random inputs
  within these bounds gave no differing word.
* The history depth's reset at the top. The mutant drops it for pass 5 only,
  whose samples reset to 0 and which updates no record.
* The LLR shift clamp, the exponent-7 case, the victim-line bit, the history
  samples' reset, the exponent-case mantissa bit and the kept-correlation
  constant, for the reasons given above.

The RTL as released differs from that of run 010 only in the decision port,
which is registered ahead of its buffer since commit 1aca89c. CI of commit
1199bdf ran mutants and coverage on it. The draws and their outcomes are the
same as above: 26 of 30 and 19 of 20 at the top, 26 of 30 and 20 of 20 at the
partition, with the same nine survivors, and coverage of 99.4% of lines and
98.6% of branches at the top and 99.1% and 97.5% at the partition.

