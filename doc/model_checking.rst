=============================
Ecrins-DMAP model checking
=============================

Two Murphi models check the replay protocol and the record pipeline of one
channel at the smallest size at which requests collide. The message model
follows live bins, LLR words, decisions, refines and re-demaps through the
distributor, the ring, the partition and a decoder. The record model follows
``chan_records`` cycle by cycle from S1 to S5. Both are in ``model/murphi/``
and are checked with Rumur.

``make model`` (the target is in ``model/murphi/models.mk``) or
``model/murphi/run.sh`` builds and checks every configuration below. A passing
configuration must end with no error. A broken configuration must stop on its
expected error with exactly the counterexample kept beside the model
(``model/murphi/NAME.trace``). The script fails otherwise, and also when a check
runs past five minutes. Given configuration names, it checks only those, and
with ``KEEP_TRACES=1`` it replaces the kept traces. The verifiers are compiled
with ``cc -O2 -mcx16 -pthread``. Passing configurations run on two threads and
broken ones on one, so that their traces do not change between runs.


Message model
=============

``dmap_messages.m`` holds one channel:

* a ring of two words of two slots, each word with its stored epoch, and an
  epoch counter of two values that wraps,
* the packing register, written to the ring in the cycle its last bin arrives,
  and compared with a replay's (epoch, word) in the cycle the replay reads the
  ring,
* a live FIFO of 2, a decision FIFO of 2, the job register and a queue of 2
  re-demaps waiting for their gap of three advances,
* the partition as three stages with a common advance, and a 2-entry LLR
  buffer whose full state stops the advance,
* a decoder that keeps the contract: it takes every LLR word it is offered,
  returns each pass's decisions in the order of its words, and returns pass 1
  decisions before pass 3 decisions when both wait.

Every item carries its tag. A count that is not hardware travels with the tag:
how many times the ring has written the slot's word since the bin arrived. A
count of 0 means the bin is still in the packing register and 1 means the ring
holds this very bin. The model checks:

=========  ==================================================================
Check      Rule
=========  ==================================================================
Ownership  No two messages in flight belong to one bin (a refine in the
           pipeline is not counted, since its re-demap already waits).
Data       A replay served from the packing register or the ring gets its own
           bin. A replay is skipped only after its bin has left the ring.
Order      The LLR words of each pass leave in the order of their causes: pass
           1 in the order of acceptance, passes 3 and 5 in the order the
           decisions that caused them were taken.
Deadlock   Rumur's stuttering check: some step must change the state.
Messages   A decision with pass code 3, a refine word at the decoder or an
           unknown pass in the pipeline is an error.
=========  ==================================================================

A decision that comes back too late aliases with any epoch width, so the model
needs a decode bound. The environment never moves the packing register onto an
(epoch, word) that a message in flight still names. Note that the bound is set
by the packing register's compare, not by the ring write. A message must retire
before the packing register comes back to its (epoch, word), which in the design
is 65,535 ring words after its own word left, or 655,350 live bins (3.3 ms at
196 M bins/s), and not a full 256 laps. The decoder contract's bound on each
decode keeps every message far inside that, provided live bins come at the
specified rate. With live bins first in the schedule, a stream of live
bins in every cycle would hold back the replays indefinitely. The model does not
check that, since it checks no liveness beyond deadlock.

The model leaves out resets, the register port, channel enable, bins with
``qam`` 0, drop counters and the contents of bins and LLRs. A live bin that
meets a full live FIFO is dropped without a slot, which changes no state here,
so it is not a step. The LLR buffer stands for both the partition's output skid
buffer and the port's. The decoder holds up to eight words a pass, every bin that the
decode bound lets be in flight.


Record model
============

``dmap_records.m`` holds stages S1 to S5, three cache lines with their tags and
dirty bits, two banks of two words, a one-entry write buffer per bank and the
two stalls: LLR buffer full (chosen freely every cycle) and an S1 miss whose
bank's write buffer is full. Each cycle does, from the state at its start:

