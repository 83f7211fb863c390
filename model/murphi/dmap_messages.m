-- Replay, LLR and decision messages of one channel

const
  -- sizes
  RING_WORDS: 2;
  WORD_SLOTS: 2;
  EPOCHS: 2;
  LIVE_DEPTH: 2;
  DECISION_DEPTH: 2;
  PENDING_DEPTH: 2;
  STAGES: 3;
  SKID_DEPTH: 2;
  REDEMAP_GAP: 3;
  SLOTS: RING_WORDS * WORD_SLOTS;
  OWNERS: SLOTS * EPOCHS;

  -- configuration
  CONTRACT_DECODER: true;
  DECODE_BOUND: true;
  PACKING_BYPASS: true;
  SKIP_IN_ORDER: true;

type
  Slot: 0..SLOTS - 1;
  Word: 0..RING_WORDS - 1;
  Epoch: 0..EPOCHS - 1;
  Laps: 0..EPOCHS + 1;
  Pass: 1..5;
  Code: 0..3;
  Stream: 0..2;
  Age: 0..REDEMAP_GAP;

  -- laps is not hardware. It counts the ring writes of the slot's word since
  -- the bin arrived, so 1 means that the ring holds this very bin.
  Tag: record
    epoch: Epoch;
    slot: Slot;
    laps: Laps;
  end;

  Key: record
    epoch: Epoch;
    slot: Slot;
  end;

  Item: record
    valid: boolean;
    pass: Pass;
    skip: boolean;
    tag: Tag;
  end;

  Decision: record
    code: Code;
    tag: Tag;
  end;

  Job: record
    valid: boolean;
    code: Code;
    skip: boolean;
    tag: Tag;
  end;

  Seen: array [Epoch] of array [Slot] of array [Laps] of boolean;

  Redemap: record
    pass: Pass;
    skip: boolean;
    tag: Tag;
    age: Age;
  end;

var
  -- distributor
  live: array [0..LIVE_DEPTH - 1] of Tag;
  live_count: 0..LIVE_DEPTH;
  pack_epoch: Epoch;
  pack_word: Word;
  pack_fill: 0..WORD_SLOTS - 1;
  ring_epoch: array [Word] of Epoch;
  decisions: array [0..DECISION_DEPTH - 1] of Decision;
  decision_count: 0..DECISION_DEPTH;
  job: Job;
  pending: array [0..PENDING_DEPTH - 1] of Redemap;
  pending_count: 0..PENDING_DEPTH;

  -- partition and LLR port
  pipe: array [0..STAGES - 1] of Item;
  skid: array [0..SKID_DEPTH - 1] of Item;
  skid_count: 0..SKID_DEPTH;

  -- decoder
  decoder: array [Stream] of array [0..OWNERS - 1] of Tag;
  decoder_count: array [Stream] of 0..OWNERS;

  -- order reference, not hardware
  expected: array [Stream] of array [0..OWNERS - 1] of Key;
  expected_count: array [Stream] of 0..OWNERS;


function WordOf(slot: Slot): Word;
begin
  return slot / WORD_SLOTS;
end;

function KeyOf(tag: Tag): Key;
var
  key: Key;
begin
  key.epoch := tag.epoch;
  key.slot := tag.slot;
  return key;
end;

-- lap count
procedure Lap(var tag: Tag; word: Word);
begin
  if WordOf(tag.slot) = word & tag.laps < EPOCHS + 1 then
    tag.laps := tag.laps + 1;
  end;
end;

procedure LapAll(word: Word);
begin
  for i: 0..LIVE_DEPTH - 1 do
    if i < live_count then
      Lap(live[i], word);
    end;
  end;

  for i: 0..STAGES - 1 do
    if pipe[i].valid then
      Lap(pipe[i].tag, word);
    end;
  end;

  for i: 0..SKID_DEPTH - 1 do
    if i < skid_count then
      Lap(skid[i].tag, word);
    end;
  end;

  for s: Stream do
    for i: 0..OWNERS - 1 do
      if i < decoder_count[s] then
        Lap(decoder[s][i], word);
      end;
    end;
  end;

  for i: 0..DECISION_DEPTH - 1 do
    if i < decision_count then
      Lap(decisions[i].tag, word);
    end;
  end;

  if job.valid then
    Lap(job.tag, word);
  end;

  for i: 0..PENDING_DEPTH - 1 do
    if i < pending_count then
      Lap(pending[i].tag, word);
    end;
  end;
