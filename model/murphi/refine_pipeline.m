-- Refinement pipeline on one coefficient bank

const
  SLOTS: 2;
  WORDS: 4;
  QUEUE_DEPTH: 2;
  WRITE_BOUND: 6;
  COUNTS: 4;

type
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  QueueIndex: 0..QUEUE_DEPTH;
  Age: 0..WRITE_BOUND+1;

  -- A word holds the tile's generation bit and the number of packets
  -- added into it, modulo COUNTS. Every packet adds one, so the count
  -- stands for the sum of the packets' values.
  Value: record
    generation: 0..1;
    count: 0..COUNTS-1;
  end;

  -- Entries leave in order. A first packet's entry is ready at once and
  -- has no age; a read's entry is ready two cycles after the read.
  Entry: record
    slot: Slot;
    word: Word;
    value: Value;
    first: boolean;
    age: Age;
  end;

  SlotState: enum {empty, filling, queued};

var
  bank: array [Slot] of array [Word] of Value;

  -- refinement slots, with the value every word must reach
  slot_state: array [Slot] of SlotState;
  slot_generation: array [Slot] of 0..1;
  expected: array [Slot] of Value;
  final_issued: array [Slot] of boolean;

  -- packet in the refinement unit
  packet_active: boolean;
  packet_slot: Slot;
  packet_first: boolean;
  packet_final: boolean;
  issued: WordCount;
  delivered: WordCount;

  -- words between read and write
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queue_count: QueueIndex;

  -- transform row pass
  row_active: boolean;
  row_slot: Slot;
  row_word: WordCount;
  row_turn: boolean;

function word_in_flight(s: Slot; w: Word): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].slot = s & queue[i].word = w then
      return true;
    end;
  end;
  return false;
end;

function slot_in_flight(s: Slot): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function head_ready(): boolean;
begin
  return queue_count > 0 & (queue[0].first | queue[0].age >= 2);
end;

procedure push_entry(s: Slot; w: Word; v: Value; first: boolean);
begin
  assert queue_count < QUEUE_DEPTH "write queue overflow";
  queue[queue_count].slot := s;
  queue[queue_count].word := w;
  queue[queue_count].value := v;
  queue[queue_count].first := first;
  if first then
    undefine queue[queue_count].age;
  else
    queue[queue_count].age := 0;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_entry();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- Check a word that the row pass reads
procedure row_read(s: Slot; w: Word);
begin
  assert !word_in_flight(s, w) "row pass read a word whose write is in flight";
  assert bank[s][w] = expected[s] "row pass read a word that lacks a refinement or holds an earlier tile";
end;

startstate "power-up"
begin
  -- power-up contents are unknown
  undefine bank;
  for s: Slot do
    slot_state[s] := empty;
    slot_generation[s] := 0;
    undefine expected[s];
    final_issued[s] := false;
  end;

  packet_active := false;
  undefine packet_slot;
  undefine packet_first;
  undefine packet_final;
  issued := 0;
  delivered := 0;

  undefine queue;
  queue_count := 0;

  row_active := false;
  undefine row_slot;
  row_word := 0;
  row_turn := false;
end;

