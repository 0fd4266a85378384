-- Scheduler grant pipeline, cycle by cycle
--
-- Each source holds its queued packets in arrival order, which stands for its
-- per-destination header queues: a packet is a candidate when no older packet
-- of its source shares a destination with it. Every destination has one
-- transfer slot. In each cycle the candidates are checked against the busy
-- vector, with last cycle's grant bypassed into the check because the busy
-- vector takes it only in the following cycle. Each free destination picks an
-- eligible source with its own round-robin pointer, a candidate picked by all
-- its destinations wins, and the final pointer grants one winner. When
-- candidates are eligible but none wins, the final pointer grants an eligible
-- one anyway. The oldest candidate of each source ages, and after AGE cycles
-- as a candidate it joins the aged list. The oldest aged candidate reserves
-- its destinations. A reserved free destination admits another packet when
-- the packet is shorter than the longest counted transfer still running on
-- the reserved set, or when it is a fresh unicast for an idle link while
-- another reserved destination is busy. A transfer admitted only by the
-- idle-link rule is not counted, and a link stays busy for DRAIN cycles
-- after its transfer while it sends its last words. A unicast is fresh until
-- it is a candidate while its link is not idle. A holder that has held the
-- reservation for TENURE cycles without its grant goes to the back of the
-- aged list, so the next aged candidate reserves and the old holder reserves
-- again only in its turn. After each cycle at most one new packet arrives, at
-- any source with room.
--
-- Checked: no destination is granted while it still has a transfer, packets
-- of one source reach each destination in arrival order, a fresh unicast for
-- an idle link is eligible unless the holder's whole set is free, the tenure
-- runs out only on a holder whose set has two links, and a watched packet
-- (any one, chosen when it arrives) waits no more than BOUND - 1 cycles as a
-- candidate. Since any packet may be the watched one, the bound also rules
-- out deadlock and livelock. BOUND is the smallest value that passes, and
-- TENURE the smallest that passes the tenure check.
--
-- The highest LINKS destinations are links. With one link in the set the
-- bound holds. With two, fresh unicasts that reach each link as it goes idle
-- while the other link is busy keep the set from ever being free together,
-- which is the conflict between the unicast latency and the multicast wait
-- that the design accepts. IDLE_ONCE, one idle admission per link per
-- reservation, would end that but refuses a fresh unicast for an idle link.
-- IDLE_COUNTED, counting idle admissions in the longest transfer, also holds
-- the bound at these sizes, but lets the longest transfer grow, which the
-- argument for the bound in the specification cannot allow. Without a tenure
-- limit the starving multicast keeps the reservation, and with three sources
-- an aged unicast of the third waits behind it for ever. With the limit only
-- the multicast itself starves, and WATCH_CONFLICT false keeps the watch off
-- it and off any packet of its source queued behind it, so that the bound
-- speaks for every other packet.
--
-- With AGE_ALL false only multicasts age, as first specified. Two sources
-- then need AGE of at least the longest transfer plus the two cycles from a
-- grant to the start of its transfer, and with three sources no age limit
-- helps: two sources that take turns with multicasts to the same set keep it
-- reserved, since each multicast ages while the other one's runs, and a
-- unicast of the third source to that set is never admitted. ADMIT_LAG shows
-- that the reservation rule must see the longest transfer as it is at the
-- grant.
--
-- The lowest OFFER_ONE sources stand for Ethernet engines, which offer one
-- candidate at a time: the same one while its destinations are free, else
-- the next candidate in turn, decided a cycle ahead. With IN_ORDER the other
-- sources offer only their oldest packet, every cycle. With TURNS a
-- destination freed in the last TURN_WAIT cycles and not reserved has a
-- turn: the first source at or after its pointer that waits for it, a
-- one-at-a-time source when it holds a unicast candidate for it and any
-- other when it requests it. While the turn is a one-at-a-time source's,
-- other requests for the destination are not eligible, and that source
-- offers its unicast next. The fairness check counts the grants that take
-- the destination of a watched unicast of a one-at-a-time source, while it
-- is a candidate and the destination is not reserved, and fails at
-- PASS_BOUND of them. HOLD false lets a turn only steer the offer, and
-- JUMP_ANY offers the source's oldest packet for the destination on its
-- turn, candidate or not, which breaks order. In these runs BOUND is a
-- guard against deadlock and livelock, not the smallest bound. TURN_WAIT is
-- 1 here because the model's offer is decided one cycle ahead, against about
-- five cycles from a free to a checked request in the core.
--
-- Left out: egress room (every transfer runs at full speed, one word per
-- cycle, so the rule that an admitted packet fits the free egress space is
-- always met), the request and pick register stages of the implementation
-- (the grant loop here sees every candidate of the same cycle, the longest
-- transfer on the reserved set without delay, and falls back at once),
-- the core's round-robin order of the reservation by source number (the
-- model keeps the aged list in ageing order, and both give each waiting aged
-- candidate one turn before the old holder's next), the cycle between two
-- holders, header reading and queue overflow with its rescan (a source takes a new
-- packet only while it holds fewer than SLOTS), drops other than an empty set
-- at the grant, and the crossbar and buffer release beyond freeing a
-- destination when its transfer ends. Every source may send fresh unicasts,
-- as the Ethernet ports do. Packets are 1 or 2 cycles long in the
-- committed runs, which have two sources with two queued packets each, three
-- sources with one each, two sources with one each and three destinations,
-- and three sources with one each and two links. Port-down events are checked in a run of their own without
-- the wait count. Lengths of 3 cycles with every candidate ageing, and three
-- sources with three destinations, did not finish in five minutes.

