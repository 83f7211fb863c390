=======================
Ecrins-DMAP plan review
=======================

The plan was reviewed before any design work by engineers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Every finding below was checked against
the plan and the kit, and the plan in ``doc/specification.rst`` carries the fix.

Bench runs are named by the testbench's ``+test`` value, and flow runs by their
number in ``runs/``.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At 4096-QAM a codeword is 1,350 bins. If decisions had to come back in
       the order of all LLR words, no pass 3 decision of one codeword could
       return before the first decision of the next, which needs that whole
       codeword, at 2,700 slots plus decode time. The ring holds 2,560.
     - serious
     - Decisions keep order only within pass 1 and within pass 3, and the two
       streams may interleave. The turnaround that five passes need is stated
       for each bit loading.
     - replay
   * - R2
     - With one history per kind of pass, the refine of one codeword (pass 4)
       interleaves with the refine of the next (pass 2) bin by bin. The history
       restarts on every bin, the correlations never update and re-demaps
       whiten nothing.
     - serious
     - One history per pass, five in all, selected by the 3-bit pass number
       that travels with the item.
     - replay, with non-zero taps and LLRs compared with the model
   * - R3
     - A refine at S0, a three-cycle stall and a re-demap four cycles later
       reads the record at R one cycle before the refine writes it at W.
     - moderate
     - The re-demap gap is counted in partition advances, at least W-R+1 = 3.
     - backpressure, with LLR back-pressure bursts of one to five cycles
       during replay
   * - L1
     - With ``llrN_ready`` low the skid buffer fills, refines stop, the
       decision FIFO fills and ``decN_ready`` falls. A decoder that waits for
       ``decN_ready`` before raising ``llrN_ready`` deadlocks the channel.
     - serious
     - The decoder contract says ``llrN_ready`` never waits on ``decN_ready``.
       The message model checks deadlock under the contract and shows the
       counterexample without it.
     - message model (``doc/model_checking.rst``), backpressure with long LLR
       back-pressure while decisions arrive
   * - L2
     - A one-bit epoch passes a decision that is 5,120 to 7,679 ring writes
       late, or one from before ``rst_n``, and refines a new bin with an old
       decision.
     - serious
     - An 8-bit epoch in the tag, stored in each ring word's spare bits and
       compared on every replay read. The decoder is reset with ``rst_n``.
     - stale, which returns decisions for overwritten slots and checks the
       counter and the LLRs
   * - L3
     - ASAP7 scan flops have no reset pin, so asynchronously reset flops cannot
       be scanned, and shifting through a reset synchronizer would pulse resets
       in mid-shift.
     - serious
     - Resets act synchronously from a scannable synchronizer per domain,
       held inactive while ``test_mode`` is 1.
     - scan shift simulation through every chain, with the synchronizers on a
       chain: the partition's eight chains (run 013) and the top's eight
       through the partitions' chains (run 016)
   * - L4
     - The 256-cycle clearing sweep at 0.174 live bins a cycle overflows the
       16-bin live FIFO, and a top released ahead of its partitions would pass
       bins into logic still in reset.
     - moderate
     - The sweep is part of the reset sequence, and a channel's ports accept
       nothing until it reports ready.
     - reset_clk, reset_both, each with an access in the first cycle after
       ready
   * - L5
     - A run of qam 0 bins leaves a partly filled ring word in the packing
       register for microseconds, long enough for its decisions to come back.
     - moderate
     - Replays of a word still in the packing register are served from it.
     - packing, with the last data bins of a symbol followed by a long run of
       qam 0 bins and early decisions
   * - L6
     - After a switch from 4K to 8K in traffic, a replay of a 4K bin updates
       the record of bin/2.
     - moderate
     - Indexing and demapping settings are written only while the channel is
       disabled and idle. Other writes are refused and flagged.
     - config, which writes the mode while the channel is enabled
   * - B1
     - With 0.7% in the partition and 1.7% at the top, a clock cell could see
       2.4% at virus power against its 1.6%.
     - serious
     - Rails split 0.6% partition and 1.8% top (2.4% at virus power, 3% at
       1.25 times). Clock cells get 0.4% plus 1.2%, checked by our own script
       over both levels' maps.
     - Runs 017 (partition grid) and 018 (top grid) are built for it, and run
       020 signed the partition's grid off at 0.553%. Run 024 covers the top
       and the clock cells: the top's stand-in reads 0.219% at the partition
       pins and 0.573% at its worst cell, and ``make ir-clock-cells`` passes at
       0.96% at 1.25 times against 2% (``runs/024-ir-stand-in.rst``). Run
       027 covers the top's own ir check, open on a 'tool:' row until then:
       with the M7 grid on the partitions' pin centres (048efa8) it passes at
       1.55% VDD and 1.60% VSS (``runs/027-top-m7-grid.rst``)
   * - B2
     - A 256-QAM codeword is 2,025 bins. Its refines and re-demaps take 4,050
       partition slots, during which 854 more live bins arrive, 2,879 against
       the ring's 2,560 with no decode time at all.
     - serious
     - The ring size is fixed, so the specification states the loadings and
       turnaround for which five passes hold. Replays of bins that have left
       the ring are skipped and counted, and the integration notes say so.
     - qam256, which checks the skip counter and the words that are sent
   * - B3
     - Scan flops are 0.3645 um², so 5,000 flops take 1,820 um², and each SRAM
       input may need five hold buffers (2,760 in a partition, about 5,300 at
       the top). The cell and area estimates were low.
     - moderate
     - Area re-derived from flops and other cells, macro clocks tapped to cut
       hold buffers, and the outline set from the first synthesis.
     - first synthesis of dmap_chan and dmap_top, first placement of dmap_chan
   * - B4
     - The degree-three determinant needs two multiplier levels in series and
       does not fit in 18 stages.
     - moderate
     - 20 stages at three taps (latency 23), with R, W and the re-demap gap
       given for each tap count.
     - placed timing of dmap_chan at the tap count chosen
   * - B5
     - Straps were thinned over the macros, where a record macro draws 4 mW
       over 1,404 um² (2.85 W/mm²) through its M4 pins.
     - moderate
     - Strap pitch follows current density, at least as dense over and beside
       the macros, with M5 straps across every macro's supply pins at both
       levels.
     - partition IR map at the virus load, before the grid fix (run 013, worst
       beside the middle macros, 1.41% against 0.6%) and after it
       (``doc/ir.rst``)


