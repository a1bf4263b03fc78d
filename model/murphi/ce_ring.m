-- Warminster-CE ring protocol as messages

-- Sizes are in 32-byte beats. A snapshot of b data beats takes b + 1.
const
  RINGS: 2;
  SIZE_MAX: 6;
  SIZE_MIN: 3;
  SIZE_SHORT: 2;
  BEATS_MAX: 2;
  HELD_MAX: 2;
  BOUNDARY: 2;
  COMMANDS: 3;
  SLOTS: 3;
  CHANNEL: 1;
  BURSTS: 2;
  MEMORY: 13;
  BASE_RING1: 7;
  VERSIONS: 2;

type
  ring_t: 0..RINGS-1;
  size_t: 0..SIZE_MAX;
  offset_t: 0..SIZE_MAX-1;
  beats_t: 0..BEATS_MAX;
  beat_t: 0..BEATS_MAX;
  total_t: 0..BEATS_MAX+1;
  length_t: 1..BOUNDARY;
  id_t: 0..COMMANDS;
  address_t: 0..MEMORY-1;
  version_t: 0..VERSIONS-1;
  held_t: 0..HELD_MAX;
  slot_t: 0..SLOTS-1;
  slots_t: 0..SLOTS;
  channel_t: 0..CHANNEL-1;
  channels_t: 0..CHANNEL;
  burst_t: 0..BURSTS-1;
  bursts_t: 0..BURSTS;

  -- id 0 marks a cell that no snapshot wrote
  cell_t: record
    id: id_t;
    beat: beat_t;
  end;

  snapshot_t: record
    id: id_t;
    ring: ring_t;
    offset: offset_t;
    beats: beats_t;
    version: version_t;
    read: beats_t;
    address_sent: total_t;
    data_sent: total_t;
    owed: total_t;
    failed: boolean;
  end;

  address_message_t: record
    address: address_t;
    length: length_t;
  end;

  data_message_t: record
    cell: cell_t;
    last: boolean;
  end;

  fabric_burst_t: record
    address: address_t;
    length: length_t;
    received: 0..BOUNDARY;
    data: array [0..BOUNDARY-1] of cell_t;
  end;

  command_t: enum { IDLE, DUMP_WAIT, DUMP_READ, LOAD_WAIT, LOAD_READ };

var
  -- micro-engine
  issued: id_t;

  -- command unit
  command: command_t;
  command_ring: ring_t;
  command_beats: beats_t;
  command_id: id_t;
  load_address: address_t;
  load_expected: cell_t;

  -- ring registers and queues
  ring_size: array [ring_t] of size_t;
  ring_write: array [ring_t] of offset_t;
  ring_read: array [ring_t] of offset_t;
  ring_held: array [ring_t] of held_t;
  ring_reported: array [ring_t] of held_t;
  ring_lengths: array [ring_t] of array [0..HELD_MAX-1] of total_t;
  ring_version: array [ring_t] of version_t;
  error_write: boolean;
  error_consumed: boolean;

  -- snapshots not yet reported, in dump order
  writes: array [slot_t] of snapshot_t;
  write_count: slots_t;

  -- AXI channels
  aw: array [channel_t] of address_message_t;
  aw_count: channels_t;
  w: array [channel_t] of data_message_t;
  w_count: channels_t;
  b: array [channel_t] of boolean;
  b_count: channels_t;
  ar_valid: boolean;
  ar_address: address_t;
  r_valid: boolean;
  r_cell: cell_t;
  r_landed: boolean;

  -- fabric
  fabric: array [burst_t] of fabric_burst_t;
  fabric_count: bursts_t;
  fabric_error: array [id_t] of boolean;

  -- Memory is kept only as whether a cell holds its owner's beat, since a
  -- write to any cell but its owner's is an error at once.
  landed: array [address_t] of boolean;

  -- draw engine
  de_held: array [ring_t] of held_t;
  de_version: array [ring_t] of version_t;

  -- checker state
  owner: array [address_t] of cell_t;
  unreported: array [id_t] of boolean;
  reset_done: boolean;

function base(r: ring_t): address_t;
begin
  if r = 0 then
    return 0;
  else
    return BASE_RING1;
  endif;
end;

function address_of(r: ring_t; offset: offset_t; beat: total_t): address_t;
begin
  return base(r) + (offset + beat) % ring_size[r];
end;

-- A burst ends at the snapshot's end, the ring's end or a 512-byte boundary.
function burst_end(s: snapshot_t; beat: beat_t): boolean;
begin
  if beat + 1 = s.beats + 1 then
    return true;
  endif;
  if (s.offset + beat + 1) % ring_size[s.ring] = 0 then
    return true;
  endif;
  return (address_of(s.ring, s.offset, beat) + 1) % BOUNDARY = 0;
