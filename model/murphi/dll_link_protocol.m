-- Link Ack, Nak and replay protocol

const
  SEQ_SPACE: 8;
  HALF_SPACE: 4;
  WINDOW: 3;
  LINK_DEPTH: 2;
  DATA_SPACE: 4;

type
  seq_t: 0..SEQ_SPACE-1;
  data_t: 0..DATA_SPACE-1;
  entry_t: 0..WINDOW-1;
  depth_t: 0..LINK_DEPTH;
  position_t: 0..LINK_DEPTH-1;
  replay_num_t: 0..3;

  tlp_t: record
    good: boolean;
    seq: seq_t;
    data: data_t;
  end;

  dllp_kind_t: enum { ACK, NAK };

  dllp_t: record
    kind: dllp_kind_t;
    seq: seq_t;
  end;

  tlp_link_t: record
    count: depth_t;
    slot: array [position_t] of tlp_t;
  end;

  dllp_link_t: record
    count: depth_t;
    slot: array [position_t] of dllp_t;
  end;

var
  -- transmitter
  next_transmit_seq: seq_t;
  ackd_seq: seq_t;
  replay_buffer: array [seq_t] of data_t;
  next_data: data_t;
  replaying: boolean;
  replay_seq: seq_t;
  replay_num: replay_num_t;
  retrain_seen: boolean;

  -- link in each direction
  tlp_link: tlp_link_t;
  dllp_link: dllp_link_t;

  -- receiver
  next_rcv_seq: seq_t;
  nak_scheduled: boolean;
  ack_due: boolean;
  expected_data: data_t;

function seq_add(a: seq_t; b: 0..SEQ_SPACE): seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function outstanding(): 0..SEQ_SPACE-1;
begin
  return (next_transmit_seq + 2 * SEQ_SPACE - ackd_seq - 1) % SEQ_SPACE;
end;

procedure push_tlp(good: boolean; seq: seq_t; data: data_t);
begin
  assert tlp_link.count < LINK_DEPTH "transmit link overfilled";
  tlp_link.slot[tlp_link.count].good := good;
  tlp_link.slot[tlp_link.count].seq := seq;
  tlp_link.slot[tlp_link.count].data := data;
  tlp_link.count := tlp_link.count + 1;
end;

procedure remove_tlp(position: position_t);
begin
  for i: position_t do
    if i >= position & i < tlp_link.count - 1 then
      tlp_link.slot[i] := tlp_link.slot[i + 1];
    end;
  end;
  undefine tlp_link.slot[tlp_link.count - 1];
  tlp_link.count := tlp_link.count - 1;
end;

procedure push_dllp(kind: dllp_kind_t; seq: seq_t);
begin
  assert dllp_link.count < LINK_DEPTH "receive link overfilled";
  dllp_link.slot[dllp_link.count].kind := kind;
  dllp_link.slot[dllp_link.count].seq := seq;
  dllp_link.count := dllp_link.count + 1;
end;

procedure remove_dllp(position: position_t);
begin
  for i: position_t do
    if i >= position & i < dllp_link.count - 1 then
      dllp_link.slot[i] := dllp_link.slot[i + 1];
    end;
  end;
  undefine dllp_link.slot[dllp_link.count - 1];
  dllp_link.count := dllp_link.count - 1;
end;

-- Restart from the oldest outstanding TLP. The fourth replay without
-- progress requests a retrain.
procedure start_replay();
begin
  replaying := true;
  replay_seq := seq_add(ackd_seq, 1);
  if replay_num = 3 then
    retrain_seen := true;
    replay_num := 0;
  else
    replay_num := replay_num + 1;
  end;
end;

-- Nak once until the expected TLP arrives
procedure reject_tlp();
begin
  if !nak_scheduled then
    push_dllp(NAK, seq_add(next_rcv_seq, SEQ_SPACE - 1));
    nak_scheduled := true;
    ack_due := false;
  end;
end;

startstate "link up"
begin
  next_transmit_seq := 0;
  ackd_seq := SEQ_SPACE - 1;
  undefine replay_buffer;
  next_data := 0;
  replaying := false;
  undefine replay_seq;
  replay_num := 0;
  retrain_seen := false;
  tlp_link.count := 0;
  undefine tlp_link.slot;
  dllp_link.count := 0;
  undefine dllp_link.slot;
  next_rcv_seq := 0;
  nak_scheduled := false;
  ack_due := false;
  expected_data := 0;
end;

-- transmitter rules

