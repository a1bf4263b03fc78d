-- Warminster-CE slice pipeline on one bank, cycle by cycle

-- Lines are local lines of one bank, so a line is a row. Data are write
-- versions, and write v sets its masked dwords to v.
const
  LINES: 3;
  DWORDS: 2;
  DEPTH: 2;
  CREDITS: 2;
  WAITING: 3;
  WRITES: 3;
  DUMPS: 2;
  MASKS: 3;
  WRITE_CHOICES: LINES * MASKS;
  MARKER_CHOICES: LINES * (LINES + 1);
  STREAM_CHOICES: 1 + WRITE_CHOICES + MARKER_CHOICES;

type
  line_t: 0..LINES-1;
  lines_t: 0..LINES;
  dword_t: 0..DWORDS-1;
  version_t: 0..WRITES;
  value_t: array [dword_t] of version_t;
  mask_t: array [dword_t] of boolean;
  entry_index_t: 0..DEPTH-1;
  entries_t: 0..DEPTH;
  credit_t: 0..CREDITS-1;
  credits_t: 0..CREDITS;
  waiting_index_t: 0..WAITING-1;
  waiting_t: 0..WAITING;
  choice_t: 0..STREAM_CHOICES-1;

  entry_t: record
    line: line_t;
    data: value_t;
    mask: mask_t;
    held: boolean;
  end;

  request_t: record
    marker: boolean;
    line: line_t;
    version: version_t;
    mask: mask_t;
    count: lines_t;
  end;

  -- forward = WAITING takes the macro's read data
  stage_t: record
    dump: boolean;
    line: line_t;
    data: value_t;
    mask: mask_t;
    writeback: boolean;
    forward: waiting_t;
    read_data: value_t;
  end;

  waiting_line_t: record
    line: line_t;
    data: value_t;
  end;

var
  -- write stream and read stream, in arrival order
  write_stream: array [credit_t] of request_t;
  write_count: credits_t;
  read_stream: array [credit_t] of line_t;
  read_count: credits_t;

  -- open dump
  dump_open: boolean;
  dump_first: line_t;
  dump_count: lines_t;
  dump_done: lines_t;

  -- merge buffer, oldest first
  entries: array [entry_index_t] of entry_t;
  entry_count: entries_t;

  -- bank pipeline
  merge_valid: boolean;
  merge: stage_t;
  waiting: array [waiting_index_t] of waiting_line_t;
  waiting_count: waiting_t;
  macro: array [line_t] of value_t;

  -- top
  writes_sent: version_t;
  dumps_sent: 0..DUMPS;
  top_active: boolean;
  top_first: line_t;
  top_count: lines_t;
  top_reads: lines_t;
  top_returned: lines_t;

  -- checker state
  reference: array [line_t] of value_t;
  expected: array [line_t] of value_t;
  marker_version: version_t;
  finished: boolean;

function offset(first: line_t; line: line_t): line_t;
begin
  return (line + LINES - first) % LINES;
end;

function in_dump(line: line_t): boolean;
begin
  return dump_open & offset(dump_first, line) < dump_count;
end;

function unread(line: line_t): boolean;
begin
  return in_dump(line) & offset(dump_first, line) >= dump_done;
end;

function find_entry(line: line_t; held: boolean): entries_t;
begin
  for i: entry_index_t do
    if i < entry_count then
      if entries[i].line = line & entries[i].held = held then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

