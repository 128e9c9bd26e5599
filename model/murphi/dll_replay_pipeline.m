-- Replay unit pipeline, cycle by cycle

const
  SEQ_SPACE: 8;
  MAP_ROWS: 2;
  MAX_OUTSTANDING: 4;
  BUFFER_WORDS: 4;
  POINTER_SPACE: 8;
  BANKS: 2;

type
  seq_t: 0..SEQ_SPACE-1;
  pointer_t: 0..POINTER_SPACE-1;
  word_t: 0..BUFFER_WORDS-1;
  bank_t: 0..BANKS-1;
  length_t: 1..2;
  parity_t: 0..1;
  row_t: 0..MAP_ROWS-1;
  slot_t: 0..1;

  map_entry_t: record
    start: pointer_t;
    length: length_t;
  end;

  word_tag_t: record
    live: boolean;
    seq: seq_t;
    part: 0..1;
    last: boolean;
  end;

  phase_t: enum { IDLE, DRAIN, READ };

var
  -- credit gate
  grant_ptr: pointer_t;
  grant_seq: seq_t;

  -- framer stage between the gate and the replay write
  frame_count: 0..2;
  frame_length: array [slot_t] of length_t;

  -- replay tables and pointers
  write_ptr: pointer_t;
  write_seq: seq_t;
  free_ptr: pointer_t;
  ackd_seq: seq_t;
  seq_map: array [parity_t] of array [row_t] of map_entry_t;
  buffer: array [word_t] of word_tag_t;

  -- Ack path, cycle 4 register
  entry_valid: boolean;
  entry_nak: boolean;
  entry_seq: seq_t;
  entry: map_entry_t;

  -- replay read
  replay_active: boolean;
  phase: phase_t;
  read_ptr: pointer_t;
  replay_seq: seq_t;
  replay_part: 0..1;

  -- partner, last sequence number it acknowledged
  partner_acked: seq_t;

function seq_add(a: seq_t; b: 0..SEQ_SPACE): seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function pointer_add(a: pointer_t; b: 0..POINTER_SPACE): pointer_t;
begin
  return (a + b) % POINTER_SPACE;
end;

function pointer_distance(origin: pointer_t; target: pointer_t): pointer_t;
begin
  return (target + POINTER_SPACE - origin) % POINTER_SPACE;
end;

function written_outstanding(): 0..SEQ_SPACE-1;
begin
  return (write_seq + 2 * SEQ_SPACE - ackd_seq - 1) % SEQ_SPACE;
end;

function granted_outstanding(): 0..SEQ_SPACE-1;
begin
  return (grant_seq + 2 * SEQ_SPACE - ackd_seq - 1) % SEQ_SPACE;
end;

startstate "reset"
begin
  grant_ptr := 0;
  grant_seq := 0;
  frame_count := 0;
  undefine frame_length;
  write_ptr := 0;
  write_seq := 0;
  free_ptr := 0;
  ackd_seq := SEQ_SPACE - 1;
  undefine seq_map;
  for w: word_t do
    buffer[w].live := false;
    undefine buffer[w].seq;
    undefine buffer[w].part;
    undefine buffer[w].last;
  end;
  entry_valid := false;
  undefine entry_nak;
  undefine entry_seq;
  undefine entry;
  replay_active := false;
  phase := IDLE;
  undefine read_ptr;
  undefine replay_seq;
  undefine replay_part;
  partner_acked := SEQ_SPACE - 1;
end;