1. each write buffer whose bank has no read drains,
2. on an advance, S3 fills its line on a miss and reads the record (R),
3. on an advance, S4 reads its record from the line into a read register and
   notes whether the item at S5 updates the same record; S5 adds its update to
   the forward register when so noted and to the read register otherwise,
   writes the result to the line and to the forward register, and marks the
   line dirty (W),
4. on an advance, S1 looks up its record, allocates any unlocked line on a
   miss, moves a dirty victim to its bank's write buffer and reads the bank.

A record's content is a counter of its updates, modulo 2, which shows any single
lost or stale update. Contents are kept for one watched record only. The
pipeline never looks at contents and the four records are symmetric under bank
swap and word swap, so one watched record stands for all of them. The lines are
a symmetric type too. Items are updates (passes 1, 2 and 4) or reads (passes 3
and 5, and skip items). The model checks:

=========  ==================================================================
Check      Rule
=========  ==================================================================
Data       The record read at R holds exactly the updates of items that
           entered at least W-R+1 = 3 advances earlier.
Order      The record that W updates holds every earlier update, so updates
           are applied in the order of their items. The forward register is
           undefined whenever no item may take it.
Ownership  No record sits in two lines, and a miss always finds a line that
           no item in S2 to S5 uses.
Lost       A dirty victim never meets a full write buffer that does not
           drain in that cycle.
Deadlock   Rumur's stuttering check.
=========  ==================================================================

A lost or stale update is always caught, since from any state the environment
can send a read of the watched record, which sees the missing update at R.

The design has eight lines and at most four items (S2 to S5) lock lines when S1
misses, so a free line always exists. The model has three lines, and its inputs
keep at most three records among any five items in a row, so that a miss still
always finds an unlocked line. An invariant checks this. The model leaves out
the four lanes of a line (every hazard is at line level and shows with two
items on one record), round robin (any unlocked line may be chosen), the
clearing sweep (the model starts swept), S0 and the stages after S5, and the
histories and solve.


Decisions
=========

These choices were made while writing the models. Each is needed for the checks
to pass, and the RTL must keep it.

* The ring write of a full packing register happens in the cycle its last bin
  arrives, and the packing compare is made in the cycle the replay reads the
  ring. A compare made earlier than the read can miss a word that was written
  in between.
* A re-demap reuses its refine's job data and does not read the ring again, so
  a ring write between them cannot give the two passes different bins.
* The re-demap queue holds at least two entries. With one, refines and
  re-demaps can take at most half of the advances, against about 70% needed
  for replays at the virus load. This is a throughput figure and the model does
  not check it.
* The read data of a miss travel with their item from S2 to S3, and the fill
  uses the item's own copy. A single shared capture register, loaded in the
  cycle after each read whether or not the pipeline advances, is overwritten by
  the next miss's data while the first item waits in S3 during a stall
  (configuration ``records_capture``).
* S3 fills and S5 writes only on an advance. A write at S5 in a stall cycle would
  apply the update again on each cycle of the stall.
* A write buffer that drains in a cycle takes a new victim in that cycle. A
  dirty victim of the other bank goes to a buffer whose bank has no read, so
  that buffer drains in the same cycle. Without this, the stall would also have
  to cover a dirty victim whose bank's buffer is full.


Results
=======

Every passing configuration ended with no error, and every broken one stopped
on its expected error with its kept counterexample. Times are for two threads
(passing) and one thread (broken) on the build machine.

=====================  ============================  =========  ========  ==========
Configuration          Switch                        States     Time (s)  Result
=====================  ============================  =========  ========  ==========
messages               none                          4,559,444  77        no error
messages_backpressure  ``CONTRACT_DECODER`` false    47,199     1         deadlock
messages_stale         ``DECODE_BOUND`` false        1,139      0         wrong bin
messages_packing       ``PACKING_BYPASS`` false      66         1         skip
messages_order         ``SKIP_IN_ORDER`` false       11,410     0         order
records                none                          3,412,647  216       no error
records_traffic        ``WRITE_BUFFER_STALL`` false  1,403,847  55        lost
records_capture        ``CAPTURE_WITH_ITEM`` false   8,959      0         wrong fill
records_distance       ``VISIBLE_DISTANCE`` 2        75,339     1         R check
records_forward        ``W_FORWARD`` false           416,286    11        order
=====================  ============================  =========  ========  ==========