const
  NS: 2;                  -- sources
  ND: 2;                  -- destinations
  SLOTS: 2;               -- queued packets per source
  MAXLEN: 2;              -- packet length in cycles
  AGE: 4;                 -- age limit in cycles
  BOUND: 15;              -- smallest wait bound that holds
  DOWNS: 0;               -- port-down events
  WATCH: true;            -- follow one packet's wait
  REJOIN: false;          -- a port that went down may come back
  LINKS: 1;               -- destinations that are links, the highest ones
  DRAIN: 1;               -- cycles a link sends after its transfer ends
  TENURE: 8;              -- cycles a holder keeps the reservation, 0 = until granted
  CHECK_TENURE: true;     -- the tenure runs out only on a set with two links
  WATCH_CONFLICT: true;   -- false: never watch a multicast with two links or
                          -- a packet of its source queued behind it
  OFFER_ONE: 0;           -- sources, the lowest, that offer one candidate at a time
  IN_ORDER: false;        -- the other sources offer only their oldest packet
  TURNS: true;            -- a freed destination waits for the first waiting source
  TURN_WAIT: 1;           -- cycles after a free in which the turn holds others back
  PASS_BOUND: 2;          -- smallest bound on grants that pass a waiting unicast
  CHECK_FAIR: true;       -- a waiting unicast is passed over fewer than PASS_BOUND times

  -- Rules that the design rejected
  SHARED_POINTER: false;  -- one round-robin pointer for every destination
  ADMIT_IF_FITS: false;   -- reserved destination admits any packet that fits
  NO_BYPASS: false;       -- last grant not bypassed into the check
  ADMIT_LAG: 0;           -- longest transfer seen this many cycles late
  AGE_ALL: true;          -- false: only multicasts age and reserve
  IDLE_ADMIT: true;       -- false: no admission of fresh unicasts to idle links
  IDLE_COUNTED: false;    -- an idle-link admission counts in the longest transfer
  IDLE_ONCE: false;       -- one idle-link admission per link per reservation
  CHECK_IDLE: true;       -- a fresh unicast for an idle link is never refused
  JUMP_ANY: false;        -- a turn offers the oldest packet for the destination,
                          -- candidate or not
  HOLD: true;             -- false: a turn only steers its holder's offer

