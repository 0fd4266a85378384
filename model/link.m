-- Board link credits, framing and link state, between two ends
--
-- Each end has a sender and a receiver. A frame is a start symbol, one data
-- symbol per credit unit and an end symbol (EOF, or EBD for a cut packet).
-- Credit words go in idle frames and inside frames, and carry the end's link
-- state, its sender's charged count (frames whose end symbol has gone), its
-- receiver's limit, which is the last seen charged count plus the free space
-- of its buffer, and a holding flag, set while that buffer holds committed
-- units. A frame lost on the wire is thus given back as soon as
-- a later credit word covers it. An idle frame cuts a frame left open by a
-- lost end symbol. Going down stops the forwarded clock, which flushes the
-- wire and takes the far end down too, and the counts restart at zero. An
-- end starts frames only once a credit word has shown the far end UP, since
-- an end in ALIGN takes none.
--
-- Checked: the receiver buffer never overflows, every credit word fits the
-- count window, a frame is delivered only if every one of its symbols arrived
-- (nothing merged from a neighbour), no frame of an earlier session is
-- delivered after a rejoin, a symbol that no state expects stops the run,
-- no end goes down for a credit stall while the far end is up, and from
-- every state the link can come back up with both windows full and nothing
-- in flight (which covers both leaks and deadlocks). A start symbol that
-- reaches an end in ALIGN or UP must open a frame there, which is the check
-- that no frame is lost at a join. Going down flushes the wire both ways, so
-- a start symbol reaches an end in ALIGN only if the far end came up and
-- sent it in the same join.
--
-- The stall timer has no time either. It may expire whenever the sender waits
-- for credit and the far end is not up, or when the exchange has settled
-- (nothing in flight from the sender, the far end has its ended count, and
-- the sender holds the far end's present limit and flag) with the flag
-- clear. That is what 40 us without a new limit means, when idle frames
-- carry a credit word every 80 ns. The router's own rule, which also times
-- a far end that is holding, is the specification's and is left out here,
-- like any other fault of a far end that stops freeing its buffer.
--
-- Left out: 8b/10b, alignment, deskew and fill symbols (a corrupted symbol is
-- a lost one), time (the align limit may expire at any time in ALIGN,
-- the down hold is longer than the far end's clock-loss detection, and the
-- silence limit is folded into framing loss), frame contents (the CRC-32 is
-- taken to catch every damaged frame), more than one credit word in flight
-- per direction, and order within a session beyond what the first-in
-- first-out wire gives, since nothing is ever resent. Power cycles and
-- framing losses together are limited to FAULTS, so that no reset can stand
-- in for recovery in the liveness check. With DUPLEX false only end 0 sends
-- frames, while both ends still send credit words. Frames both ways finish
-- in time only with a smaller buffer and without the liveness check.

const
  CAP: 3;                 -- receiver buffer in credit units
  MAXLEN: 2;              -- longest frame in credit units
  CHAN: 3;                -- symbols in flight per direction
  CWMAX: 1;               -- credit words in flight per direction
  MOD: 8;                 -- counts are three bits wide
  FAULTS: 1;              -- power cycles plus framing losses
  DUPLEX: false;          -- data frames both ways, or only from end 0
  CHECK_DRAIN: true;      -- false skips the liveness check (it is slow)
  FLAG_WORDS: true;       -- false: a settled sender reads the far end's flag directly (smaller)

  -- Variants that must fail
  CHARGE_OPEN_FRAME: false;   -- credit word also counts the frame still open
  LIMIT_FROM_FREED: false;    -- receiver grants the units it freed, ignoring charges
  IDLE_CUTS_FRAME: true;      -- false: an open frame waits for the next start symbol
  STALL_IGNORES_HOLD: false;  -- the stall timer also runs while the far end reports holding

  -- Join check
  CHECK_JOIN: true;           -- false leaves out the check that no frame is lost at a join

type
  Side: 0..1;
  Count: 0..MOD-1;
  Len: 1..MAXLEN;
  Units: 0..CAP;
  Wide: -32..32;
  LinkState: enum { OFF, DOWN, ALIGN, UP };
  Kind: enum { SOF, DATA, EOF, EBD, CW };

  Msg: record
    kind: Kind;
    damaged: boolean;      -- start symbol only, ghost
    stale: boolean;        -- start symbol only, ghost: sent before a reset
    idle: boolean;         -- credit word only, sent between frames
    holding: boolean;      -- credit word only, the receiver holds committed units
    state: LinkState;
    charged: Count;
    limit: Count;
  end;

  Chan: record
    count: 0..CHAN;
    slot: array [0..CHAN-1] of Msg;
  end;

  Sender: record
    open: boolean;
    len: Len;
    sent: 0..MAXLEN;
    charged: Count;        -- frames started
    limit: Count;
    far_holding: boolean;  -- flag of the last credit word taken
    far_up: boolean;       -- a credit word has shown the far end UP
  end;

  Receiver: record
    open: boolean;
    good: boolean;         -- ghost
    stale: boolean;        -- ghost
    units: Units;          -- open frame
    committed: Units;
    seen: Count;
    freed: Count;          -- variant only
  end;

  Port: record
    state: LinkState;
    heard: boolean;        -- far end went down after our clock stopped
    tx: Sender;
    rx: Receiver;
  end;

var
  port: array [Side] of Port;
  chan: array [Side] of Chan;   -- chan[e] carries the symbols sent by end e
  faults: 0..FAULTS;

-- Arithmetic
function wrap(x: Wide): Count;
begin
  return (x % MOD + MOD) % MOD;
end;

function occupancy(e: Side): Wide;
begin
  return port[e].rx.committed + port[e].rx.units;
end;

-- Charged count of the frames whose end symbol has gone
function ended(e: Side): Count;
begin
  if port[e].tx.open then
    return wrap(port[e].tx.charged - port[e].tx.len);
  else
    return port[e].tx.charged;
  end;
end;

function rxlimit(e: Side): Count;
begin
  if LIMIT_FROM_FREED then
    return wrap(port[e].rx.freed + CAP);
  else
    return wrap(port[e].rx.seen + CAP - occupancy(e));
  end;
end;

-- Signed credit left at the sender of end e
function credit(e: Side): Wide;
var d: Wide;
begin
  d := wrap(port[e].tx.limit - port[e].tx.charged);
  if d >= MOD / 2 then d := d - MOD; end;
  return d;
end;

function cwcount(e: Side): Wide;
var n: Wide;
begin
  n := 0;
  for i := 0 to CHAN-1 do
    if i < chan[e].count then
      if chan[e].slot[i].kind = CW then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Nothing of ours in flight, the far end has our ended count, and we hold its
-- present limit and flag
function settled(e: Side): boolean;
var f: Side;
begin
  f := 1 - e;
  return chan[e].count = 0 & port[f].rx.seen = ended(e) & port[e].tx.limit = rxlimit(f)
    & (!FLAG_WORDS | port[e].tx.far_holding = (port[f].rx.committed > 0));
end;

function far_holding(e: Side): boolean;
begin
  if FLAG_WORDS then
    return port[e].tx.far_holding;
  else
    return port[1-e].rx.committed > 0;
  end;
end;

function clock(e: Side): boolean;
begin
  return port[e].state = ALIGN | port[e].state = UP;
end;

-- Counts are compared only as differences, so each direction is shifted to
-- put the sender's charged count at zero. This keeps one state per class.
procedure normalize();
var f: Side; c: Count;
begin
  for e: Side do
    f := 1 - e;
    c := port[e].tx.charged;
    port[e].tx.charged := 0;
    port[e].tx.limit := wrap(port[e].tx.limit - c);
    port[f].rx.seen := wrap(port[f].rx.seen - c);
    if LIMIT_FROM_FREED then
      port[f].rx.freed := wrap(port[f].rx.freed - c);
    end;
    for i := 0 to CHAN-1 do
      if i < chan[e].count then
        if chan[e].slot[i].kind = CW then
          chan[e].slot[i].charged := wrap(chan[e].slot[i].charged - c);
        end;
      end;
      if i < chan[f].count then
        if chan[f].slot[i].kind = CW then
          chan[f].slot[i].limit := wrap(chan[f].slot[i].limit - c);
        end;
      end;
    end;
  end;
end;

-- Wire
procedure push(e: Side; m: Msg);
begin
  assert chan[e].count < CHAN "wire overflow";
  chan[e].slot[chan[e].count] := m;
  chan[e].count := chan[e].count + 1;
end;

procedure remove(e: Side; i: Wide);
begin
  for j := 0 to CHAN-2 do
    if j >= i & j + 1 < chan[e].count then
      chan[e].slot[j] := chan[e].slot[j+1];
    end;
  end;
  chan[e].count := chan[e].count - 1;
  undefine chan[e].slot[chan[e].count];
end;

procedure flush(e: Side);
begin
  chan[e].count := 0;
  undefine chan[e].slot;
end;

-- A lost symbol damages whichever frame is open at its place in the stream:
-- the nearest start symbol before it on the wire, or else the receiver's
-- open frame. A credit word lost between frames damages nothing.
procedure lose(e: Side; i: Wide);
var f: Side; k: Wide; found: boolean;
begin
  f := 1 - e;
  found := false;
  k := i - 1;
  while k >= 0 & !found do
    if chan[e].slot[k].kind = SOF then
      chan[e].slot[k].damaged := true;
      found := true;
    elsif chan[e].slot[k].kind = EOF | chan[e].slot[k].kind = EBD then
      found := true;
    end;
    k := k - 1;
  end;
  if !found & port[f].rx.open then
    port[f].rx.good := false;
  end;
  remove(e, i);
end;

-- Receiver
procedure drop_open(e: Side);
begin
  if LIMIT_FROM_FREED then
    port[e].rx.freed := wrap(port[e].rx.freed + port[e].rx.units);
  end;
  port[e].rx.open := false;
  port[e].rx.good := false;
  port[e].rx.stale := false;
  port[e].rx.units := 0;
end;

procedure deliver(e: Side);
var f: Side;
begin
  f := 1 - e;
  assert !port[e].rx.stale "frame from an earlier session delivered";
  port[e].rx.committed := port[e].rx.committed + port[e].rx.units;
  port[e].rx.units := 0;
  port[e].rx.open := false;
  port[e].rx.good := false;
  port[e].rx.stale := false;
end;

procedure receive(e: Side; m: Msg);
var f: Side;
begin
  f := 1 - e;
  switch port[e].state
  case OFF, DOWN:
    -- receiver held in reset, symbols ignored

  case ALIGN, UP:
    switch m.kind
    case CW:
      assert m.state = ALIGN | m.state = UP "credit word from an end that is not running";
      if m.state = ALIGN then
        assert m.charged = port[e].rx.seen "aligning end reports charged units";
      end;
      assert LIMIT_FROM_FREED | wrap(m.charged - port[e].rx.seen) <= CAP
        "charged count out of window";
      port[e].rx.seen := m.charged;
      port[e].tx.limit := m.limit;
      if m.state = UP then
        port[e].tx.far_up := true;
      end;
      if FLAG_WORDS then
        port[e].tx.far_holding := m.holding;
      end;
      assert credit(e) >= -CAP & credit(e) <= CAP "credit out of window";
      if port[e].state = ALIGN then
        port[e].state := UP;
      end;
      if IDLE_CUTS_FRAME & m.idle & port[e].rx.open then
        drop_open(e);   -- end symbol lost
      end;

    case SOF:
      if port[e].state = UP then
        if port[e].rx.open then
          drop_open(e);   -- end symbol lost
        end;
        port[e].rx.open := true;
        port[e].rx.good := !m.damaged;
        port[e].rx.stale := m.stale;
        port[e].rx.units := 0;
      end;

    case DATA:
      if port[e].state = UP & port[e].rx.open then
        assert occupancy(e) + 1 <= CAP "receiver buffer overflow";
        port[e].rx.units := port[e].rx.units + 1;
      end;

    case EBD:
      if port[e].state = UP & port[e].rx.open then
        drop_open(e);   -- sender cut the packet
      end;

    case EOF:
      if port[e].state = UP & port[e].rx.open then
        if port[e].rx.good then
          deliver(e);
        else
          drop_open(e);   -- CRC error
        end;
      end;

    else
      error "unexpected symbol";
    end;

  else
    error "unexpected link state";
  end;
end;

-- Link state
procedure clear_tx(e: Side);
begin
  port[e].tx.open := false;
  undefine port[e].tx.len;
  port[e].tx.sent := 0;
  port[e].tx.charged := 0;
  port[e].tx.limit := 0;
  port[e].tx.far_up := false;
  if FLAG_WORDS then
    port[e].tx.far_holding := false;
  else
    undefine port[e].tx.far_holding;
  end;
end;

-- Whatever this end sent before a reset is marked, so that its delivery
-- after the rejoin is caught.
procedure mark_stale(e: Side);
var f: Side;
begin
  f := 1 - e;
  for i := 0 to CHAN-1 do
    if i < chan[e].count then
      if chan[e].slot[i].kind = SOF then
        chan[e].slot[i].stale := true;
      end;
    end;
  end;
  if port[f].rx.open then
    port[f].rx.stale := true;
  end;
end;

-- Committed packets stay in the buffer across a rejoin and keep their space.
procedure go_down(e: Side);
var f: Side;
begin
  f := 1 - e;
  port[e].state := DOWN;
  mark_stale(e);
  flush(e);
  clear_tx(e);
  drop_open(e);
  port[e].rx.seen := 0;
  port[f].rx.seen := 0;
  if LIMIT_FROM_FREED then
    port[e].rx.freed := wrap(-port[e].rx.committed);
    port[f].rx.freed := wrap(-port[f].rx.committed);
  end;
  port[e].heard := (port[f].state = DOWN | port[f].state = OFF);
  if port[f].state = DOWN then
    port[f].heard := true;
  end;
end;

procedure power_off(e: Side);
var f: Side;
begin
  f := 1 - e;
  port[e].state := OFF;
  port[e].heard := false;
  mark_stale(e);
  flush(e);
  flush(f);
  clear_tx(e);
  drop_open(e);
  port[e].rx.committed := 0;
  port[e].rx.seen := 0;
  if LIMIT_FROM_FREED then port[e].rx.freed := 0; end;
end;

-- Start
startstate "both ends down"
  for e: Side do
    port[e].state := DOWN;
    port[e].heard := true;
    clear_tx(e);
    port[e].rx.open := false;
    port[e].rx.good := false;
    port[e].rx.stale := false;
    port[e].rx.units := 0;
    port[e].rx.committed := 0;
    port[e].rx.seen := 0;
    port[e].rx.freed := 0;
    chan[e].count := 0;
    undefine chan[e].slot;
  end;
  faults := FAULTS;
end;

ruleset e: Side do

  -- Sender
  ruleset l: Len do
    rule "start frame"
      (DUPLEX | e = 0) & port[e].state = UP & port[e].tx.far_up & !port[e].tx.open & credit(e) >= l
      & chan[e].count < CHAN
    ==>
    var m: Msg;
    begin
      port[e].tx.open := true;
      port[e].tx.len := l;
      port[e].tx.sent := 0;
      port[e].tx.charged := wrap(port[e].tx.charged + l);
      undefine m;
      m.kind := SOF;
      m.damaged := false;
      m.stale := false;
      push(e, m);
      normalize();
    end;
  end;

  rule "send data"
    port[e].state = UP & port[e].tx.open & port[e].tx.sent < port[e].tx.len & chan[e].count < CHAN
  ==>
  var m: Msg;
  begin
    undefine m;
    m.kind := DATA;
    push(e, m);
    port[e].tx.sent := port[e].tx.sent + 1;
  end;

  rule "send end"
    port[e].state = UP & port[e].tx.open & port[e].tx.sent = port[e].tx.len & chan[e].count < CHAN
  ==>
  var m: Msg;
  begin
    undefine m;
    m.kind := EOF;
    push(e, m);
    port[e].tx.open := false;
    undefine port[e].tx.len;
    port[e].tx.sent := 0;
  end;

  rule "send end bad"
    port[e].state = UP & port[e].tx.open & chan[e].count < CHAN
  ==>
  var m: Msg;
  begin
    undefine m;
    m.kind := EBD;
    push(e, m);
    port[e].tx.open := false;
    undefine port[e].tx.len;
    port[e].tx.sent := 0;
  end;

  -- Idle frame or in-frame credit word
  rule "send credit word"
    (port[e].state = ALIGN | port[e].state = UP) & chan[e].count < CHAN & cwcount(e) < CWMAX
  ==>
  var m: Msg;
  begin
    undefine m;
    m.kind := CW;
    m.idle := !port[e].tx.open;
    m.state := port[e].state;
    if CHARGE_OPEN_FRAME then
      m.charged := port[e].tx.charged;
    else
      m.charged := ended(e);
    end;
    m.limit := rxlimit(e);
    if FLAG_WORDS then
      m.holding := port[e].rx.committed > 0;
    end;
    push(e, m);
  end;

  -- Receiver
  rule "receive symbol"
    chan[1-e].count > 0
  ==>
  var m: Msg;
  begin
    m := chan[1-e].slot[0];
    remove(1-e, 0);
    receive(e, m);

    -- join check
    if CHECK_JOIN & m.kind = SOF & clock(e) then
      assert port[e].rx.open "frame lost at a join";
    end;
  end;

  rule "free a unit"
    port[e].rx.committed > 0
  ==>
  begin
    port[e].rx.committed := port[e].rx.committed - 1;
    if LIMIT_FROM_FREED then
      port[e].rx.freed := wrap(port[e].rx.freed + 1);
    end;
  end;

  -- Wire
  ruleset i: 0..CHAN-1 do
    rule "lose symbol"
      i < chan[e].count
    ==>
    begin
      lose(e, i);
    end;
  end;

  -- Link state
  rule "detect far clock loss"
    clock(e) & !clock(1-e)
  ==>
  begin
    go_down(e);
  end;

  rule "credit stall"
    port[e].state = UP & !port[e].tx.open & credit(e) < MAXLEN
    & (port[1-e].state != UP | (settled(e) & (STALL_IGNORES_HOLD | !far_holding(e))))
  ==>
  begin
    assert port[1-e].state != UP "credit stall on a far end that is up";
    go_down(e);
  end;

  rule "align limit"
    port[e].state = ALIGN
  ==>
  begin
    go_down(e);
  end;

  rule "leave down"
    port[e].state = DOWN & port[e].heard
  ==>
  begin
    port[e].state := ALIGN;
    port[e].heard := false;
  end;

  -- Faults
  rule "framing lost"
    faults > 0 & (port[e].state = ALIGN | port[e].state = UP)
  ==>
  begin
    faults := faults - 1;
    go_down(e);
  end;

  rule "power off"
    faults > 0 & port[e].state != OFF
  ==>
  begin
    faults := faults - 1;
    power_off(e);
  end;

  rule "power on"
    port[e].state = OFF
  ==>
  begin
    go_down(e);
  end;

end;

-- Properties
invariant "occupancy within capacity"
  forall e: Side do occupancy(e) <= CAP end;

liveness "link returns to up with the full window"
  !CHECK_DRAIN | forall e: Side do
    port[e].state = UP & !port[e].tx.open & chan[e].count = 0
    & !port[e].rx.open & port[e].rx.committed = 0 & credit(e) = CAP
  end;