Each counterexample is covered by a bench run:

=====================  ============  ==============================================
Counterexample         Bench run     What the run does
=====================  ============  ==============================================
messages_backpressure  backpressure  Long holds of ``llrN_ready`` while decisions
                                     keep arriving, with a decoder that keeps the
                                     contract.
messages_stale         stale         Decisions returned for overwritten slots.
messages_order         stale         Skip words between normal re-demaps. Each
                                     pass's other words are checked in order,
                                     and a skip word may pass re-demaps that
                                     wait for their gap.
messages_packing       packing       Early decisions for bins still in the
                                     packing register.
records_traffic        traffic       Stride 16 in one bank, so that adjacent
                                     misses evict dirty lines of one bank.
records_capture        backpressure  One-cycle LLR holds right after two
                                     record misses in a row.
records_distance       replay        Re-demaps at the minimum gap, checked
                                     against the reference model.
records_forward        traffic       8K pairs, whose second bin updates the
                                     shared record in the advance after the first.
=====================  ============  ==============================================

A forced-off forward flag was seen to fail in a unit bench of the partition,
which is not kept in the repository; it has not been run against this bench.

The counterexamples, in short:

* ``messages_backpressure`` (34 steps). The decoder holds a pass 1 decision and
  will not take an LLR word until that decision is taken. The decision FIFO is
  full, its head waits in the job register for an advance to issue its refine,
  and the advance waits for the full LLR buffer, which only the decoder can
  empty. Live bins fill the live FIFO and are then dropped. This is the
  deadlock that the decoder contract rules out.
* ``messages_stale`` (17 steps). Bin 0 of epoch 0 is decoded while the ring goes
  round twice. Its pass 1 decision meets the packing register back at (epoch 0,
  word 0) and is served another bin's data.
* ``messages_packing`` (8 steps). Without the packing register compare, the
  first decision for a bin still in the packing register finds the sweep's
  epoch in the ring and is skipped.
* ``messages_order`` (26 steps). A stale decision's skip word overtakes the
  re-demap of an earlier decision that is still waiting for its gap.
* ``records_traffic`` (8 cycles). Record 0 is updated and evicted into bank 0's
  buffer by a miss in bank 1. In the next cycle record 0 misses again, reading
  bank 0, so the buffer cannot drain, and the victim is record 2, dirty and
  also in bank 0. Without the stall, one of the two updates is lost.
* ``records_capture`` (5 cycles). Two misses in a row, then one cycle of LLR
  buffer full. The first item fills its line with the second item's data.
* ``records_distance`` (6 cycles). An update of record 0 and a read of it two
  advances later. The read does not see the update, so an item sees the updates
  of items at least three advances ahead, not two.
* ``records_forward`` (8 cycles). Two updates of one record in adjacent
  advances. Without the forward register, the second reads the record at S4,
  before the first writes it at W, and the first update is lost.


Findings
========

* Visibility is W-R+1 = 3 advances, which matches the re-demap gap. Any text
  that says an item sees the updates of items at least W-R = 2 advances ahead
  is off by one.
* Two orders of a skip job were possible. The RTL lets it take a refine's
  place, so that its skip word can leave ahead of re-demaps that wait for their
  gap, and the pass 3 and pass 5 words of one codeword then leave out of bin
  order. The specification states this order for the distributor. The passing
  message model checks the other one, in which a skip job waits in the
  re-demap queue behind the re-demaps already waiting, due at once. Its Order
  check fails on the order that was built (configuration ``messages_order``),
  so that order is checked by the bench's stale run and not by the model.
* The capture rule for S2 needs the sentence that the captured data move with
  their item, as above.
* The decode bound in the integration notes is set by the packing register's
  compare, a little under 256 ring laps.