type
  Src: 0..NS-1;
  Dst: 0..ND-1;
  Len: 1..MAXLEN;
  Rem: 0..MAXLEN;
  Slot: 0..SLOTS-1;
  Wide: -64..64;
  Mask: array [Dst] of boolean;

  Packet: record
    mask: Mask;
    len: Len;
    age: 0..AGE;           -- multicast candidates only
    stale: boolean;        -- a candidate while its link was not idle
    watched: boolean;      -- ghost
  end;

  Queue: record
    count: 0..SLOTS;
    pkt: array [Slot] of Packet;
  end;

  Grant: record
    valid: boolean;
    mask: Mask;
    len: Len;
    counted: boolean;
  end;

  Ref: record
    valid: boolean;
    s: Src;
    k: Slot;
  end;

var
  queue: array [Src] of Queue;
  rem: array [Dst] of Rem;          -- cycles left of the running transfer
  drain: array [Dst] of 0..DRAIN;   -- link still sending after its transfer
  counted: array [Dst] of boolean;  -- running transfer counts for admission
  idle_done: array [Dst] of boolean;  -- idle admission made this reservation
  res_src: Src;                     -- holder of the last cycle
  res_had: boolean;
  up: array [Dst] of boolean;
  ptr: array [Dst] of Src;
  fptr: Src;
  last: Grant;                      -- granted last cycle, not yet in rem
  agedq: array [Src] of Src;        -- aged multicasts in ageing order
  agedn: 0..NS;
  watching: boolean;                -- ghost
  wait: 0..BOUND;                   -- ghost
  held: 0..TENURE;                  -- cycles the present holder has held
  downs: 0..DOWNS;
  between: boolean;                 -- cycle done, arrivals next
  offer: array [Src] of Slot;       -- slot offered by a one-at-a-time source
  jumped: array [Src] of boolean;   -- that offer was made for a turn
  freed: array [Dst] of 0..TURN_WAIT;  -- cycles since the destination freed
  passes: 0..PASS_BOUND;            -- ghost: grants that passed the watched unicast

-- Packet helpers
function count_of(m: Mask): Wide;
var n: Wide;
begin
  n := 0;
  for d: Dst do if m[d] then n := n + 1; end; end;
  return n;
end;

function overlaps(a: Mask; b: Mask): boolean;
begin
  return exists d: Dst do a[d] & b[d] end;
end;

-- Candidate: at the head of every queue it waits in
function candidate(s: Src; k: Slot): boolean;
begin
  if k >= queue[s].count then return false; end;
  if IN_ORDER & s >= OFFER_ONE then return k = 0; end;
  for j := 0 to SLOTS-1 do
    if j < k then
      if overlaps(queue[s].pkt[j].mask, queue[s].pkt[k].mask) then return false; end;
    end;
  end;
  return true;
end;

function effective(s: Src; k: Slot): Mask;
var m: Mask;
begin
  for d: Dst do m[d] := queue[s].pkt[k].mask[d] & up[d]; end;
  return m;
end;

function multicast(s: Src; k: Slot): boolean;
begin
  return count_of(queue[s].pkt[k].mask) >= 2;
end;

function is_link(d: Dst): boolean;
begin
  return d >= ND - LINKS;
end;

-- Links in a set
function links_in(m: Mask): Wide;
var n: Wide;
begin
  n := 0;
  for d: Dst do if m[d] & is_link(d) then n := n + 1; end; end;
  return n;
end;

-- A unicast to a link, and which link
function link_unicast(m: Mask): Wide;
begin
  if count_of(m) != 1 then return -1; end;
  for d: Dst do
    if m[d] & is_link(d) then return d; end;
  end;
  return -1;
end;

-- Candidates that age: multicasts, or with AGE_ALL the oldest candidate of
-- each source whatever its set
function ages(s: Src; k: Slot): boolean;
begin
  if !AGE_ALL then return multicast(s, k); end;
  for j: Slot do
    if j < k then
      if candidate(s, j) then return false; end;
    end;
  end;
  return true;