end;

function used(r: ring_t): size_t;
var total: size_t;
begin
  total := 0;
  for i: 0..HELD_MAX-1 do
    if i < ring_held[r] then
      total := total + ring_lengths[r][i];
    endif;
  endfor;
  return total;
end;

function has_space(r: ring_t; length: total_t): boolean;
begin
  return ring_size[r] > 0
       & ring_held[r] < HELD_MAX
       & length <= ring_size[r] - used(r)
       & write_count < SLOTS;
end;

function writes_drained(): boolean;
begin
  for i: slot_t do
    if i < write_count then
      if writes[i].address_sent < writes[i].beats + 1
         | writes[i].data_sent < writes[i].beats + 1
         | writes[i].owed > 0 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure clear_core();
begin
  command := IDLE;
  undefine command_ring;
  undefine command_beats;
  undefine command_id;
  undefine load_address;
  undefine load_expected;
  for r: ring_t do
    ring_size[r] := 0;
    ring_write[r] := 0;
    ring_read[r] := 0;
    ring_held[r] := 0;
    ring_reported[r] := 0;
    undefine ring_lengths[r];
    ring_version[r] := 0;
    de_held[r] := 0;
    de_version[r] := 0;
  endfor;
  error_write := false;
  error_consumed := false;
  undefine writes;
  write_count := 0;
  undefine aw;
  aw_count := 0;
  undefine w;
  w_count := 0;
  undefine b;
  b_count := 0;
  ar_valid := false;
  undefine ar_address;
  r_valid := false;
  undefine r_cell;
  undefine r_landed;
  undefine fabric;
  fabric_count := 0;
  for a: address_t do
    owner[a].id := 0;
    owner[a].beat := 0;
    landed[a] := false;
  endfor;
  for i: id_t do
    unreported[i] := false;
    fabric_error[i] := false;
  endfor;
end;

startstate "reset"
begin
  issued := 0;
  clear_core();
  reset_done := false;
end;

-- Commands

ruleset r: ring_t; n: beats_t do
  rule "accept dump"
    command = IDLE & issued < COMMANDS
  ==>
  begin
    issued := issued + 1;
    if n > 0 then
      command := DUMP_WAIT;
      command_ring := r;
      command_beats := n;
      command_id := issued;
    endif;
  end;
end;

ruleset a: address_t do
  rule "accept load"
    command = IDLE & issued < COMMANDS & owner[a].id != 0
  ==>
  begin
    issued := issued + 1;
    command := LOAD_WAIT;
    load_address := a;
    load_expected := owner[a];
  end;
end;

rule "grant space"
  command = DUMP_WAIT & has_space(command_ring, command_beats + 1)
==>
var r: ring_t;
    s: snapshot_t;
begin
  r := command_ring;
  s.id := command_id;
  s.ring := r;
  s.offset := ring_write[r];
  s.beats := command_beats;
  s.version := ring_version[r];
  s.read := 0;
  s.address_sent := 0;
  s.data_sent := 0;
  s.owed := 0;
  s.failed := false;

  for k: total_t do
    if k <= s.beats then
      assert owner[address_of(r, s.offset, k)].id = 0 "space given to two snapshots";
      landed[address_of(r, s.offset, k)] := false;
      owner[address_of(r, s.offset, k)].id := s.id;
      owner[address_of(r, s.offset, k)].beat := k;
    endif;
  endfor;

  writes[write_count] := s;
  write_count := write_count + 1;
  unreported[s.id] := true;
  ring_lengths[r][ring_held[r]] := s.beats + 1;
  ring_held[r] := ring_held[r] + 1;
  ring_write[r] := (ring_write[r] + s.beats + 1) % ring_size[r];
  ring_version[r] := (ring_version[r] + 1) % VERSIONS;
  command := DUMP_READ;
end;

rule "slice reads a beat"
  command = DUMP_READ
==>
begin
  assert write_count > 0 & writes[write_count - 1].id = command_id "open dump has no snapshot";
  writes[write_count - 1].read := writes[write_count - 1].read + 1;
  if writes[write_count - 1].read = command_beats then
    command := IDLE;
    undefine command_ring;
    undefine command_beats;
    undefine command_id;
  endif;
end;

-- Write bursts

function next_address(): slots_t;
begin
  for i: slot_t do
    if i < write_count & writes[i].address_sent < writes[i].beats + 1 then
      return i;
    endif;
  endfor;
  return SLOTS;
end;

-- W follows its AW, and a data beat waits for its slice read
function next_data(): slots_t;
begin
  for i: slot_t do
    if i < write_count & writes[i].data_sent < writes[i].beats + 1 then
      if writes[i].data_sent < writes[i].address_sent
         & writes[i].data_sent <= writes[i].read then
        return i;
      else
        return SLOTS;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

