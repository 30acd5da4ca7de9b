-- Tile ordering

const
  SLOTS: 2;
  COMMITS: 2;
  FIFO_DEPTH: 2;
  MAX_PACKETS: 2;
  TAGS: 4;
  EXPECT_DEPTH: 4;
  RESETS: 1;

type
  Slot: 0..SLOTS-1;
  Commit: 0..COMMITS-1;
  Pointer: 0..2*COMMITS-1;
  Tag: 0..TAGS-1;
  PacketCount: 0..MAX_PACKETS;
  ExpectIndex: 0..EXPECT_DEPTH;
  FifoIndex: 0..FIFO_DEPTH;

  -- Source SLOTS marks a lossless tile. The tag is the arrival number
  -- modulo TAGS, counted by the host, so a tile from an earlier lap of the
  -- commit ring never matches the tile that is due.
  Source: 0..SLOTS;

  Content: record
    source: Source;
    packets: PacketCount;
    tag: Tag;
  end;

  Kind: enum {lossless, refinement};

  -- The tag travels only with a tile's last packet
  Packet: record
    kind: Kind;
    slot: Slot;
    first: boolean;
    final: boolean;
    tag: Tag;
  end;

  SlotState: enum {empty, filling, queued};

var
  -- host and receiver
  host_open: array [Slot] of boolean;
  host_packets: array [Slot] of PacketCount;
  next_tag: Tag;
  expected: array [0..EXPECT_DEPTH-1] of Content;
  expected_count: ExpectIndex;

  -- payload FIFO, in packets
  fifo: array [0..FIFO_DEPTH-1] of Packet;
  fifo_count: FifoIndex;
  rx_afull: boolean;

  -- parser and refinement slots
  slot_state: array [Slot] of SlotState;
  slot_data: array [Slot] of Content;

  -- refinement unit
  refine_busy: boolean;
  refine_packet: Packet;
  refine_commit: Commit;
  job_valid: boolean;
  job_slot: Slot;
  job_commit: Commit;

  -- transform column pass
  transform_busy: boolean;
  transform_commit: Commit;
  transform_data: Content;

  -- lossless decoder
  decoder_busy: boolean;
  decoder_data: Content;
  decoder_commit: Commit;

  -- commit ring, core side
  commit_data: array [Commit] of Content;
  commit_ready: array [Commit] of boolean;
  allocate_pointer: Pointer;
  publish_pointer: Pointer;
  core_release_pointer: Pointer;

  -- pixel port, link side
  link_publish_pointer: Pointer;
  release_pointer: Pointer;
  sending: boolean;
  sending_data: Content;

  -- resets
  core_pin_low: boolean;
  link_pin_low: boolean;
  core_in_reset: boolean;
  link_in_reset: boolean;
  resets_left: 0..RESETS;

function next_pointer(p: Pointer): Pointer;
begin
  return (p + 1) % (2 * COMMITS);
end;

function commit_slot(p: Pointer): Commit;
begin
  return p % COMMITS;
end;

function commit_free(): boolean;
begin
  return (allocate_pointer + 2 * COMMITS - core_release_pointer) % (2 * COMMITS) < COMMITS;
end;

function commit_taken(c: Commit): boolean;
var p: Pointer;
begin
  p := core_release_pointer;
  while p != allocate_pointer do
    if commit_slot(p) = c then
      return true;
    end;
    p := next_pointer(p);
  end;
  return false;
end;

procedure push_fifo(kind: Kind; slot: Slot; first: boolean; final: boolean);
begin
  assert fifo_count < FIFO_DEPTH "push into a full payload FIFO";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].slot := slot;
  fifo[fifo_count].first := first;
  fifo[fifo_count].final := final;
  undefine fifo[fifo_count].tag;
  fifo_count := fifo_count + 1;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

-- Give the tile whose last packet was just sent its arrival tag
procedure expect_tile(source: Source; packets: PacketCount);
begin
  assert expected_count < EXPECT_DEPTH "more tiles in flight than the model allows for";
  fifo[fifo_count - 1].tag := next_tag;
  expected[expected_count].source := source;
  expected[expected_count].packets := packets;
  expected[expected_count].tag := next_tag;
  expected_count := expected_count + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

procedure take_commit_slot(var c: Commit);
begin
  assert commit_free() "commit slot taken while none is free";
  c := commit_slot(allocate_pointer);
  assert !commit_ready[c] "commit slot taken while still marked ready";
  allocate_pointer := next_pointer(allocate_pointer);
end;

procedure write_commit_slot(c: Commit; data: Content);
begin
  assert commit_taken(c) "tile written to a commit slot that was not taken";
  assert !commit_ready[c] "tile written twice to one commit slot";
  commit_data[c] := data;
  commit_ready[c] := true;

  -- publish ready tiles from the oldest on
  while publish_pointer != allocate_pointer & commit_ready[commit_slot(publish_pointer)] do
    commit_ready[commit_slot(publish_pointer)] := false;
    publish_pointer := next_pointer(publish_pointer);
  end;