end;

-- Each source has at most one multicast candidate, because two candidates of
-- one source have disjoint sets and there are at most three destinations.
function aged_slot(s: Src): Wide;
begin
  for k: Slot do
    if candidate(s, k) then
      if ages(s, k) & queue[s].pkt[k].age = AGE then return k; end;
    end;
  end;
  return -1;
end;

function busy(d: Dst): boolean;
begin
  return rem[d] > 0 | (!NO_BYPASS & last.valid & last.mask[d]);
end;

-- free, and the link has sent its last words; with turns a link is idle
-- only once its turn has ended, as in the core
function idle(d: Dst): boolean;
begin
  return is_link(d) & !busy(d) & drain[d] = 0 & (OFFER_ONE = 0 | !TURNS | freed[d] = TURN_WAIT);
end;

-- Reservation of the oldest aged multicast
function holder(): Ref;
var r: Ref; k: Wide;
begin
  undefine r;
  r.valid := false;
  if agedn > 0 then
    k := aged_slot(agedq[0]);
    assert k >= 0 "reservation without an aged multicast";
    r.valid := true;
    r.s := agedq[0];
    r.k := k;
  end;
  return r;
end;

function reserved(d: Dst; h: Ref): boolean;
begin
  return h.valid & queue[h.s].pkt[h.k].mask[d] & up[d];
end;

-- Longest transfer still running on the reserved set, in cycles
function longest(h: Ref): Wide;
var n: Wide;
begin
  n := 0;
  for d: Dst do
    if reserved(d, h) then
      if counted[d] & rem[d] > n then n := rem[d]; end;
      if last.valid & last.counted & last.mask[d] & last.len > n then n := last.len; end;
    end;
  end;
  return n;
end;

-- Cyclic order from a pointer
function order(p: Src; i: Wide): Src;
begin
  return (p + i) % NS;
end;

-- The packet that a one-at-a-time source offers on its turn for d: its
-- unicast candidate for d, or with JUMP_ANY its oldest packet for d
function turn_slot(s: Src; d: Dst): Wide;
begin
  for k: Slot do
    if k < queue[s].count then
      if JUMP_ANY then
        if queue[s].pkt[k].mask[d] then return k; end;
      elsif candidate(s, k) & count_of(queue[s].pkt[k].mask) = 1 & queue[s].pkt[k].mask[d] then
        return k;
      end;
    end;
  end;
  return -1;
end;

-- A source that offers all its candidates waits for d when one of them has d
function requests(s: Src; d: Dst): boolean;
begin
  return up[d] & exists k: Slot do candidate(s, k) & queue[s].pkt[k].mask[d] end;
end;

-- Turn of a destination freed in the last TURN_WAIT cycles and not reserved:
-- the first source at or after its pointer that waits for it, a
-- one-at-a-time source through its waiting vector and any other through its
-- request. Only a one-at-a-time source's turn holds other requests back, so
-- -1 is returned when no turn does.
function turn_of(d: Dst; h: Ref): Wide;
var p: Src;
begin
  if OFFER_ONE = 0 | !TURNS then return -1; end;
  if busy(d) | freed[d] = TURN_WAIT | reserved(d, h) | !up[d] then return -1; end;
  for i := 0 to NS-1 do
    p := order(ptr[d], i);
    if p < OFFER_ONE then
      if turn_slot(p, d) >= 0 then return p; end;
    elsif requests(p, d) then
      return -1;
    end;
  end;
  return -1;
end;

-- A fresh unicast for an idle reserved link, while another destination of
-- the reserved set is busy
function idle_admit(s: Src; k: Slot; d: Dst; h: Ref): boolean;
begin
  if !IDLE_ADMIT then return false; end;
  if link_unicast(queue[s].pkt[k].mask) != d then return false; end;
  if queue[s].pkt[k].stale | !idle(d) then return false; end;
  if IDLE_ONCE & idle_done[d] then return false; end;
  return exists e: Dst do e != d & reserved(e, h) & busy(e) end;
