-- Link controller replay and restart protocol, data from end 0 to end 1

const
  SEQ: 4;
  WINDOW: 2;
  REPLAY: 2;
  RXBUF: 1;
  CAP: 2;
  GHOST: 8;
  SESSIONS: 4;

type
  end_t: 0..1;
  seq_t: 0..SEQ-1;
  ghost_t: 0..GHOST-1;
  session_t: 0..SESSIONS-1;
  kind_t: enum { DATA, ACK, NAK, RESYNC, RESYNC_ACK };

  -- Ghost fields: the frame's place in the sending session, and that session's
  -- number (for an acknowledgement, the sender session the receiver is paired with).
  frame_t: record
    kind: kind_t;
    seq: seq_t;
    ghost: ghost_t;
    session: session_t;
  end;

  link_t: record
    count: 0..CAP;
    frame: array [0..CAP-1] of frame_t;
  end;

  phase_t: enum { DRAIN, WAIT_ACK, OPEN };
  control_t: enum { NONE, SEND_ACK, SEND_NAK };

  lane_t: record
    phase: phase_t;
    resync_ack_due: boolean;
  end;

  sender_t: record
    base: seq_t;
    next: seq_t;
    send: seq_t;
    ghost: ghost_t;
  end;

  receiver_t: record
    expect: seq_t;
    ghost: ghost_t;
    held: 0..RXBUF;
    nak_sent: boolean;
    control: control_t;
    pair: session_t;
    taken: ghost_t;
  end;

var
  lane: array [end_t] of lane_t;
  link: array [end_t] of link_t;
  tx: sender_t;
  rx: receiver_t;
  session: session_t;
  calm: boolean;

-- modular helpers

function distance(from: seq_t; upto: seq_t): 0..SEQ-1;
begin
  return (upto + SEQ - from) % SEQ;
end;

function plus(value: seq_t; step: 0..SEQ-1): seq_t;
begin
  return (value + step) % SEQ;
end;

function gplus(value: ghost_t; step: 0..GHOST-1): ghost_t;
begin
  return (value + step) % GHOST;
end;

-- link queues

procedure push(e: end_t; kind: kind_t; seq: seq_t; ghost: ghost_t; s: session_t);
begin
  assert link[e].count < CAP "push on a full link";
  link[e].frame[link[e].count].kind := kind;
  if kind = DATA | kind = ACK | kind = NAK then
    link[e].frame[link[e].count].seq := seq;
    link[e].frame[link[e].count].ghost := ghost;
    link[e].frame[link[e].count].session := s;
  end;
  link[e].count := link[e].count + 1;
end;

procedure push_handshake(e: end_t; kind: kind_t);
begin
  assert link[e].count < CAP "push on a full link";
  link[e].frame[link[e].count].kind := kind;
  link[e].count := link[e].count + 1;
end;

procedure remove(e: end_t; i: 0..CAP-1);
begin
  for j: 0..CAP-2 do
    if j >= i & j + 1 < link[e].count then
      link[e].frame[j] := link[e].frame[j + 1];
    end;
  end;
  link[e].count := link[e].count - 1;
  undefine link[e].frame[link[e].count];
end;

function holds(e: end_t; kind: kind_t): boolean;
begin
  for j: 0..CAP-1 do
    if j < link[e].count & link[e].frame[j].kind = kind then
      return true;
    end;
  end;
  return false;
end;

-- The RESYNC timer is longer than the round trip, so a new RESYNC goes out only
-- when the previous one and its answer have left the link.
function quiet(e: end_t): boolean;
begin
  return link[e].count = 0
       & !holds(1 - e, RESYNC_ACK)
       & !lane[1 - e].resync_ack_due;
end;

-- session state

procedure clear_half(e: end_t);
begin
  if e = 0 then
    undefine tx;
  else
    undefine rx;
  end;
end;