end;

-- A refine in the pipeline is not counted, because its re-demap already waits
-- in the pending queue.
function Owners(epoch: Epoch; slot: Slot): 0..64;
var
  count: 0..64;
begin
  count := 0;

  for i: 0..LIVE_DEPTH - 1 do
    if i < live_count & live[i].epoch = epoch & live[i].slot = slot then
      count := count + 1;
    end;
  end;

  for i: 0..STAGES - 1 do
    if pipe[i].valid & (pipe[i].pass = 1 | pipe[i].pass = 3 | pipe[i].pass = 5) then
      if pipe[i].tag.epoch = epoch & pipe[i].tag.slot = slot then
        count := count + 1;
      end;
    end;
  end;

  for i: 0..SKID_DEPTH - 1 do
    if i < skid_count & skid[i].tag.epoch = epoch & skid[i].tag.slot = slot then
      count := count + 1;
    end;
  end;

  for s: Stream do
    for i: 0..OWNERS - 1 do
      if i < decoder_count[s] & decoder[s][i].epoch = epoch & decoder[s][i].slot = slot then
        count := count + 1;
      end;
    end;
  end;

  for i: 0..DECISION_DEPTH - 1 do
    if i < decision_count & decisions[i].tag.epoch = epoch & decisions[i].tag.slot = slot then
      count := count + 1;
    end;
  end;

  if job.valid & job.tag.epoch = epoch & job.tag.slot = slot then
    count := count + 1;
  end;

  for i: 0..PENDING_DEPTH - 1 do
    if i < pending_count & pending[i].tag.epoch = epoch & pending[i].tag.slot = slot then
      count := count + 1;
    end;
  end;

  return count;
end;

-- order reference
procedure Expect(stream: Stream; tag: Tag);
begin
  assert expected_count[stream] < OWNERS "order reference overflow";
  expected[stream][expected_count[stream]] := KeyOf(tag);
  expected_count[stream] := expected_count[stream] + 1;
end;

procedure CheckOrder(stream: Stream; tag: Tag);
begin
  assert expected_count[stream] > 0 "LLR word nobody asked for";
  assert expected[stream][0] = KeyOf(tag) "LLR words of one pass out of order";

  for i: 0..OWNERS - 2 do
    expected[stream][i] := expected[stream][i + 1];
  end;
  undefine expected[stream][OWNERS - 1];
  expected_count[stream] := expected_count[stream] - 1;
end;

-- queue pops
procedure PopLive();
begin
  for i: 0..LIVE_DEPTH - 2 do
    live[i] := live[i + 1];
  end;
  undefine live[LIVE_DEPTH - 1];
  live_count := live_count - 1;
end;

procedure PopDecision();
begin
  for i: 0..DECISION_DEPTH - 2 do
    decisions[i] := decisions[i + 1];
  end;
  undefine decisions[DECISION_DEPTH - 1];
  decision_count := decision_count - 1;
end;

procedure PopPending();
begin
  for i: 0..PENDING_DEPTH - 2 do
    pending[i] := pending[i + 1];
  end;
  undefine pending[PENDING_DEPTH - 1];
  pending_count := pending_count - 1;
end;

procedure PopSkid();
begin
  for i: 0..SKID_DEPTH - 2 do
    skid[i] := skid[i + 1];
  end;
  undefine skid[SKID_DEPTH - 1];
  skid_count := skid_count - 1;
end;

procedure PopDecoder(stream: Stream);
begin
  for i: 0..OWNERS - 2 do
    decoder[stream][i] := decoder[stream][i + 1];
  end;
  undefine decoder[stream][OWNERS - 1];
  decoder_count[stream] := decoder_count[stream] - 1;
end;

procedure ClearJob();
begin
  undefine job;
  job.valid := false;
end;

function DecoderEmpty(): boolean;
begin
  return decoder_count[0] = 0 & decoder_count[1] = 0 & decoder_count[2] = 0;
end;

function PipeBusy(): boolean;
begin
  return exists i: 0..STAGES - 1 do pipe[i].valid end;
end;

function AdvanceUseful(): boolean;
begin
  return PipeBusy()
       | live_count > 0
       | pending_count > 0
       | (job.valid & !job.skip & pending_count < PENDING_DEPTH)
       | (job.valid & job.skip & !SKIP_IN_ORDER);