end;

function eligible(s: Src; k: Slot; h: Ref): boolean;
var m: Mask; mine: boolean; admit: boolean; t: Wide;
begin
  if s < OFFER_ONE & k != offer[s] then return false; end;
  if !candidate(s, k) & !(JUMP_ANY & s < OFFER_ONE & jumped[s] & k < queue[s].count) then return false; end;
  m := effective(s, k);
  if count_of(m) = 0 then return false; end;
  mine := h.valid & h.s = s & h.k = k;
  if ADMIT_IF_FITS then
    admit := true;
  else
    -- a late view of a falling count is at most ADMIT_LAG higher
    admit := h.valid & queue[s].pkt[k].len < longest(h) + ADMIT_LAG;
  end;
  for d: Dst do
    if m[d] then
      if busy(d) then return false; end;
      if reserved(d, h) & !mine & !admit & !idle_admit(s, k, d, h) then return false; end;
      t := turn_of(d, h);
      if HOLD & t >= 0 & t != s then return false; end;
    end;
  end;
  return true;
end;

-- Eligible only through the idle-link rule
function idle_used(s: Src; k: Slot; h: Ref): boolean;
var m: Mask;
begin
  m := effective(s, k);
  if h.valid & h.s = s & h.k = k then return false; end;
  if !ADMIT_IF_FITS & h.valid & queue[s].pkt[k].len < longest(h) + ADMIT_LAG then return false; end;
  if ADMIT_IF_FITS then return false; end;
  return exists d: Dst do m[d] & reserved(d, h) end;
end;

function counting(): boolean;
begin
  for s: Src do
    for k: Slot do
      if k < queue[s].count then
        if queue[s].pkt[k].watched then return candidate(s, k); end;
      end;
    end;
  end;
  return false;
end;

procedure remove(s: Src; k: Slot);
begin
  for j := 0 to SLOTS-1 do
    if j >= k & j + 1 < queue[s].count then
      queue[s].pkt[j] := queue[s].pkt[j+1];
    end;
  end;
  queue[s].count := queue[s].count - 1;
  undefine queue[s].pkt[queue[s].count];
end;

-- Leaving the queue, by grant or drop
procedure retire(s: Src; k: Slot);
var n: Wide;
begin
  if queue[s].pkt[k].watched then
    watching := false;
    undefine wait;
    passes := 0;
  end;
  if s < OFFER_ONE then
    if k < offer[s] then offer[s] := offer[s] - 1; end;
    if k = offer[s] then jumped[s] := false; end;
  end;
  if ages(s, k) & queue[s].pkt[k].age = AGE then
    n := 0;
    for i := 0 to NS-1 do
      if i < agedn then
        if agedq[i] != s then
          agedq[n] := agedq[i];
          n := n + 1;
        end;
      end;
    end;
    agedn := n;
    for i := 0 to NS-1 do
      if i >= agedn then undefine agedq[i]; end;
    end;
  end;
  remove(s, k);
end;

procedure grant(s: Src; k: Slot; via_idle: boolean);
var m: Mask;
begin
  m := effective(s, k);
  for j := 0 to SLOTS-1 do
    if j < k then
      assert !overlaps(queue[s].pkt[j].mask, queue[s].pkt[k].mask)
        "packets of one source out of order at a destination";
    end;
  end;
  for d: Dst do
    if m[d] & !SHARED_POINTER then ptr[d] := (s + 1) % NS; end;
  end;
  fptr := (s + 1) % NS;
  last.valid := true;
  last.mask := m;
  last.len := queue[s].pkt[k].len;
  last.counted := IDLE_COUNTED | !via_idle;
  if IDLE_ONCE & via_idle then
    for d: Dst do
      if m[d] then idle_done[d] := true; end;
    end;
  end;
  retire(s, k);