end;

-- Either pin puts both domains into reset at once
procedure reset_datapath();
begin
  for s: Slot do
    host_open[s] := false;
    undefine host_packets[s];
    slot_state[s] := empty;
    undefine slot_data[s];
  end;
  undefine expected;
  expected_count := 0;

  undefine fifo;
  fifo_count := 0;
  rx_afull := true;

  refine_busy := false;
  undefine refine_packet;
  undefine refine_commit;
  job_valid := false;
  undefine job_slot;
  undefine job_commit;

  transform_busy := false;
  undefine transform_commit;
  undefine transform_data;

  decoder_busy := false;
  undefine decoder_data;
  undefine decoder_commit;

  for c: Commit do
    undefine commit_data[c];
    commit_ready[c] := false;
  end;
  allocate_pointer := 0;
  publish_pointer := 0;
  core_release_pointer := 0;

  link_publish_pointer := 0;
  release_pointer := 0;
  sending := false;
  undefine sending_data;

  core_in_reset := true;
  link_in_reset := true;
end;

startstate "power-up"
begin
  next_tag := 0;
  core_pin_low := false;
  link_pin_low := false;
  resets_left := RESETS;
  reset_datapath();
end;

-- Host

rule "host sends a lossless tile"
  !rx_afull & fifo_count < FIFO_DEPTH
==>
begin
  push_fifo(lossless, 0, false, false);
  expect_tile(SLOTS, 0);
end;

ruleset s: Slot; final: boolean do
  -- A first packet on an open slot restarts the tile
  rule "host sends a first packet"
    !rx_afull & fifo_count < FIFO_DEPTH
  ==>
  begin
    push_fifo(refinement, s, true, final);
    if final then
      expect_tile(s, 1);
      host_open[s] := false;
      undefine host_packets[s];
    else
      host_open[s] := true;
      host_packets[s] := 1;
    end;
  end;

  rule "host sends a further packet"
    !rx_afull & fifo_count < FIFO_DEPTH & host_open[s]
    & (final | host_packets[s] + 1 < MAX_PACKETS)
  ==>
  begin
    push_fifo(refinement, s, false, final);
    host_packets[s] := host_packets[s] + 1;
    if final then
      expect_tile(s, host_packets[s]);
      host_open[s] := false;
      undefine host_packets[s];
    end;
  end;

  -- A packet without first for a slot in which the host has no open tile
  rule "host sends a stray packet"
    !rx_afull & fifo_count < FIFO_DEPTH & !host_open[s]
  ==>
  begin
    push_fifo(refinement, s, false, final);
  end;
end;

rule "rx_afull falls"
  rx_afull & !core_in_reset & !link_in_reset
==>
begin
  rx_afull := false;
end;

-- Parser

rule "parser takes a lossless header"
  !core_in_reset & fifo_count > 0 & fifo[0].kind = lossless
  & commit_free() & !decoder_busy
==>
var c: Commit;
begin
  take_commit_slot(c);
  decoder_busy := true;
  decoder_data.source := SLOTS;
  decoder_data.packets := 0;
  decoder_data.tag := fifo[0].tag;
  decoder_commit := c;
  pop_fifo();
end;

rule "parser drops a packet without first for an empty slot"
  !core_in_reset & fifo_count > 0 & fifo[0].kind = refinement
  & slot_state[fifo[0].slot] = empty & !fifo[0].first
==>
begin
  pop_fifo();
end;

rule "parser takes a refinement header"
  !core_in_reset & fifo_count > 0 & fifo[0].kind = refinement
  & (slot_state[fifo[0].slot] = filling
     | slot_state[fifo[0].slot] = empty & fifo[0].first)
  & !refine_busy
  & (!fifo[0].final | commit_free())
==>
var c: Commit;
begin
  refine_busy := true;
  refine_packet := fifo[0];
  if fifo[0].final then
    take_commit_slot(c);
    refine_commit := c;
    slot_state[fifo[0].slot] := queued;
  else
    slot_state[fifo[0].slot] := filling;
  end;
  pop_fifo();
end;

-- Refinement unit

rule "refinement unit applies a packet"
  !core_in_reset & refine_busy & (!refine_packet.final | !job_valid)
==>
begin
  alias p: refine_packet; d: slot_data[refine_packet.slot] do
    if p.first then
      d.source := p.slot;
      d.packets := 1;
      undefine d.tag;
    else
      assert d.source = p.slot "refinement packet applied to another slot";
      assert d.packets < MAX_PACKETS "more packets applied than sent";
      d.packets := d.packets + 1;
    end;

    if p.final then
      assert slot_state[p.slot] = queued "final packet applied to a slot that is not queued";
      d.tag := p.tag;
      job_valid := true;
      job_slot := p.slot;
      job_commit := refine_commit;
    end;
  end;
  refine_busy := false;
  undefine refine_packet;
  undefine refine_commit;