rule "send new TLP"
  !replaying & outstanding() < WINDOW & tlp_link.count < LINK_DEPTH
==>
begin
  replay_buffer[next_transmit_seq] := next_data;
  push_tlp(true, next_transmit_seq, next_data);
  next_transmit_seq := seq_add(next_transmit_seq, 1);
  next_data := (next_data + 1) % DATA_SPACE;
end;

rule "replay one TLP"
  replaying & tlp_link.count < LINK_DEPTH
==>
begin
  push_tlp(true, replay_seq, replay_buffer[replay_seq]);
  replay_seq := seq_add(replay_seq, 1);
  if replay_seq = next_transmit_seq then
    replaying := false;
    undefine replay_seq;
  end;
end;

rule "replay timer expires"
  !replaying & outstanding() > 0
==>
begin
  start_replay();
end;

rule "transmitter takes Ack or Nak"
  dllp_link.count > 0
==>
var
  seq: seq_t;
  progress: seq_t;
  sent_distance: seq_t;
begin
  seq := dllp_link.slot[0].seq;
  sent_distance := seq_distance(seq, seq_add(next_transmit_seq, SEQ_SPACE - 1));
  progress := seq_distance(ackd_seq, seq);
  assert sent_distance < HALF_SPACE "Ack or Nak names a TLP never sent";
  assert progress <= outstanding() "Ack or Nak older than ACKD_SEQ";

  -- purge what it acknowledges
  if progress > 0 then
    assert seq_distance(seq, seq_add(next_rcv_seq, SEQ_SPACE - 1)) < HALF_SPACE "entry freed before the receiver took it";
    for i: 1..WINDOW do
      if i <= progress then
        undefine replay_buffer[seq_add(ackd_seq, i)];
      end;
    end;
    ackd_seq := seq;
    replay_num := 0;
    if replaying then
      if outstanding() = 0 then
        replaying := false;
        undefine replay_seq;
      elsif seq_distance(replay_seq, next_transmit_seq) > outstanding() then
        replay_seq := seq_add(ackd_seq, 1);
      end;
    end;
  end;

  -- Nak replays the rest
  if dllp_link.slot[0].kind = NAK & outstanding() > 0 then
    start_replay();
  end;

  remove_dllp(0);
end;

-- link faults

ruleset position: position_t do
  rule "link drops TLP"
    position < tlp_link.count
  ==>
  begin
    remove_tlp(position);
  end;

  rule "link corrupts TLP"
    position < tlp_link.count & tlp_link.slot[position].good
  ==>
  begin
    tlp_link.slot[position].good := false;
    undefine tlp_link.slot[position].seq;
    undefine tlp_link.slot[position].data;
  end;

  rule "link drops DLLP"
    position < dllp_link.count
  ==>
  begin
    remove_dllp(position);
  end;
end;

-- receiver rules

ruleset staging_full: boolean do
  rule "receiver takes TLP"
    tlp_link.count > 0 & dllp_link.count < LINK_DEPTH
  ==>
  var
    tlp: tlp_t;
  begin
    tlp := tlp_link.slot[0];
    remove_tlp(0);
    if !tlp.good then
      reject_tlp();
    elsif tlp.seq = next_rcv_seq then
      if staging_full then
        reject_tlp();
      else
        assert tlp.data = expected_data "TLP delivered out of order or twice";
        expected_data := (expected_data + 1) % DATA_SPACE;
        next_rcv_seq := seq_add(next_rcv_seq, 1);
        nak_scheduled := false;
        ack_due := true;
      end;
    elsif seq_distance(tlp.seq, seq_add(next_rcv_seq, SEQ_SPACE - 1)) < HALF_SPACE then
      ack_due := true;
    else
      reject_tlp();
    end;
  end;
end;

rule "Ack coalescing timer expires"
  ack_due & dllp_link.count < LINK_DEPTH
==>
begin
  push_dllp(ACK, seq_add(next_rcv_seq, SEQ_SPACE - 1));
  ack_due := false;
end;

-- checks

invariant "receiver within the transmit window"
  seq_distance(ackd_seq, next_rcv_seq) >= 1 & seq_distance(ackd_seq, next_rcv_seq) <= outstanding() + 1;

invariant "replay pointer inside the outstanding TLPs"
  replaying -> (seq_distance(ackd_seq, replay_seq) >= 1 & seq_distance(ackd_seq, replay_seq) <= outstanding());

liveness "every outstanding TLP can be acknowledged"
  outstanding() = 0 & tlp_link.count = 0 & dllp_link.count = 0;