Second review
=============

A second review worked the fixed plan through again. Its five cases and their
fixes are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - When a replay finds its slot overwritten, no re-demap word is sent. The
       decoder waits for a pass 3 or pass 5 word that will not come and cannot
       tell a lost word from a late one.
     - serious
     - A skipped re-demap sends the skip word (every slot -32) with its tag,
       and the decoder contract says what it means.
     - stale, qam256
   * - 2
     - The 640 figure assumed a codeword's first replay round has the spare
       partition slots to itself. It overlaps the second round of the
       codeword before, so a decoder that spends most of 640 on one decode, or
       serves pass 3 decisions ahead of pass 1, still loses second-round bins.
     - serious
     - The contract bounds each decode at half of the budget for both, counted
       with the block's own latency, and returns pass 1 decisions before pass 3
       decisions when both wait.
     - replay
   * - 3
     - Two adjacent items that miss in one bank, both with dirty victims from
       it, need two write-buffer entries, because the first item's read keeps
       the buffer from draining. The second victim is lost.
     - serious
     - The pipeline stalls while the item at S1 misses and its bank's buffer
       is full. The buffer drains during the stall.
     - traffic, record pipeline model (``doc/model_checking.rst``)
   * - 4
     - A reset of one clock domain alone leaves the other half of the register
       handshake mid-access. The ``clk`` side can act on a stale request, or
       the ``reg_clk`` side can wait for an acknowledge that will not come.
     - serious
     - The ``clk`` side acts only while armed, which needs ``req_level`` seen
       low after its reset. The ``reg_clk`` side ends a request when the
       ``clk`` side is not up. Either reset returns both halves to idle, and
       each reset has a minimum length.
     - reset_clk, reset_reg, reset_both
   * - 5
     - Hanging the macro clocks late on the register tree makes the data at the
       macro inputs change earlier relative to the macro's clock edge, so the
       50 ps input hold gets worse, not better.
     - moderate
     - Tap the macro clock pins about 50 ps earlier than the launching
       registers, taken from the setup budget of the SRAM input paths.
     - the partition's clock stage (``flow/scripts/cts_chan.tcl``,
       ``CHAN_MACRO_TAP_LEAD``), built from run 010 on. Run 013 signed the
       partition off with it, hold +0.3 ps or better at every corner. The
       rings are tapped the same way in the top's clock stage
       (``TOP_RING_TAP_LEAD``) from run 013 on


Changes after the plan
======================

Three changes to the architecture were made after the first synthesis. Each was
worked through the same way as the findings above, against the plan's own
cases.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - Change
     - Case worked through
     - Outcome
     - Test or run
   * - One tap
     - The first synthesis at two taps gave 80,093 cells for a partition
       planned at 26,000. One tap removes the degree-two determinant and one
       lag of statistics and whitening, and its record keeps 10-bit
       correlations instead of 5-bit ones. Ring, passes, R, W and latency are
       unchanged, so the replay and turnaround figures stand.
     - Taken. The partition still comes out near twice the plan (see the
       specification's floorplan section), so the outline follows the count.
     - run 001, run 004
   * - One shared write-buffer entry instead of one per bank
     - Two misses in a row with dirty victims of the same bank: the second
       stalls one cycle while the first drains, as with four buffers. Misses
       in different banks: the pending write drains in the next cycle, since
       the item then at S1 reads another bank. At most one victim is pending
       at any time, so the other three entries could never fill.
     - Taken. The record pipeline model still has one buffer per bank, so it
       checks the stall rule, not this storage.
     - traffic (stride-16 case), record pipeline model
   * - Forward register at W
     - Placed timing of run 004 had the record update at W 363 ps over: the
       line's read mux, the update and the line's write mux in one cycle.
       The record is now read at S4 and the update at S5 starts from a
       forward register when the item ahead updated the same record. Two
       updates of one record in adjacent advances (an 8K pair), a stall
       between them, a skip or pass 3 or 5 item between them, and an eviction
       of the updated line were worked through: the line still receives every
       update at W, R and the re-demap gap are unchanged, and no stall is
       added.
     - Taken. The record pipeline model has the forward register, passes
       with it and loses an update without it (``records_forward``). The
       update loop was 220 ps over after the change (run 009), so the
       arithmetic of the update itself is now the limit.
     - traffic (8K pairs), record pipeline model, run 009