end;

-- Start
startstate "empty"
  for s: Src do
    queue[s].count := 0;
    undefine queue[s].pkt;
    agedq[s] := 0;
  end;
  undefine agedq;
  for d: Dst do
    rem[d] := 0;
    drain[d] := 0;
    counted[d] := false;
    idle_done[d] := false;
    up[d] := true;
    ptr[d] := 0;
  end;
  fptr := 0;
  res_src := 0;
  res_had := false;
  undefine last;
  last.valid := false;
  agedn := 0;
  watching := false;
  undefine wait;
  held := 0;
  downs := DOWNS;
  between := false;
  for s: Src do
    offer[s] := 0;
    jumped[s] := false;
  end;
  for d: Dst do freed[d] := 0; end;
  passes := 0;
end;

-- A new header reaches the queues at the end of a cycle
procedure arrive(s: Src; m: Mask; l: Len; w: boolean);
var k: Slot;
begin
  k := queue[s].count;
  queue[s].count := k + 1;
  queue[s].pkt[k].mask := m;
  queue[s].pkt[k].len := l;
  queue[s].pkt[k].age := 0;
  queue[s].pkt[k].stale := false;
  queue[s].pkt[k].watched := w;
  if w then
    watching := true;
    wait := 0;
    passes := 0;
  end;
end;

ruleset d: Dst do
  rule "port goes down"
    between & downs > 0 & up[d]
  ==>
  begin
    downs := downs - 1;
    up[d] := false;
  end;

  rule "port comes up"
    between & REJOIN & !up[d]
  ==>
  begin
    up[d] := true;
  end;
end;

procedure cycle();
var
  h: Ref;
  ok: array [Src] of array [Slot] of boolean;
  via: array [Src] of array [Slot] of boolean;
  eff: array [Src] of array [Slot] of Mask;
  pick: array [Dst] of Ref;
  any_eligible: boolean;
  chosen: Ref;
  p: Src;
  won: boolean;
  dropped: boolean;
  listed: boolean;
  n: Wide;
  turn: array [Dst] of Wide;
  was_busy: array [Dst] of boolean;
  ws: Wide;
  wk: Wide;
  om: Mask;