end;

-- Transform

-- The row pass is one step, which then frees the refinement slot
rule "transform reads the slot"
  !core_in_reset & !transform_busy & job_valid
==>
begin
  assert slot_state[job_slot] = queued "transform job for a slot that is not queued";
  transform_busy := true;
  transform_commit := job_commit;
  transform_data := slot_data[job_slot];
  slot_state[job_slot] := empty;
  undefine slot_data[job_slot];
  job_valid := false;
  undefine job_slot;
  undefine job_commit;
end;

rule "transform ends the column pass"
  !core_in_reset & transform_busy
==>
begin
  write_commit_slot(transform_commit, transform_data);
  transform_busy := false;
  undefine transform_commit;
  undefine transform_data;
end;

-- Lossless decoder

rule "decoder ends a lossless tile"
  !core_in_reset & decoder_busy
==>
begin
  write_commit_slot(decoder_commit, decoder_data);
  decoder_busy := false;
  undefine decoder_data;
  undefine decoder_commit;
end;

-- Clock domain crossing

rule "link synchronizes the publish pointer"
  !link_in_reset & link_publish_pointer != publish_pointer
==>
begin
  link_publish_pointer := publish_pointer;
end;

rule "core synchronizes the release pointer"
  !core_in_reset & core_release_pointer != release_pointer
==>
begin
  -- free the commit buffer of every released slot
  while core_release_pointer != release_pointer do
    undefine commit_data[commit_slot(core_release_pointer)];
    core_release_pointer := next_pointer(core_release_pointer);
  end;
end;

-- Pixel port

rule "pixel port sends a header beat"
  !link_in_reset & !sending & release_pointer != link_publish_pointer
==>
begin
  sending := true;
  sending_data := commit_data[commit_slot(release_pointer)];
end;

rule "pixel port sends the last pixel beat"
  !link_in_reset & sending
==>
begin
  assert commit_data[commit_slot(release_pointer)] = sending_data "commit slot overwritten while it was sent";
  assert expected_count > 0 "tile sent that the host never completed";
  assert expected[0] = sending_data "tile sent out of arrival order or with the wrong content";
  for i := 0 to EXPECT_DEPTH - 2 do
    expected[i] := expected[i + 1];
  end;
  undefine expected[EXPECT_DEPTH - 1];
  expected_count := expected_count - 1;
  sending := false;
  undefine sending_data;
  release_pointer := next_pointer(release_pointer);
end;

-- Resets

rule "core_rst_n falls"
  !core_pin_low & resets_left > 0
==>
begin
  core_pin_low := true;
  resets_left := resets_left - 1;
  reset_datapath();
end;

rule "link_rst_n falls"
  !link_pin_low & resets_left > 0
==>
begin
  link_pin_low := true;
  resets_left := resets_left - 1;
  reset_datapath();
end;

rule "core_rst_n rises"
  core_pin_low
==>
begin
  core_pin_low := false;
end;

rule "link_rst_n rises"
  link_pin_low
==>
begin
  link_pin_low := false;
end;

rule "core domain leaves reset"
  core_in_reset & !core_pin_low & !link_pin_low
==>
begin
  core_in_reset := false;
end;

rule "link domain leaves reset"
  link_in_reset & !core_pin_low & !link_pin_low
==>
begin
  link_in_reset := false;
end;

-- Properties

invariant "no port takes a transfer in reset"
  (core_in_reset | link_in_reset) -> rx_afull & !sending;

invariant "commit ring pointers in order"
  (publish_pointer + 2 * COMMITS - core_release_pointer) % (2 * COMMITS)
    <= (allocate_pointer + 2 * COMMITS - core_release_pointer) % (2 * COMMITS);

liveness "every tile in flight leaves the pixel port"
  expected_count = 0 & !sending;

cover "parser waits for a commit slot"
  fifo_count > 0 & (fifo[0].kind = lossless | fifo[0].final) & !commit_free();

cover "first packet waits for a queued slot"
  fifo_count > 0 & fifo[0].kind = refinement & fifo[0].first
  & slot_state[fifo[0].slot] = queued;

cover "younger tile ready before the oldest"
  publish_pointer != allocate_pointer & exists c: Commit do commit_ready[c] end;

cover "core domain out of reset before the link domain"
  !core_in_reset & link_in_reset;

cover "link domain out of reset before the core domain"
  core_in_reset & !link_in_reset;

cover "packet without first for an empty slot"
  fifo_count > 0 & fifo[0].kind = refinement & !fifo[0].first
  & slot_state[fifo[0].slot] = empty;