procedure remove_entry(index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i + 1 < entry_count then
      entries[i] := entries[i + 1];
    endif;
  endfor;
  undefine entries[entry_count - 1];
  entry_count := entry_count - 1;
end;

-- Newest line not yet written to the macro, counting the one in the merge
-- stage, which joins the waiting lines at the end of this cycle.
function newest_match(line: line_t): waiting_t;
var found: waiting_t;
begin
  found := WAITING;
  for j: waiting_index_t do
    if j < waiting_count then
      if waiting[j].line = line then
        found := j;
      endif;
    endif;
  endfor;
  if merge_valid then
    if merge.writeback & merge.line = line then
      found := waiting_count;
    endif;
  endif;
  return found;
end;

function pending_lines(): waiting_t;
begin
  if merge_valid then
    if merge.writeback then
      return waiting_count + 1;
    endif;
  endif;
  return waiting_count;
end;

-- A dump read issues once its marker has left the write stream. One that
-- carries a pre-dump entry needs room for its write-back.
function dump_read_ready(): boolean;
begin
  if read_count = 0 | !dump_open then
    return false;
  endif;
  if find_entry(read_stream[0], false) < DEPTH then
    return pending_lines() + 1 <= WAITING;
  endif;
  return true;
end;

function retire_ready(index: entry_index_t): boolean;
begin
  return index < entry_count
       & !entries[index].held
       & !dump_read_ready()
       & waiting_count = 0;
end;

function stream_choice_ready(choice: choice_t): boolean;
begin
  if choice = 0 then
    return true;
  elsif choice <= WRITE_CHOICES then
    return write_count < CREDITS & writes_sent < WRITES;
  else
    -- an empty dump is sent with first line 0 only
    return write_count < CREDITS & dumps_sent < DUMPS & !top_active
         & ((choice - 1 - WRITE_CHOICES) % (LINES + 1) > 0 | choice - 1 - WRITE_CHOICES = 0);
  endif;
end;

-- The first dump read may leave in the same cycle as its marker.
function read_choice_ready(choice: choice_t): boolean;
begin
  if read_count = CREDITS then
    return false;
  elsif top_active then
    return top_reads < top_count;
  else
    return choice > WRITE_CHOICES & (choice - 1 - WRITE_CHOICES) % (LINES + 1) > 0;
  endif;
end;

function drained(): boolean;
begin
  return write_count = 0 & read_count = 0 & entry_count = 0 & !merge_valid
       & waiting_count = 0 & !dump_open & !top_active;
end;

startstate "reset"
begin
  finished := false;
  undefine write_stream;
  write_count := 0;
  undefine read_stream;
  read_count := 0;
  dump_open := false;
  undefine dump_first;
  undefine dump_count;
  undefine dump_done;
  undefine entries;
  entry_count := 0;
  merge_valid := false;
  undefine merge;
  undefine waiting;
  waiting_count := 0;
  writes_sent := 0;
  dumps_sent := 0;
  top_active := false;
  undefine top_first;
  undefine top_count;
  undefine top_reads;
  undefine top_returned;
  for l: line_t do
    for d: dword_t do
      macro[l][d] := 0;
      reference[l][d] := 0;
    endfor;
  endfor;
  undefine expected;
  undefine marker_version;
end;

ruleset stream: choice_t; send_read: boolean; retire: entries_t do
  rule "cycle"
    stream_choice_ready(stream)
    & (!send_read | read_choice_ready(stream))
    & (retire = DEPTH | retire_ready(retire))
  ==>
  var old: value_t;
      merged: value_t;
      issue: stage_t;
      issued: boolean;
      next_waiting: waiting_t;
      index: entries_t;
      held: boolean;
      accepted: boolean;
      request: request_t;
      choice: 0..STREAM_CHOICES;
  begin
    -- merge stage
    if merge_valid then
      if merge.forward < WAITING then
        old := waiting[merge.forward].data;
      else
        old := merge.read_data;
      endif;
      for d: dword_t do
        if merge.mask[d] then
          merged[d] := merge.data[d];
        else
          merged[d] := old[d];
        endif;
      endfor;
      if merge.dump then
        assert merged = expected[merge.line] "dump read does not hold exactly the writes before its marker";
        undefine expected[merge.line];
        top_returned := top_returned + 1;
        if top_returned = top_count then
          top_active := false;
          undefine top_first;
          undefine top_count;
          undefine top_reads;
          undefine top_returned;
        endif;
      endif;
    endif;

    -- bank arbiter, dump read first
    issued := false;
    next_waiting := waiting_count;
    if dump_read_ready() then
      issue.dump := true;
      issue.line := read_stream[0];
      issue.forward := newest_match(issue.line);
      issue.read_data := macro[issue.line];
      index := find_entry(issue.line, false);
      if index < DEPTH then
        issue.data := entries[index].data;
        issue.mask := entries[index].mask;
        issue.writeback := true;
        remove_entry(index);
      else
        for d: dword_t do
          issue.data[d] := 0;
          issue.mask[d] := false;
        endfor;
        issue.writeback := false;
      endif;
      for i: entry_index_t do
        if i < entry_count then
          if entries[i].line = issue.line then
            entries[i].held := false;
          endif;
        endif;
      endfor;
      issued := true;

      for c: credit_t do
        if c + 1 < read_count then
          read_stream[c] := read_stream[c + 1];
        endif;
      endfor;
      undefine read_stream[read_count - 1];
      read_count := read_count - 1;

      dump_done := dump_done + 1;
      if dump_done = dump_count then
        dump_open := false;
        undefine dump_first;
        undefine dump_count;
        undefine dump_done;
        undefine marker_version;
      endif;
    elsif waiting_count > 0 then
      for d: dword_t do
        assert waiting[0].data[d] >= macro[waiting[0].line][d] "an older line overwrote a newer one in the macro";
      endfor;
      macro[waiting[0].line] := waiting[0].data;
      for j: waiting_index_t do
        if j + 1 < waiting_count then
          waiting[j] := waiting[j + 1];
        endif;
      endfor;
      undefine waiting[waiting_count - 1];
      next_waiting := waiting_count - 1;
    elsif retire < DEPTH then
      if in_dump(entries[retire].line) & unread(entries[retire].line) then
        for d: dword_t do
          if entries[retire].mask[d] then
            assert entries[retire].data[d] <= marker_version "held entry retired before its line was read";
          endif;
        endfor;
      endif;
      issue.dump := false;
      issue.line := entries[retire].line;
      issue.data := entries[retire].data;
      issue.mask := entries[retire].mask;
      issue.writeback := true;
      issue.forward := newest_match(issue.line);
      issue.read_data := macro[issue.line];
      remove_entry(retire);
      issued := true;
    endif;

    -- the line leaving the merge stage joins the waiting lines
    if merge_valid then
      if merge.writeback then
        assert next_waiting < WAITING "waiting lines overflow";
        waiting[next_waiting].line := merge.line;
        waiting[next_waiting].data := merged;
        next_waiting := next_waiting + 1;
      endif;
    endif;
    waiting_count := next_waiting;
    if issued then
      merge_valid := true;
      merge := issue;
    else
      merge_valid := false;
      undefine merge;
    endif;

    -- ingress, after the arbiter, so an entry that issues this cycle takes no write
    accepted := false;
    if write_count > 0 then
      request := write_stream[0];
      if request.marker then
        assert !dump_open "marker while a dump is open";
        if request.count > 0 then
          dump_open := true;
          dump_first := request.line;
          dump_count := request.count;
          dump_done := 0;
        endif;
        accepted := true;
      else
        held := unread(request.line);
        index := find_entry(request.line, held);
        if index < DEPTH then
          for d: dword_t do
            if request.mask[d] then
              entries[index].data[d] := request.version;
              entries[index].mask[d] := true;
            endif;
          endfor;
          accepted := true;
        elsif entry_count < DEPTH then
          entries[entry_count].line := request.line;
          entries[entry_count].held := held;
          for d: dword_t do
            entries[entry_count].mask[d] := request.mask[d];
            if request.mask[d] then
              entries[entry_count].data[d] := request.version;
            else
              entries[entry_count].data[d] := 0;
            endif;
          endfor;
          entry_count := entry_count + 1;
          accepted := true;
        endif;
      endif;
      if accepted then
        for c: credit_t do
          if c + 1 < write_count then
            write_stream[c] := write_stream[c + 1];
          endif;
        endfor;
        undefine write_stream[write_count - 1];
        write_count := write_count - 1;
      endif;
    endif;

    -- top sends one write-stream entry and one dump read per cycle
    if stream > 0 & stream <= WRITE_CHOICES then
      choice := stream - 1;
      writes_sent := writes_sent + 1;
      write_stream[write_count].marker := false;
      write_stream[write_count].line := choice / MASKS;
      write_stream[write_count].version := writes_sent;
      write_stream[write_count].mask[0] := (choice % MASKS) != 1;
      write_stream[write_count].mask[1] := (choice % MASKS) != 0;
      write_stream[write_count].count := 0;
      for d: dword_t do
        if write_stream[write_count].mask[d] then
          reference[choice / MASKS][d] := writes_sent;
        endif;
      endfor;
      write_count := write_count + 1;
    elsif stream > WRITE_CHOICES then
      choice := stream - 1 - WRITE_CHOICES;
      dumps_sent := dumps_sent + 1;
      write_stream[write_count].marker := true;
      write_stream[write_count].line := choice / (LINES + 1);
      write_stream[write_count].version := 0;
      for d: dword_t do
        write_stream[write_count].mask[d] := false;
      endfor;
      write_stream[write_count].count := choice % (LINES + 1);
      write_count := write_count + 1;
      if choice % (LINES + 1) > 0 then
        for l: line_t do
          if offset(choice / (LINES + 1), l) < choice % (LINES + 1) then
            expected[l] := reference[l];
          else
            undefine expected[l];
          endif;
        endfor;
        marker_version := writes_sent;
        top_active := true;
        top_first := choice / (LINES + 1);
        top_count := choice % (LINES + 1);
        top_reads := 0;
        top_returned := 0;
      endif;
    endif;

    if send_read then
      read_stream[read_count] := (top_first + top_reads) % LINES;
      read_count := read_count + 1;
      top_reads := top_reads + 1;
    endif;
  end;
end;

-- Checks

invariant "no entry is held once the dump closes"
  dump_open | forall i: entry_index_t do i >= entry_count | !entries[i].held endforall;

invariant "drained bank holds the newest writes"
  !drained() | macro = reference;

-- The verifier reports a state as a deadlock when no rule changes it. Once
-- every write and dump has drained that is the expected end, so this rule
-- flips a flag there and only a stop with work pending is reported.
rule "all work drained"
  drained() & writes_sent = WRITES & dumps_sent = DUMPS
==>
begin
  finished := !finished;
end;

-- Collisions the run must reach

cover "three lines wait for the macro"
  waiting_count = WAITING;

cover "dump read forwards from a line already waiting"
  merge_valid & merge.dump & merge.forward + 1 < waiting_count;

cover "dump read forwards from the line ahead of it"
  merge_valid & merge.dump & merge.forward + 1 = waiting_count;

cover "retirement forwards from the line ahead of it"
  merge_valid & !merge.dump & merge.forward + 1 = waiting_count;

cover "dump read merges a pre-dump entry"
  merge_valid & merge.dump & merge.writeback;

cover "held entries fill the buffer while dump reads wait"
  entry_count = DEPTH & read_count > 0
  & forall i: entry_index_t do entries[i].held endforall;

cover "write stalls behind a full buffer"
  write_count > 0 & entry_count = DEPTH & !write_stream[0].marker
  & find_entry(write_stream[0].line, unread(write_stream[0].line)) = DEPTH;

cover "read waits for its marker"
  read_count > 0 & !dump_open & write_count > 0;

cover "dump wraps at the end of the line space"
  dump_open & dump_first + dump_count > LINES;