begin
  h := holder();
  for d: Dst do
    turn[d] := turn_of(d, h);
    was_busy[d] := busy(d);
  end;

  -- a new reservation may make one idle admission per link again
  if IDLE_ONCE then
    if !h.valid | !res_had | res_src != h.s then
      for d: Dst do idle_done[d] := false; end;
    end;
    res_had := h.valid;
    if h.valid then res_src := h.s; else res_src := 0; end;
  end;

  -- a unicast offered while its link is not idle is no longer fresh
  for s: Src do
    for j: Slot do
      if candidate(s, j) then
        n := link_unicast(queue[s].pkt[j].mask);
        if n >= 0 then
          if !idle(n) then queue[s].pkt[j].stale := true; end;
        end;
      end;
    end;
  end;

  -- eligibility against the busy vector and the reservation
  any_eligible := false;
  for s: Src do
    for j: Slot do
      ok[s][j] := eligible(s, j, h);
      if ok[s][j] then
        eff[s][j] := effective(s, j);
        via[s][j] := idle_used(s, j, h);
        any_eligible := true;
      else
        undefine eff[s][j];
        via[s][j] := false;
      end;
    end;
  end;

  -- a fresh unicast for an idle link may always compete for it, unless the
  -- holder's whole set is free and about to be granted
  if CHECK_IDLE then
    for s: Src do
      for j: Slot do
        if candidate(s, j) then
          n := link_unicast(queue[s].pkt[j].mask);
          if n >= 0 & (s >= OFFER_ONE | j = offer[s]) then
            if idle(n) & up[n] & !queue[s].pkt[j].stale then
              if !(reserved(n, h) & !(h.s = s & h.k = j)
                   & !(exists e: Dst do e != n & reserved(e, h) & busy(e) end)) then
                assert ok[s][j] "unicast for an idle link refused";
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- per-destination picks
  for d: Dst do
    undefine pick[d];
    pick[d].valid := false;
    for i := 0 to NS-1 do
      if SHARED_POINTER then p := order(fptr, i); else p := order(ptr[d], i); end;
      for j: Slot do
        if !pick[d].valid & ok[p][j] then
          if eff[p][j][d] then
            pick[d].valid := true;
            pick[d].s := p;
            pick[d].k := j;
          end;
        end;
      end;
    end;
  end;

  -- final pick among the winners, or any eligible candidate
  undefine chosen;
  chosen.valid := false;
  for i := 0 to NS-1 do
    p := order(fptr, i);
    for j: Slot do
      if !chosen.valid & ok[p][j] then
        won := true;
        for d: Dst do
          if eff[p][j][d] then
            if !(pick[d].valid & pick[d].s = p & pick[d].k = j) then won := false; end;
          end;
        end;
        if won then
          chosen.valid := true;
          chosen.s := p;
          chosen.k := j;
        end;
      end;
    end;
  end;
  if !chosen.valid & any_eligible then
    for i := 0 to NS-1 do
      p := order(fptr, i);
      for j: Slot do
        if !chosen.valid & ok[p][j] then
          chosen.valid := true;
          chosen.s := p;
          chosen.k := j;
        end;
      end;
    end;
  end;

  -- last cycle's grant takes its destinations, running transfers move on
  for d: Dst do
    if last.valid & last.mask[d] then
      assert rem[d] = 0 "destination granted to two transfers";
      rem[d] := last.len;
      counted[d] := last.counted;
      drain[d] := 0;
    elsif rem[d] > 0 then
      rem[d] := rem[d] - 1;
      if rem[d] = 0 then
        counted[d] := false;
        if is_link(d) then drain[d] := DRAIN; end;
      end;
    elsif drain[d] > 0 then
      drain[d] := drain[d] - 1;
    end;
  end;
  undefine last;
  last.valid := false;

  -- ageing of multicast candidates
  for s: Src do
    for j: Slot do
      if candidate(s, j) then
        if ages(s, j) & queue[s].pkt[j].age < AGE then
          queue[s].pkt[j].age := queue[s].pkt[j].age + 1;
        end;
      end;
    end;
  end;

  -- A grant that takes the destination of the watched unicast of a
  -- one-at-a-time source, while it is a candidate and the destination is not
  -- reserved, passes it over.
  if CHECK_FAIR & watching & chosen.valid then
    ws := -1;
    wk := -1;
    for s: Src do
      for j: Slot do
        if j < queue[s].count then
          if queue[s].pkt[j].watched then
            ws := s;
            wk := j;
          end;
        end;
      end;
    end;
    if ws >= 0 & ws < OFFER_ONE & ws != chosen.s then
      if candidate(ws, wk) & count_of(queue[ws].pkt[wk].mask) = 1 then
        for d: Dst do
          if queue[ws].pkt[wk].mask[d] & eff[chosen.s][chosen.k][d] & !reserved(d, h) then
            assert passes < PASS_BOUND - 1 "waiting unicast passed over past the bound";
            passes := passes + 1;
          end;
        end;
      end;
    end;
  end;

  -- grant and drops
  if chosen.valid then
    grant(chosen.s, chosen.k, via[chosen.s][chosen.k]);
  end;
  for s: Src do
    dropped := false;
    for j: Slot do
      if !dropped & candidate(s, j) then
        if count_of(effective(s, j)) = 0 then
          retire(s, j);
          dropped := true;
        end;
      end;
    end;
  end;

  -- A holder that has held for TENURE cycles without its grant goes to the
  -- back of the aged list, and the next aged candidate reserves.
  if TENURE > 0 then
    if h.valid & agedn > 0 & agedq[0] = h.s then
      if held = TENURE - 1 then
        if CHECK_TENURE then
          n := aged_slot(h.s);
          assert links_in(queue[h.s].pkt[n].mask) >= 2 "tenure ran out on a set with fewer than two links";
        end;
        p := agedq[0];
        for i := 0 to NS-2 do
          if i + 1 < agedn then agedq[i] := agedq[i+1]; end;
        end;
        agedq[agedn-1] := p;
        held := 0;
      else
        held := held + 1;
      end;
    else
      held := 0;
    end;
  end;

  -- newly aged multicasts join the reservation order
  for s: Src do
    if aged_slot(s) >= 0 then
      listed := false;
      for i := 0 to NS-1 do
        if i < agedn then
          if agedq[i] = s then listed := true; end;
        end;
      end;
      if !listed then
        agedq[agedn] := s;
        agedn := agedn + 1;
      end;
    end;
  end;

  -- Turn windows, and the next offer of each one-at-a-time source: the
  -- packet for a destination whose turn it holds, else the same packet while
  -- it is a candidate whose destinations are free, else the next candidate
  -- in turn.
  if OFFER_ONE > 0 & TURNS then
    for d: Dst do
      if was_busy[d] then freed[d] := 0;
      elsif freed[d] < TURN_WAIT then freed[d] := freed[d] + 1;
      end;
    end;
  end;
  for s: Src do
    if s < OFFER_ONE then
      n := -1;
      for d: Dst do
        if n < 0 & turn[d] = s then n := turn_slot(s, d); end;
      end;
      if n >= 0 then
        offer[s] := n;
        jumped[s] := true;
      else
        jumped[s] := false;
        listed := false;
        if candidate(s, offer[s]) then
          om := effective(s, offer[s]);
          listed := !(exists d: Dst do om[d] & busy(d) end);
        end;
        if !listed then
          n := -1;
          for i := 1 to SLOTS do
            if n < 0 & candidate(s, (offer[s] + i) % SLOTS) then n := (offer[s] + i) % SLOTS; end;
          end;
          if n >= 0 then offer[s] := n; else offer[s] := 0; end;
        end;
      end;
    end;
  end;

  -- watched packet, counted from the cycle in which it is a candidate
  if watching & counting() then
    assert wait < BOUND "watched packet waited past the bound";
    wait := wait + 1;
  end;