rule "send AW"
  aw_count < CHANNEL & next_address() < SLOTS
==>
var i: slot_t;
    length: 0..BOUNDARY;
begin
  i := next_address();
  length := 1;
  while !burst_end(writes[i], writes[i].address_sent + length - 1) do
    length := length + 1;
  endwhile;

  aw[aw_count].address := address_of(writes[i].ring, writes[i].offset, writes[i].address_sent);
  aw[aw_count].length := length;
  aw_count := aw_count + 1;
  writes[i].address_sent := writes[i].address_sent + length;
  writes[i].owed := writes[i].owed + 1;
end;

rule "send W"
  w_count < CHANNEL & next_data() < SLOTS
==>
var i: slot_t;
    k: beat_t;
begin
  i := next_data();
  k := writes[i].data_sent;
  w[w_count].cell.id := writes[i].id;
  w[w_count].cell.beat := k;
  w[w_count].last := burst_end(writes[i], k);
  w_count := w_count + 1;
  writes[i].data_sent := k + 1;
end;

rule "receive B"
  b_count > 0
==>
var i: slot_t;
begin
  i := 0;
  while i < write_count & writes[i].owed = 0 do
    i := i + 1;
  endwhile;
  if i = write_count then
    error "B response with no burst owed";
  endif;
  writes[i].owed := writes[i].owed - 1;
  writes[i].failed := writes[i].failed | b[0];
  error_write := error_write | b[0];

  for c: channel_t do
    if c + 1 < b_count then
      b[c] := b[c + 1];
    endif;
  endfor;
  undefine b[b_count - 1];
  b_count := b_count - 1;
end;

-- Ready reports

rule "report snapshot"
  write_count > 0
  & writes[0].address_sent = writes[0].beats + 1
  & writes[0].data_sent = writes[0].beats + 1
  & writes[0].owed = 0
==>
var s: snapshot_t;
begin
  s := writes[0];

  for i: id_t do
    if i < s.id then
      assert !unreported[i] "snapshot reported out of dump order";
    endif;
  endfor;
  for k: total_t do
    if k <= s.beats then
      assert landed[address_of(s.ring, s.offset, k)] "reported snapshot not fully written";
    endif;
  endfor;
  assert s.version = de_version[s.ring] "snapshot version out of sequence";
  assert s.failed = fabric_error[s.id] "snapshot error flag does not match its responses";

  unreported[s.id] := false;
  fabric_error[s.id] := false;
  ring_reported[s.ring] := ring_reported[s.ring] + 1;
  de_held[s.ring] := de_held[s.ring] + 1;
  de_version[s.ring] := (de_version[s.ring] + 1) % VERSIONS;

  for i: slot_t do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  undefine writes[write_count - 1];
  write_count := write_count - 1;
end;

-- Consumed pulses, including early ones for a ring with nothing reported

ruleset r: ring_t do
  rule "consumed pulse"
    true
  ==>
  var length: total_t;
  begin
    if de_held[r] > 0 then
      de_held[r] := de_held[r] - 1;
    endif;

    if ring_reported[r] = 0 then
      error_consumed := true;
    else
      length := ring_lengths[r][0];
      for k: total_t do
        if k < length then
          owner[base(r) + (ring_read[r] + k) % ring_size[r]].id := 0;
          owner[base(r) + (ring_read[r] + k) % ring_size[r]].beat := 0;
        endif;
      endfor;
      ring_read[r] := (ring_read[r] + length) % ring_size[r];
      for i: 0..HELD_MAX-2 do
        if i + 1 < ring_held[r] then
          ring_lengths[r][i] := ring_lengths[r][i + 1];
        endif;
      endfor;
      undefine ring_lengths[r][ring_held[r] - 1];
      ring_held[r] := ring_held[r] - 1;
      ring_reported[r] := ring_reported[r] - 1;
    endif;
  end;
end;

-- Ring register commit. A dump waiting for space does not make its ring busy.

ruleset r: ring_t; size: SIZE_SHORT..SIZE_MAX do
  rule "commit ring size"
    size = SIZE_SHORT | size = SIZE_MIN | size = SIZE_MAX
  ==>
  begin
    if size >= SIZE_MIN & ring_held[r] = 0 then
      ring_size[r] := size;
      ring_write[r] := 0;
      ring_read[r] := 0;
    endif;
  end;
end;

-- Loads wait for every write response of earlier dumps

rule "send AR"
  command = LOAD_WAIT & !ar_valid & writes_drained()
==>
begin
  ar_valid := true;
  ar_address := load_address;
  command := LOAD_READ;
end;

rule "receive R"
  r_valid