procedure open_half(e: end_t);
begin
  lane[e].phase := OPEN;
  if e = 0 then
    tx.base := 0;
    tx.next := 0;
    tx.send := 0;
    tx.ghost := 0;
    session := (session + 1) % SESSIONS;
  else
    rx.expect := 0;
    rx.ghost := 0;
    rx.held := 0;
    rx.nak_sent := false;
    rx.control := NONE;
    rx.taken := 0;
    -- a RESYNC comes from a sender that is not open, so the next session feeds us
    rx.pair := (session + 1) % SESSIONS;
  end;
end;

-- sender side of end 0

procedure take_ack(kind: kind_t; seq: seq_t; ghost: ghost_t; s: session_t);
var done: 0..SEQ-1; outstanding: 0..SEQ-1; sent: 0..SEQ-1;
begin
  assert s = session "acknowledgement from another session";
  done := distance(tx.base, seq);
  outstanding := distance(tx.base, tx.next);
  sent := distance(tx.base, tx.send);
  assert done <= outstanding "acknowledgement outside the window";
  assert ghost = gplus(tx.ghost, done) "acknowledgement of a frame the receiver has not taken";
  tx.base := seq;
  tx.ghost := gplus(tx.ghost, done);
  if kind = NAK | sent < done then
    tx.send := seq;
  end;
end;

-- receiver side of end 1

procedure take_data(seq: seq_t; ghost: ghost_t; s: session_t);
var back: 0..SEQ-1; ahead: 0..SEQ-1;
begin
  assert s = rx.pair "data frame from another session";
  back := distance(seq, rx.expect);
  ahead := distance(rx.expect, seq);
  if ahead = 0 then
    assert ghost = rx.ghost "frame accepted out of order";
    if rx.held < RXBUF then
      rx.held := rx.held + 1;
      rx.expect := plus(rx.expect, 1);
      rx.ghost := gplus(rx.ghost, 1);
      rx.nak_sent := false;
      rx.control := SEND_ACK;
    end;
  elsif back <= WINDOW then
    assert (rx.ghost + GHOST - ghost) % GHOST = back "duplicate taken for the wrong frame";
    if rx.control = NONE then
      rx.control := SEND_ACK;
    end;
  elsif ahead < WINDOW then
    assert (ghost + GHOST - rx.ghost) % GHOST = ahead "gap taken for the wrong frame";
    if !rx.nak_sent then
      rx.nak_sent := true;
      rx.control := SEND_NAK;
    end;
  else
    error "sequence number outside both windows";
  end;
end;

procedure take_corrupt(e: end_t);
begin
  if lane[e].phase = OPEN & e = 1 then
    if !rx.nak_sent then
      rx.nak_sent := true;
      rx.control := SEND_NAK;
    end;
  end;
end;

-- frame arrival at end e

procedure arrive(e: end_t; f: frame_t);
begin
  switch f.kind
  case DATA:
    assert e = 1 "data frame at the sending end";
    if lane[e].phase = OPEN then
      take_data(f.seq, f.ghost, f.session);
    end;
  case ACK, NAK:
    assert e = 0 "acknowledgement at the receiving end";
    if lane[e].phase = OPEN then
      take_ack(f.kind, f.seq, f.ghost, f.session);
    end;
  case RESYNC:
    switch lane[e].phase
    case DRAIN:
    case WAIT_ACK:
      assert !lane[e].resync_ack_due "second RESYNC before the answer to the first";
      lane[e].resync_ack_due := true;
    case OPEN:
      assert !lane[e].resync_ack_due "second RESYNC before the answer to the first";
      clear_half(e);
      open_half(e);
      lane[e].resync_ack_due := true;
    end;
  case RESYNC_ACK:
    switch lane[e].phase
    case DRAIN:
    case WAIT_ACK:
      open_half(e);
      if e = 1 then
        rx.pair := f.session;
      end;
    case OPEN:
      error "RESYNC_ACK at an open end";
    end;
  end;
end;

-- sizes

invariant "window within half the sequence space and the replay buffer"
  2 * WINDOW <= SEQ & WINDOW <= REPLAY;

invariant "replay buffer within the window"
  lane[0].phase != OPEN
  | (distance(tx.base, tx.next) <= WINDOW
     & distance(tx.base, tx.send) <= distance(tx.base, tx.next));