end;


startstate "reset"
begin
  undefine live;
  live_count := 0;
  pack_epoch := 0;
  pack_word := 0;
  pack_fill := 0;

  -- the sweep writes the last epoch, which no tag carries before the first wrap
  for w: Word do
    ring_epoch[w] := EPOCHS - 1;
  end;

  undefine decisions;
  decision_count := 0;
  ClearJob();
  undefine pending;
  pending_count := 0;

  for i: 0..STAGES - 1 do
    undefine pipe[i];
    pipe[i].valid := false;
  end;
  undefine skid;
  skid_count := 0;

  undefine decoder;
  undefine expected;
  for s: Stream do
    decoder_count[s] := 0;
    expected_count[s] := 0;
  end;
end;


function NextWordFree(): boolean;
var
  epoch: Epoch;
  word: Word;
begin
  if pack_word = RING_WORDS - 1 then
    word := 0;
    epoch := (pack_epoch + 1) % EPOCHS;
  else
    word := pack_word + 1;
    epoch := pack_epoch;
  end;

  return forall position: 0..WORD_SLOTS - 1 do
    Owners(epoch, word * WORD_SLOTS + position) = 0
  end;
end;

-- A live bin that meets a full live FIFO is dropped without a slot, which
-- changes no state here. Under the decode bound the packing register never
-- moves onto an (epoch, word) that a message in flight still names, because
-- its compare would then match that message.
rule "live bin"
  live_count < LIVE_DEPTH
  & (!DECODE_BOUND | pack_fill < WORD_SLOTS - 1 | NextWordFree())
==>
var
  tag: Tag;
begin
  tag.epoch := pack_epoch;
  tag.slot := pack_word * WORD_SLOTS + pack_fill;
  tag.laps := 0;
  live[live_count] := tag;
  live_count := live_count + 1;
  Expect(0, tag);

  -- ring write in the cycle the word completes
  if pack_fill = WORD_SLOTS - 1 then
    ring_epoch[pack_word] := pack_epoch;
    LapAll(pack_word);
    pack_fill := 0;
    if pack_word = RING_WORDS - 1 then
      pack_word := 0;
      pack_epoch := (pack_epoch + 1) % EPOCHS;
    else
      pack_word := pack_word + 1;
    end;
  else
    pack_fill := pack_fill + 1;
  end;
end;


-- The packing compare is made in the cycle of the ring read, so a word written
-- in between cannot be missed.
rule "decision read"
  decision_count > 0 & (decisions[0].code >= 2 | !job.valid)
==>
var
  decision: Decision;
  word: Word;
begin
  decision := decisions[0];
  PopDecision();
  word := WordOf(decision.tag.slot);

  switch decision.code
  case 0, 1:
    job.valid := true;
    job.code := decision.code;
    job.tag := decision.tag;
    if PACKING_BYPASS & decision.tag.epoch = pack_epoch & word = pack_word then
      assert decision.tag.laps = 0 "replay from the packing register took another bin";
      job.skip := false;
    elsif ring_epoch[word] = decision.tag.epoch then
      assert decision.tag.laps = 1 "replay from the ring took another bin";
      job.skip := false;
    else
      assert decision.tag.laps >= 2 "replay skipped while its bin is held";
      job.skip := true;
    end;
  case 2:
    -- pass 5 decision counted and dropped
  else
    error "decision with an unused pass code";
  end;
end;


-- skip job queues its re-demap behind earlier ones, due at once
rule "skip job"
  SKIP_IN_ORDER & job.valid & job.skip & pending_count < PENDING_DEPTH
==>
begin
  pending[pending_count].pass := job.code = 0 ? 3 : 5;
  pending[pending_count].skip := true;
  pending[pending_count].tag := job.tag;
  pending[pending_count].age := REDEMAP_GAP;
  pending_count := pending_count + 1;
  ClearJob();
end;


-- partition advance
rule "partition advance"
  skid_count < SKID_DEPTH & AdvanceUseful()
==>
var
  out: Item;
  issue: Item;