end;

-- Whether a new packet of source s may be watched. Without WATCH_CONFLICT the
-- watch skips a set with two links and a packet queued behind one.
function watchable(s: Src; a: Dst; b: Dst; all: boolean): boolean;
var m: Mask;
begin
  if WATCH_CONFLICT then return true; end;
  for d: Dst do m[d] := all | d = a | d = b; end;
  if links_in(m) >= 2 then return false; end;
  for k: Slot do
    if k < queue[s].count then
      if links_in(queue[s].pkt[k].mask) >= 2 & overlaps(queue[s].pkt[k].mask, m) then return false; end;
    end;
  end;
  return true;
end;

-- A cycle, then at most one new packet from any source
rule "cycle"
  !between
==>
begin
  cycle();
  between := true;
end;

rule "no packet arrives"
  between
==>
begin
  between := false;
end;

ruleset s: Src; l: Len; w: boolean do

  ruleset a: Dst; b: Dst do
    rule "packet arrives"
      between & queue[s].count < SLOTS & (!w | (WATCH & !watching & watchable(s, a, b, false)))
    ==>
    var m: Mask;
    begin
      for d: Dst do m[d] := (d = a) | (d = b); end;
      arrive(s, m, l, w);
      between := false;
    end;
  end;

  rule "broadcast arrives"
    ND > 2 & between & queue[s].count < SLOTS & (!w | (WATCH & !watching & watchable(s, 0, 0, true)))
  ==>
  var m: Mask;
  begin
    for d: Dst do m[d] := true; end;
    arrive(s, m, l, w);
    between := false;
  end;

end;