invariant "receive buffer within its space"
  lane[1].phase != OPEN | rx.held <= RXBUF;

invariant "every acknowledged frame is held or delivered"
  lane[1].phase != OPEN | gplus(rx.taken, rx.held) = rx.ghost;

invariant "idle session state cleared"
  (lane[0].phase = OPEN | isundefined(tx.base))
  & (lane[1].phase = OPEN | isundefined(rx.expect));

-- Every state can return, without another reset, to both ends open with nothing
-- outstanding, nothing held and nothing on the links.
liveness "progress"
  !calm
  | (lane[0].phase = OPEN & lane[1].phase = OPEN
     & tx.base = tx.next & rx.held = 0 & rx.control = NONE
     & link[0].count = 0 & link[1].count = 0
     & !lane[0].resync_ack_due & !lane[1].resync_ack_due);

startstate
begin
  for e: end_t do
    lane[e].phase := DRAIN;
    lane[e].resync_ack_due := false;
    link[e].count := 0;
    undefine link[e].frame;
  end;
  undefine tx;
  undefine rx;
  session := 0;
  calm := false;
end;

-- user ports

rule "user offers a frame"
  lane[0].phase = OPEN & distance(tx.base, tx.next) < WINDOW
==>
begin
  tx.next := plus(tx.next, 1);
end;

rule "user takes a frame"
  lane[1].phase = OPEN & rx.held > 0
==>
begin
  rx.held := rx.held - 1;
  rx.taken := gplus(rx.taken, 1);
end;

-- sender

rule "transmit data frame"
  lane[0].phase = OPEN & tx.send != tx.next
  & !lane[0].resync_ack_due & link[0].count < CAP
==>
begin
  push(0, DATA, tx.send, gplus(tx.ghost, distance(tx.base, tx.send)), session);
  tx.send := plus(tx.send, 1);
end;

rule "replay timeout"
  lane[0].phase = OPEN & tx.send != tx.base
==>
begin
  tx.send := tx.base;
end;

-- receiver

rule "transmit acknowledgement"
  lane[1].phase = OPEN & rx.control != NONE
  & !lane[1].resync_ack_due & link[1].count < CAP
==>
begin
  if rx.control = SEND_ACK then
    push(1, ACK, rx.expect, rx.ghost, rx.pair);
  else
    push(1, NAK, rx.expect, rx.ghost, rx.pair);
  end;
  rx.control := NONE;
end;

-- restart handshake

ruleset e: end_t do

  rule "send RESYNC"
    lane[e].phase != OPEN & quiet(e)
  ==>
  begin
    push_handshake(e, RESYNC);
    lane[e].phase := WAIT_ACK;
  end;

  rule "send RESYNC_ACK"
    lane[e].resync_ack_due & link[e].count < CAP
  ==>
  begin
    -- the answer tells the receiver which sender session follows it
    if e = 0 then
      push_handshake(e, RESYNC_ACK);
      if lane[0].phase = OPEN then
        link[0].frame[link[0].count - 1].session := session;
      else
        link[0].frame[link[0].count - 1].session := (session + 1) % SESSIONS;
      end;
    else
      push_handshake(e, RESYNC_ACK);
    end;
    lane[e].resync_ack_due := false;
  end;

  rule "domain reset"
    !calm
  ==>
  begin
    clear_half(e);
    lane[e].phase := DRAIN;
    lane[e].resync_ack_due := false;
  end;

end;

-- links, indexed by the sending end

ruleset e: end_t do

  rule "frame arrives"
    link[e].count > 0
  ==>
  var f: frame_t;
  begin
    f := link[e].frame[0];
    remove(e, 0);
    arrive(1 - e, f);
  end;

  rule "frame arrives corrupt"
    link[e].count > 0
  ==>
  begin
    remove(e, 0);
    take_corrupt(1 - e);
  end;

  ruleset i: 0..CAP-1 do
    rule "frame dropped"
      i < link[e].count
    ==>
    begin
      remove(e, i);
    end;
  end;

end;

rule "no more resets"
  !calm
==>
begin
  calm := true;
end;