begin
  out := pipe[STAGES - 1];
  if out.valid then
    switch out.pass
    case 1, 3, 5:
      CheckOrder(out.pass / 2, out.tag);
      skid[skid_count] := out;
      skid_count := skid_count + 1;
    case 2, 4:
      -- refines emit no word
    else
      error "pipeline item with an unknown pass";
    end;
  end;

  for i: 0..STAGES - 2 do
    pipe[STAGES - 1 - i] := pipe[STAGES - 2 - i];
  end;

  -- re-demap gap counted in advances
  for i: 0..PENDING_DEPTH - 1 do
    if i < pending_count & pending[i].age < REDEMAP_GAP then
      pending[i].age := pending[i].age + 1;
    end;
  end;

  undefine issue;
  issue.valid := false;
  if live_count > 0 then
    issue.valid := true;
    issue.pass := 1;
    issue.skip := false;
    issue.tag := live[0];
    PopLive();
  elsif pending_count > 0 & pending[0].age = REDEMAP_GAP then
    issue.valid := true;
    issue.pass := pending[0].pass;
    issue.skip := pending[0].skip;
    issue.tag := pending[0].tag;
    PopPending();
  elsif job.valid & !job.skip & pending_count < PENDING_DEPTH then
    issue.valid := true;
    issue.pass := job.code = 0 ? 2 : 4;
    issue.skip := false;
    issue.tag := job.tag;
    pending[pending_count].pass := job.code = 0 ? 3 : 5;
    pending[pending_count].skip := false;
    pending[pending_count].tag := job.tag;
    pending[pending_count].age := 0;
    pending_count := pending_count + 1;
    ClearJob();
  elsif job.valid & job.skip & !SKIP_IN_ORDER then
    issue.valid := true;
    issue.pass := job.code = 0 ? 3 : 5;
    issue.skip := true;
    issue.tag := job.tag;
    ClearJob();
  end;
  pipe[0] := issue;
end;


-- A decoder that keeps the contract never waits on its decisions.
rule "decoder takes word"
  skid_count > 0 & (CONTRACT_DECODER | DecoderEmpty())
==>
var
  word: Item;
  stream: Stream;
begin
  word := skid[0];
  PopSkid();

  switch word.pass
  case 1, 3, 5:
    stream := word.pass / 2;
  else
    error "decoder got a word of a refine pass";
  end;

  assert decoder_count[stream] < OWNERS "decoder store overflow";
  decoder[stream][decoder_count[stream]] := word.tag;
  decoder_count[stream] := decoder_count[stream] + 1;
end;


-- decision return, each pass in order, pass 1 before pass 3
ruleset stream: Stream do
  rule "decoder returns decision"
    decoder_count[stream] > 0
    & decision_count < DECISION_DEPTH
    & (stream != 1 | decoder_count[0] = 0)
  ==>
  begin
    decisions[decision_count].code := stream;
    decisions[decision_count].tag := decoder[stream][0];
    decision_count := decision_count + 1;
    if stream < 2 then
      Expect(stream + 1, decoder[stream][0]);
    end;
    PopDecoder(stream);
  end;
end;


procedure Mark(var seen: Seen; var distinct: boolean; tag: Tag);
begin
  if seen[tag.epoch][tag.slot][tag.laps] then
    distinct := false;
  end;
  seen[tag.epoch][tag.slot][tag.laps] := true;
end;

-- one scan over every message in flight
function OwnersDistinct(): boolean;
var
  seen: Seen;
  distinct: boolean;
begin
  clear seen;
  distinct := true;

  for i: 0..LIVE_DEPTH - 1 do
    if i < live_count then
      Mark(seen, distinct, live[i]);
    end;
  end;

  for i: 0..STAGES - 1 do
    if pipe[i].valid & (pipe[i].pass = 1 | pipe[i].pass = 3 | pipe[i].pass = 5) then
      Mark(seen, distinct, pipe[i].tag);
    end;
  end;

  for i: 0..SKID_DEPTH - 1 do
    if i < skid_count then
      Mark(seen, distinct, skid[i].tag);
    end;
  end;

  for s: Stream do
    for i: 0..OWNERS - 1 do
      if i < decoder_count[s] then
        Mark(seen, distinct, decoder[s][i]);
      end;
    end;
  end;

  for i: 0..DECISION_DEPTH - 1 do
    if i < decision_count then
      Mark(seen, distinct, decisions[i].tag);
    end;
  end;

  if job.valid then
    Mark(seen, distinct, job.tag);
  end;

  for i: 0..PENDING_DEPTH - 1 do
    if i < pending_count then
      Mark(seen, distinct, pending[i].tag);
    end;
  end;

  return distinct;
end;

invariant "one owner per bin"
  OwnersDistinct();