-- One lclk cycle. Inputs: an Ack or Nak located in cycle 3 (kind 1 or 2,
-- for the sequence number ack_step past the partner's last one), up to
-- two TLPs offered to the gate with their lengths in buffer words, and a
-- replay timer expiry.
ruleset kind: 0..2; ack_step: 0..MAX_OUTSTANDING; offered: 0..2; length0: length_t; length1: length_t; timer: boolean do
  rule "cycle"
    (kind = 0 -> ack_step = 0)
    & (kind != 0 -> ack_step <= seq_distance(partner_acked, seq_add(write_seq, SEQ_SPACE - 1)))
    & (offered < 1 -> length0 = 1)
    & (offered < 2 -> length1 = 1)
    & (offered = 2 -> length0 = 1 & length1 = 1)
    & (timer -> (written_outstanding() > 0 & !replay_active))
  ==>
  var
    next_free_ptr: pointer_t;
    next_ackd_seq: seq_t;
    progress: seq_t;
    replay_request: boolean;
    bank_read: array [bank_t] of boolean;
    bank_written: array [bank_t] of boolean;
    lookup_seq: seq_t;
    written_parity: array [parity_t] of boolean;
    written_row: array [parity_t] of row_t;
    pointer: pointer_t;
    seq: seq_t;
    room: 0..BUFFER_WORDS;
    length: length_t;
    gate_stopped: boolean;
    reads: 0..2;
  begin
    for b: bank_t do
      bank_read[b] := false;
      bank_written[b] := false;
    end;
    for p: parity_t do
      written_parity[p] := false;
    end;
    gate_stopped := replay_active;
    next_free_ptr := free_ptr;
    next_ackd_seq := ackd_seq;
    replay_request := false;

    -- Free up to the entry only when the Ack makes progress. The row of a
    -- repeated Ack may already hold a newer TLP.
    if entry_valid then
      progress := seq_distance(ackd_seq, entry_seq);
      if progress >= 1 & progress <= written_outstanding() then
        next_free_ptr := pointer_add(entry.start, entry.length);
        next_ackd_seq := entry_seq;
        for w: word_t do
          if buffer[w].live then
            if seq_distance(ackd_seq, buffer[w].seq) >= 1 & seq_distance(ackd_seq, buffer[w].seq) <= progress then
              buffer[w].live := false;
            end;
          end;
        end;
      end;
      if entry_nak & seq_distance(next_ackd_seq, write_seq) > 1 then
        replay_request := true;
      end;
    end;

    -- check the freed words
    for w: word_t do
      if buffer[w].live then
        assert pointer_distance(next_free_ptr, w) < pointer_distance(next_free_ptr, write_ptr)
            | pointer_distance(next_free_ptr, w + BUFFER_WORDS) < pointer_distance(next_free_ptr, write_ptr)
            "unacknowledged TLP freed";
      end;
    end;

    -- replay timer
    if timer then
      replay_request := true;
    end;

    -- replay read, two words per cycle
    if phase = READ then
      -- skip TLPs freed during the replay
      if pointer_distance(free_ptr, read_ptr) < pointer_distance(free_ptr, next_free_ptr) then
        read_ptr := next_free_ptr;
        replay_seq := seq_add(next_ackd_seq, 1);
        replay_part := 0;
      end;
      reads := 0;
      while reads < 2 & read_ptr != write_ptr do
        bank_read[read_ptr % BANKS] := true;
        assert buffer[read_ptr % BUFFER_WORDS].live "freed TLP replayed";
        assert buffer[read_ptr % BUFFER_WORDS].seq = replay_seq "replay out of order";
        assert buffer[read_ptr % BUFFER_WORDS].part = replay_part "replayed word differs from the one written";
        if buffer[read_ptr % BUFFER_WORDS].last then
          replay_seq := seq_add(replay_seq, 1);
          replay_part := 0;
        else
          replay_part := 1;
        end;
        read_ptr := pointer_add(read_ptr, 1);
        reads := reads + 1;
      end;
      if read_ptr = write_ptr then
        phase := IDLE;
        replay_active := false;
        undefine read_ptr;
        undefine replay_seq;
        undefine replay_part;
      end;
    end;

    -- Start or restart a replay once the gate has stopped and the framer
    -- stage is empty, from the free pointer after this cycle's purge. The
    -- gate still grants in the cycle of the request, because it sees
    -- replay_active only from the register.
    if replay_request then
      replay_active := true;
      phase := DRAIN;
      undefine read_ptr;
      undefine replay_seq;
      undefine replay_part;
    end;
    if phase = DRAIN & gate_stopped & frame_count = 0 then
      phase := READ;
      read_ptr := next_free_ptr;
      replay_seq := seq_add(next_ackd_seq, 1);
      replay_part := 0;
    end;

    -- write stage: buffer words and seq map entries
    for slot: slot_t do
      if slot < frame_count then
        seq := write_seq;
        assert !written_parity[seq % 2] "two seq map writes to one parity table";
        written_parity[seq % 2] := true;
        written_row[seq % 2] := (seq / 2) % MAP_ROWS;
        seq_map[seq % 2][(seq / 2) % MAP_ROWS].start := write_ptr;
        seq_map[seq % 2][(seq / 2) % MAP_ROWS].length := frame_length[slot];
        for part: 0..1 do
          if part < frame_length[slot] then
            pointer := write_ptr;
            assert !buffer[pointer % BUFFER_WORDS].live "unacknowledged TLP overwritten";
            assert !bank_read[pointer % BANKS] & !bank_written[pointer % BANKS] "bank port conflict";
            bank_written[pointer % BANKS] := true;
            buffer[pointer % BUFFER_WORDS].live := true;
            buffer[pointer % BUFFER_WORDS].seq := seq;
            buffer[pointer % BUFFER_WORDS].part := part;
            buffer[pointer % BUFFER_WORDS].last := (part = frame_length[slot] - 1);
            write_ptr := pointer_add(write_ptr, 1);
          end;
        end;
        write_seq := seq_add(write_seq, 1);
      end;
    end;

    -- credit gate, against the registered free pointer and ACKD_SEQ
    frame_count := 0;
    undefine frame_length;
    if !gate_stopped then
      room := BUFFER_WORDS - pointer_distance(free_ptr, grant_ptr);
      for slot: slot_t do
        if slot < offered & frame_count = slot then
          length := (slot = 0 ? length0 : length1);
          if length <= room & granted_outstanding() < MAX_OUTSTANDING then
            frame_length[slot] := length;
            frame_count := frame_count + 1;
            room := room - length;
            grant_ptr := pointer_add(grant_ptr, length);
            grant_seq := seq_add(grant_seq, 1);
          end;
        end;
      end;
    end;

    -- cycle 3: seq map addressed by the located Ack or Nak
    if kind != 0 then
      lookup_seq := seq_add(partner_acked, ack_step);
      partner_acked := lookup_seq;
      entry_valid := true;
      entry_nak := (kind = 2);
      entry_seq := lookup_seq;
      entry := seq_map[lookup_seq % 2][(lookup_seq / 2) % MAP_ROWS];
      if written_parity[lookup_seq % 2] then
        if written_row[lookup_seq % 2] = (lookup_seq / 2) % MAP_ROWS then
          undefine entry;
        end;
      end;
    else
      entry_valid := false;
      undefine entry_nak;
      undefine entry_seq;
      undefine entry;
    end;

    free_ptr := next_free_ptr;
    ackd_seq := next_ackd_seq;
  end;
end;

invariant "write pointer follows the gate"
  pointer_distance(write_ptr, grant_ptr) = (frame_count >= 1 ? frame_length[0] : 0) + (frame_count = 2 ? frame_length[1] : 0);

invariant "free pointer never passes the write pointer"
  pointer_distance(free_ptr, write_ptr) <= BUFFER_WORDS;

invariant "outstanding TLPs within the seq map"
  granted_outstanding() <= MAX_OUTSTANDING;

liveness "every TLP can be acknowledged and the replay ends"
  written_outstanding() = 0 & frame_count = 0 & !replay_active;