-- One core clock cycle. The rule's parameters are what the surroundings
-- do in that cycle: whether a payload chunk arrives, which header the
-- parser offers, and whether the transform takes a finished slot.
ruleset payload: boolean; offer: boolean; offer_slot: Slot; offer_first: boolean;
        offer_final: boolean; start: boolean; start_slot: Slot do
  rule "cycle"
    -- drop choices that are duplicates or that the parser never offers
    (offer | !offer_first & !offer_final & offer_slot = 0)
    & (start | start_slot = 0)
    & (!payload | packet_active & delivered < WORDS)
    & (!offer | offer_first & slot_state[offer_slot] != queued
              | !offer_first & slot_state[offer_slot] = filling)
    & (!start | !row_active & final_issued[start_slot]
                & !slot_in_flight(start_slot))
  ==>
  var bank_busy: boolean;
      v: Value;
      issued_word: boolean;
  begin
    bank_busy := false;
    issued_word := false;

    -- row pass takes the bank every other cycle
    if row_active & row_turn then
      row_read(row_slot, row_word);
      row_word := row_word + 1;
      bank_busy := true;
    end;

    -- write the oldest finished word
    if !bank_busy & head_ready() then
      bank[queue[0].slot][queue[0].word] := queue[0].value;
      pop_entry();
      bank_busy := true;
    end;

    -- read the next word of a further packet
    if packet_active & !packet_first & issued < WORDS & delivered > issued
       & queue_count < QUEUE_DEPTH & !bank_busy then
      assert !word_in_flight(packet_slot, issued) "word read again while its write is in flight";
      v := bank[packet_slot][issued];
      v.count := (v.count + 1) % COUNTS;
      push_entry(packet_slot, issued, v, false);
      bank_busy := true;
      issued_word := true;
    end;

    -- a first packet's word needs no read
    if packet_active & packet_first & issued < WORDS & delivered > issued
       & queue_count < QUEUE_DEPTH then
      v.generation := slot_generation[packet_slot];
      v.count := 1;
      push_entry(packet_slot, issued, v, true);
      issued_word := true;
    end;

    if issued_word then
      issued := issued + 1;
    end;

    -- age the words in flight
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count & !queue[i].first then
        queue[i].age := queue[i].age + 1;
        assert queue[i].age <= WRITE_BOUND "word not written within six cycles of its read";
      end;
    end;

    if payload then
      delivered := delivered + 1;
    end;

    -- finish the packet once every word has left the unit
    if packet_active & issued = WORDS then
      if packet_final then
        final_issued[packet_slot] := true;
      end;
      packet_active := false;
      undefine packet_slot;
      undefine packet_first;
      undefine packet_final;
      issued := 0;
      delivered := 0;
    end;

    -- row pass turn and the slot's release after its last word
    if row_active then
      row_turn := !row_turn;
      if row_word = WORDS then
        slot_state[row_slot] := empty;
        row_active := false;
        undefine row_slot;
        row_word := 0;
        row_turn := false;
      end;
    end;

    -- transform takes a slot whose final writes have landed
    if start then
      final_issued[start_slot] := false;
      row_active := true;
      row_slot := start_slot;
      row_word := 0;
      row_turn := true;
    end;

    -- parser hands over the next header, back to back with the last word
    if offer & !packet_active then
      if offer_first then
        slot_generation[offer_slot] := 1 - slot_generation[offer_slot];
        expected[offer_slot].generation := slot_generation[offer_slot];
        expected[offer_slot].count := 1;
      else
        expected[offer_slot].count := (expected[offer_slot].count + 1) % COUNTS;
      end;
      if offer_final then
        slot_state[offer_slot] := queued;
      else
        slot_state[offer_slot] := filling;
      end;
      packet_active := true;
      packet_slot := offer_slot;
      packet_first := offer_first;
      packet_final := offer_final;
      issued := 0;
      delivered := 0;
    end;
  end;
end;

-- Properties

invariant "row pass only on a queued slot"
  row_active -> slot_state[row_slot] = queued;

liveness "every queued slot is read and freed"
  forall s: Slot do slot_state[s] != queued end;

cover "row pass and a write want the bank in one cycle"
  row_active & row_turn & head_ready();

cover "back-to-back packets on one slot with writes in flight"
  packet_active & !packet_first & slot_in_flight(packet_slot);

cover "first packet on a reused slot"
  packet_active & packet_first & !isundefined(bank[packet_slot][0].count);

cover "first packet restarts a slot with writes in flight"
  packet_active & packet_first & slot_in_flight(packet_slot);

cover "word written four cycles after its read"
  exists i: 0..QUEUE_DEPTH-1 do
    i < queue_count & !queue[i].first & queue[i].age >= 4
  end;