==>
begin
  if command != LOAD_READ then
    error "R beat with no load open";
  endif;
  -- The target may have been consumed since, but nothing can write over it
  -- before this load finishes.
  assert r_landed & (r_cell = load_expected | r_cell.id = 0) "load did not return the snapshot";
  r_valid := false;
  undefine r_cell;
  undefine r_landed;
  command := IDLE;
  undefine load_address;
  undefine load_expected;
end;

-- Fabric

rule "fabric takes AW"
  aw_count > 0 & fabric_count < BURSTS
==>
begin
  fabric[fabric_count].address := aw[0].address;
  fabric[fabric_count].length := aw[0].length;
  fabric[fabric_count].received := 0;
  fabric_count := fabric_count + 1;
  for c: channel_t do
    if c + 1 < aw_count then
      aw[c] := aw[c + 1];
    endif;
  endfor;
  undefine aw[aw_count - 1];
  aw_count := aw_count - 1;
end;

function fabric_open(): bursts_t;
begin
  for i: burst_t do
    if i < fabric_count & fabric[i].received < fabric[i].length then
      return i;
    endif;
  endfor;
  return BURSTS;
end;

-- A beat that arrives ahead of its AW waits in the channel.
rule "fabric takes W"
  w_count > 0 & fabric_open() < BURSTS
==>
var i: burst_t;
begin
  i := fabric_open();
  assert w[0].last = (fabric[i].received + 1 = fabric[i].length) "WLAST out of place";
  fabric[i].data[fabric[i].received] := w[0].cell;
  fabric[i].received := fabric[i].received + 1;
  for c: channel_t do
    if c + 1 < w_count then
      w[c] := w[c + 1];
    endif;
  endfor;
  undefine w[w_count - 1];
  w_count := w_count - 1;
end;

-- The fabric makes a burst visible only when it returns the burst's B.
ruleset response: boolean do
  rule "fabric returns B"
    fabric_count > 0 & fabric[0].received = fabric[0].length & b_count < CHANNEL
  ==>
  var cell: cell_t;
  begin
    for k: 0..BOUNDARY-1 do
      if k < fabric[0].length then
        cell := fabric[0].data[k];
        assert owner[fabric[0].address + k] = cell "write outside its snapshot's space";
        landed[fabric[0].address + k] := true;
        fabric_error[cell.id] := fabric_error[cell.id] | response;
      endif;
    endfor;
    b[b_count] := response;
    b_count := b_count + 1;
    for i: burst_t do
      if i + 1 < fabric_count then
        fabric[i] := fabric[i + 1];
      endif;
    endfor;
    undefine fabric[fabric_count - 1];
    fabric_count := fabric_count - 1;
  end;
end;

rule "fabric returns R"
  ar_valid & !r_valid
==>
begin
  r_valid := true;
  r_cell := owner[ar_address];
  r_landed := landed[ar_address];
  ar_valid := false;
  undefine ar_address;
end;

-- Core reset, once, anywhere. The fabric's port and the draw engine's
-- snapshot interface are reset with the core.

rule "core reset"
  !reset_done
==>
begin
  clear_core();
  reset_done := true;
end;

-- Checks

invariant "draw engine and ring agree on reported snapshots"
  forall r: ring_t do ring_reported[r] = de_held[r] endforall;

invariant "reported snapshots are held"
  forall r: ring_t do ring_reported[r] <= ring_held[r] endforall;

liveness "work drains"
  command = IDLE & write_count = 0 & aw_count = 0 & w_count = 0 & b_count = 0
  & fabric_count = 0 & !ar_valid & !r_valid;

-- Collisions the run must reach

cover "dump waits on a ring of size 0"
  command = DUMP_WAIT & ring_size[command_ring] = 0;

cover "dump waits on the snapshot limit with space left"
  command = DUMP_WAIT & ring_size[command_ring] > 0 & ring_held[command_ring] = HELD_MAX
  & ring_size[command_ring] - used(command_ring) >= command_beats + 1;

cover "dump waits on space with fewer than the limit held"
  command = DUMP_WAIT & ring_size[command_ring] > 0 & ring_held[command_ring] < HELD_MAX;

cover "snapshot wraps at the ring end"
  exists i: slot_t do i < write_count & writes[i].offset + writes[i].beats + 1 > ring_size[writes[i].ring] endexists;

cover "AW runs ahead of W"
  fabric_count = BURSTS & fabric[1].received = 0;

cover "snapshots of two rings in flight"
  write_count >= 2 & writes[0].ring != writes[1].ring;

cover "load waits for write responses"
  command = LOAD_WAIT & !writes_drained();

cover "report with an error response"
  write_count > 0 & writes[0].failed & writes[0].owed = 0;

cover "early consumed pulse"
  error_consumed;
