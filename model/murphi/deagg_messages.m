-- =============================================================================
-- deagg_messages.m : re-sequencer, lane and egress message protocol
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule variants
-- -----------------------------------------------------------------------------

const
  USERS          : 2;
  PORTS          : 1;
  BANKS          : 2;
  BANK_SLOTS     : 1;
  SLOTS          : 2;
  WINDOW         : 2;
  MODULUS        : 6;
  LANES          : 2;
  CONTEXTS       : 2;
  QUEUE_DEPTH    : 1;
  LIST_DEPTH     : 6;
  OUT_DEPTH      : 2;
  EGRESS_DEPTH   : 1;
  COUNT_MAX      : 12;
  CODEWORDS      : 4;

  -- Each switch set to true restores one rule exactly as the decisions word it.
  LITERAL_RESERVATION : false;
  LITERAL_SLIDE       : false;
  LITERAL_BINDING     : false;
  LITERAL_CONTEXT     : false;
  LITERAL_LOST        : false;
  LITERAL_TENTATIVE   : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  user_t     : scalarset(USERS);
  port_t     : scalarset(PORTS);
  slot_t     : 0..SLOTS-1;
  index_t    : 0..MODULUS-1;
  place_t    : 0..WINDOW-1;
  lane_t     : 0..LANES-1;
  context_t  : 0..CONTEXTS-1;
  count_t    : 0..COUNT_MAX;
  list_t     : 0..LIST_DEPTH;
  queue_t    : 0..QUEUE_DEPTH;

  place_state_t : enum { EMPTY, ALLOCATED, READY, LOST };
  slot_state_t  : enum { FREE, WRITING, STORED, ORPHAN };
  port_state_t  : enum { IDLE, HELD, STORING, DISCARDING };
  parse_t       : enum { CLOSED, OPEN, CUT };
  decision_t    : enum { D_STORE, D_HOLD, D_WINDOW, D_DUPLICATE, D_UNSYNCED, D_NO_SLOT };

  place_rec : record
    state : place_state_t;
    slot  : slot_t;
    first : boolean;
    last  : boolean;
  end;

  window_rec : record
    synced      : boolean;
    seen        : boolean;
    base        : index_t;
    place       : array [place_t] of place_rec;
    bound       : boolean;
    lane        : lane_t;
    context     : context_t;
    outstanding : count_t;
    queued      : count_t;
  end;

  slot_rec : record
    state    : slot_state_t;
    released : boolean;
    user     : user_t;
    index    : index_t;
  end;

  port_rec : record
    state : port_state_t;
    user  : user_t;
    index : index_t;
    first : boolean;
    last  : boolean;
    slot  : slot_t;
  end;

  entry_rec : record
    lost     : boolean;
    first    : boolean;
    last     : boolean;
    user     : user_t;
    context  : context_t;
    slot     : slot_t;
  end;

  mark_rec : record
    user     : user_t;
  end;

  lane_rec : record
    busy     : boolean;
    entry    : entry_rec;
    loaded   : boolean;
    user     : user_t;
    context  : context_t;
    state    : parse_t;
    out      : array [0..OUT_DEPTH-1] of mark_rec;
    count    : 0..OUT_DEPTH;
  end;

  carry_rec : record
    valid    : boolean;
    owner    : user_t;
    state    : parse_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  windows       : array [user_t] of window_rec;
  slots         : array [slot_t] of slot_rec;
  ports         : array [port_t] of port_rec;
  lists         : array [lane_t] of array [0..LIST_DEPTH-1] of entry_rec;
  list_count    : array [lane_t] of list_t;
  credits       : array [lane_t] of queue_t;
  queues        : array [lane_t] of array [0..QUEUE_DEPTH-1] of entry_rec;
  queue_count   : array [lane_t] of queue_t;
  lanes         : array [lane_t] of lane_rec;
  carry         : array [context_t] of carry_rec;
  context_used  : array [context_t] of boolean;
  next_lane     : lane_t;
  sent          : 0..CODEWORDS;
  egress        : array [0..EGRESS_DEPTH-1] of mark_rec;
  egress_count  : 0..EGRESS_DEPTH;
  free_message  : array [slot_t] of boolean;


-- -----------------------------------------------------------------------------
-- Index arithmetic
-- -----------------------------------------------------------------------------

function Distance(a : index_t; b : index_t) : index_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function PlaceIndex(base : index_t; p : place_t) : index_t;
begin
  return (base + (p + WINDOW - base % WINDOW) % WINDOW) % MODULUS;
end;

-- PSDUs are fixed by the index: {0, 1}, {2}, {3, 4} and {5} in every lap of six.
function PsduFirst(index : index_t) : boolean;
begin
  return index % 3 != 1;
end;

function PsduLast(index : index_t) : boolean;
begin
  return index % 3 != 0;
end;

-- -----------------------------------------------------------------------------
-- Slots and reservations
-- -----------------------------------------------------------------------------

function FreeCount() : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function PendingCount() : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state != FREE & slots[s].released then n := n + 1; endif;
  endfor;
  return n;
end;

function NeedsReservation(w : window_rec) : boolean;
begin
  if !w.synced then return false; endif;
  if w.place[w.base % WINDOW].state != EMPTY then return false; endif;
  return exists p : place_t do
    w.place[p].state = ALLOCATED | w.place[p].state = READY
  endexists;
end;

function Reservations() : count_t;
var n : count_t;
begin
  n := 0;
  for u : user_t do
    if NeedsReservation(windows[u]) then n := n + 1; endif;
  endfor;
  return n;
end;

function BankBusy(p : port_t; s : slot_t) : boolean;
begin
  return exists q : port_t do
    q != p & ports[q].state = STORING & ports[q].slot / BANK_SLOTS = s / BANK_SLOTS
  endexists;
end;

function HasEligibleSlot(p : port_t) : boolean;
begin
  return exists s : slot_t do slots[s].state = FREE & !BankBusy(p, s) endexists;
end;

function EligibleSlot(p : port_t) : slot_t;
begin
  for s : slot_t do
    if slots[s].state = FREE & !BankBusy(p, s) then return s; endif;
  endfor;
  error "no eligible slot";
end;

procedure FreeSlot(s : slot_t);
begin
  assert slots[s].state != FREE "slot freed twice";
  slots[s].state := FREE;
  slots[s].released := false;
  undefine slots[s].user;
  undefine slots[s].index;
end;

procedure ClearPlace(u : user_t; p : place_t);
begin
  windows[u].place[p].state := EMPTY;
  undefine windows[u].place[p].slot;
  undefine windows[u].place[p].first;
  undefine windows[u].place[p].last;
end;

-- -----------------------------------------------------------------------------
-- Lane binding and release entries
-- -----------------------------------------------------------------------------

procedure Bind(u : user_t);
var found : boolean;
begin
  found := false;
  for c : context_t do
    if !found & !context_used[c] then
      context_used[c] := true;
      windows[u].context := c;
      found := true;
    endif;
  endfor;
  assert found "no free carry context";
  windows[u].bound := true;
  windows[u].lane := next_lane;
  next_lane := (next_lane + 1) % LANES;
end;

procedure TryUnbind(u : user_t);
begin
  if windows[u].bound & windows[u].outstanding = 0 & windows[u].queued = 0 then
    context_used[windows[u].context] := false;
    windows[u].bound := false;
    undefine windows[u].lane;
    undefine windows[u].context;
  endif;
end;

procedure ReleaseEntry(u : user_t; e : entry_rec);
var l : lane_t;
    n : list_t;
    latest : boolean;
    entry : entry_rec;
begin
  entry := e;
  assert windows[u].synced "release of an unsynchronized user";

  if !windows[u].bound then
    if entry.lost | !entry.first then
      if LITERAL_BINDING then
        error "release of an unbound user that does not start a PSDU";
      endif;
      -- Nothing of the user is open anywhere, so the entry is dropped here.
      if !entry.lost then FreeSlot(entry.slot); endif;
      return;
    endif;
    Bind(u);
  endif;

  l := windows[u].lane;
  entry.context := windows[u].context;
  if !entry.lost & entry.first then
    assert windows[u].outstanding < COUNT_MAX "outstanding count overflow";
    windows[u].outstanding := windows[u].outstanding + 1;
  endif;

  n := list_count[l];
  if entry.lost & !LITERAL_LOST then
    -- A loss right after an earlier loss of the same user still in the list is
    -- merged into it, which bounds the list by two entries per slot plus one per user.
    latest := false;
    for k := LIST_DEPTH - 1 to 0 by -1 do
      if k < n & !latest then
        if lists[l][k].user = u then
          latest := true;
          if lists[l][k].lost then
            lists[l][k].last := lists[l][k].last | entry.last;
            return;
          endif;
        endif;
      endif;
    endfor;
  endif;
  assert n < LIST_DEPTH "release list overflow";
  lists[l][n] := entry;
  list_count[l] := n + 1;
  assert windows[u].queued < COUNT_MAX "queued count overflow";
  windows[u].queued := windows[u].queued + 1;
end;

procedure ReleasePlace(u : user_t; p : place_t; index : index_t);
var e : entry_rec;
begin
  undefine e;
  e.lost := false;
  e.first := windows[u].place[p].first;
  e.last := windows[u].place[p].last;
  e.user := u;
  e.slot := windows[u].place[p].slot;
  assert slots[e.slot].user = u & slots[e.slot].index = index "window points at another codeword";
  undefine slots[e.slot].index;
  slots[e.slot].released := true;
  ReleaseEntry(u, e);
end;

procedure ReleaseLost(u : user_t; index : index_t; last : boolean);
var e : entry_rec;
begin
  undefine e;
  e.lost := true;
  e.first := false;
  e.last := last;
  e.user := u;
  ReleaseEntry(u, e);
end;

-- -----------------------------------------------------------------------------
-- Window rules
-- -----------------------------------------------------------------------------

procedure Run(u : user_t);
var p : place_t;
begin
  p := windows[u].base % WINDOW;
  while windows[u].place[p].state = READY | windows[u].place[p].state = LOST do
    if windows[u].place[p].state = READY then
      ReleasePlace(u, p, windows[u].base);
    else
      ReleaseLost(u, windows[u].base, windows[u].place[p].last);
    endif;
    ClearPlace(u, p);
    windows[u].base := (windows[u].base + 1) % MODULUS;
    p := windows[u].base % WINDOW;
  endwhile;
end;

procedure Slide(u : user_t; index : index_t);
var old : index_t;
    target : index_t;
    at : index_t;
    p : place_t;
begin
  old := windows[u].base;
  target := (index + MODULUS - WINDOW + 1) % MODULUS;
  for k := 0 to WINDOW - 1 do
    if k < Distance(target, old) then
      at := (old + k) % MODULUS;
      p := at % WINDOW;
      switch windows[u].place[p].state
      case READY:
        ReleasePlace(u, p, at);
      case ALLOCATED:
        if LITERAL_SLIDE then
          ReleasePlace(u, p, at);
        else
          -- Still being written: released as lost, freed at its last beat.
          slots[windows[u].place[p].slot].state := ORPHAN;
          ReleaseLost(u, at, false);
        endif;
      case LOST:
        ReleaseLost(u, at, windows[u].place[p].last);
      case EMPTY:
        ReleaseLost(u, at, false);
      endswitch;
      ClearPlace(u, p);
    endif;
  endfor;
  windows[u].base := target;
  Run(u);
end;

-- Copy of Slide and Run without releases, for the first-beat decision
procedure SlideCopy(var w : window_rec; index : index_t);
var old : index_t;
    target : index_t;
    p : place_t;
begin
  old := w.base;
  target := (index + MODULUS - WINDOW + 1) % MODULUS;
  for k := 0 to WINDOW - 1 do
    if k < Distance(target, old) then
      p := ((old + k) % MODULUS) % WINDOW;
      w.place[p].state := EMPTY;
    endif;
  endfor;
  w.base := target;
  p := w.base % WINDOW;
  while w.place[p].state = READY | w.place[p].state = LOST do
    w.place[p].state := EMPTY;
    w.base := (w.base + 1) % MODULUS;
    p := w.base % WINDOW;
  endwhile;
end;

procedure DropHeld(u : user_t; keep_from : index_t);
var at : index_t;
begin
  for p : place_t do
    if windows[u].place[p].state != EMPTY then
      at := PlaceIndex(windows[u].base, p);
      if Distance(at, keep_from) >= WINDOW then
        if windows[u].place[p].state = ALLOCATED then
          slots[windows[u].place[p].slot].state := ORPHAN;
        else
          FreeSlot(windows[u].place[p].slot);
        endif;
        ClearPlace(u, p);
      endif;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- First beat
-- -----------------------------------------------------------------------------

function Admit(p : port_t; u : user_t; w : window_rec; index : index_t) : decision_t;
var others : count_t;
    need : count_t;
    enough : boolean;
    head : boolean;
begin
  head := w.synced & index = w.base;
  others := 0;
  for v : user_t do
    if v != u & NeedsReservation(windows[v]) then others := others + 1; endif;
  endfor;

  if LITERAL_RESERVATION then
    if head then
      enough := FreeCount() >= 1;
    else
      need := others;
      if NeedsReservation(w) then need := need + 1; endif;
      enough := FreeCount() > need;
    endif;
  else
    need := 1 + others;
    if w.synced & !head & w.place[w.base % WINDOW].state = EMPTY then
      need := need + 1;
    endif;
    -- A codeword held in a tentative window leaves one slot beyond the
    -- reservations, so that a synchronizing codeword always finds one.
    if !w.synced & !PsduFirst(index) & !LITERAL_TENTATIVE then
      need := need + 1;
    endif;
    enough := FreeCount() >= need;
  endif;

  if enough then
    if HasEligibleSlot(p) then return D_STORE; endif;
    return D_HOLD;
  endif;
  if PendingCount() > 0 then return D_HOLD; endif;
  return D_NO_SLOT;
end;

function Decide(p : port_t; u : user_t; index : index_t) : decision_t;
var w : window_rec;
    d : index_t;
begin
  w := windows[u];
  if w.synced then
    d := Distance(index, w.base);
    if d >= MODULUS / 2 then return D_WINDOW; endif;
    if d < WINDOW & w.place[index % WINDOW].state != EMPTY then return D_DUPLICATE; endif;
    if d >= WINDOW then SlideCopy(w, index); endif;
  elsif w.seen then
    d := Distance(index, w.base);
    if d >= MODULUS / 2 then return D_UNSYNCED; endif;
    if d < WINDOW & w.place[index % WINDOW].state != EMPTY then return D_DUPLICATE; endif;
  endif;
  return Admit(p, u, w, index);
end;

procedure ClearPort(p : port_t);
begin
  undefine ports[p].user;
  undefine ports[p].index;
  undefine ports[p].first;
  undefine ports[p].last;
  undefine ports[p].slot;
end;

procedure FirstBeat(p : port_t; u : user_t; index : index_t; first : boolean; last : boolean);
var decision : decision_t;
    s : slot_t;
    place : place_t;
    target : index_t;
begin
  decision := Decide(p, u, index);
  ports[p].user := u;
  ports[p].index := index;
  ports[p].first := first;
  ports[p].last := last;
  undefine ports[p].slot;
  place := index % WINDOW;

  switch decision
  case D_HOLD:
    ports[p].state := HELD;

  case D_WINDOW, D_DUPLICATE, D_UNSYNCED:
    ports[p].state := DISCARDING;
    ClearPort(p);

  case D_NO_SLOT:
    ports[p].state := DISCARDING;
    if windows[u].synced then
      if Distance(index, windows[u].base) >= WINDOW then Slide(u, index); endif;
      assert !(index = windows[u].base & NeedsReservation(windows[u]))
        "head of a user with a reserved slot discarded";
      windows[u].place[place].state := LOST;
      windows[u].place[place].last := last;
      Run(u);
    endif;
    ClearPort(p);

  case D_STORE:
    s := EligibleSlot(p);
    assert slots[s].state = FREE "slot allocated twice";
    slots[s].state := WRITING;
    slots[s].released := false;
    slots[s].user := u;
    slots[s].index := index;

    if windows[u].synced then
      if Distance(index, windows[u].base) >= WINDOW then Slide(u, index); endif;
    elsif first then
      if windows[u].seen then DropHeld(u, index); endif;
      windows[u].synced := true;
      windows[u].seen := false;
      windows[u].base := index;
    elsif !windows[u].seen | Distance(index, windows[u].base) >= WINDOW then
      target := (index + MODULUS - WINDOW + 1) % MODULUS;
      if windows[u].seen then DropHeld(u, target); endif;
      windows[u].seen := true;
      windows[u].base := target;
    endif;

    assert windows[u].place[place].state = EMPTY "window position allocated twice";
    windows[u].place[place].state := ALLOCATED;
    windows[u].place[place].slot := s;
    windows[u].place[place].first := first;
    windows[u].place[place].last := last;
    ports[p].state := STORING;
    ports[p].slot := s;
    undefine ports[p].first;
    undefine ports[p].last;
  endswitch;
end;

procedure LastBeat(p : port_t);
var s : slot_t;
    u : user_t;
    place : place_t;
begin
  if ports[p].state = STORING then
    s := ports[p].slot;
    u := ports[p].user;
    place := ports[p].index % WINDOW;
    if slots[s].state = ORPHAN then
      FreeSlot(s);
    else
      assert !slots[s].released "release overtook the writes of its codeword";
      assert slots[s].state = WRITING & slots[s].user = u & slots[s].index = ports[p].index
        "slot written by two codewords";
      slots[s].state := STORED;
      if !slots[s].released then
        assert windows[u].place[place].state = ALLOCATED & windows[u].place[place].slot = s
          "last beat that its window position does not expect";
        windows[u].place[place].state := READY;
        if windows[u].synced then Run(u); endif;
      endif;
    endif;
  endif;
  ports[p].state := IDLE;
  ClearPort(p);
end;

-- -----------------------------------------------------------------------------
-- Lanes
-- -----------------------------------------------------------------------------

procedure Retire(l : lane_t; u : user_t);
begin
  -- The credit and its user reach the re-sequencer at once. A later arrival
  -- only keeps the user bound longer.
  assert credits[l] < QUEUE_DEPTH "release credit beyond the lane queue";
  credits[l] := credits[l] + 1;
  assert windows[u].queued > 0 "credit for a user with nothing queued";
  windows[u].queued := windows[u].queued - 1;
  TryUnbind(u);
end;

procedure EndMark(l : lane_t);
var n : 0..OUT_DEPTH;
begin
  n := lanes[l].count;
  assert n < OUT_DEPTH "lane output overflow";
  lanes[l].out[n].user := lanes[l].user;
  lanes[l].count := n + 1;
  lanes[l].state := CLOSED;
  if !LITERAL_CONTEXT then
    carry[lanes[l].context].valid := false;
    undefine carry[lanes[l].context].owner;
    undefine carry[lanes[l].context].state;
  endif;
end;

procedure SaveContext(l : lane_t);
var c : context_t;
    u : user_t;
begin
  c := lanes[l].context;
  u := lanes[l].user;
  if LITERAL_CONTEXT | lanes[l].state != CLOSED then
    if !LITERAL_CONTEXT then
      assert windows[u].bound & windows[u].lane = l & windows[u].context = c
        "lane holds an open PSDU of a user bound elsewhere";
      assert !carry[c].valid | carry[c].owner = u "context overwritten for another user";
    endif;
    carry[c].valid := true;
    carry[c].owner := u;
    carry[c].state := lanes[l].state;
  endif;
  lanes[l].loaded := false;
  undefine lanes[l].user;
  undefine lanes[l].context;
  undefine lanes[l].state;
end;

procedure RestoreContext(l : lane_t; u : user_t; c : context_t);
begin
  lanes[l].loaded := true;
  lanes[l].user := u;
  lanes[l].context := c;
  if carry[c].valid then
    assert carry[c].owner = u "context restored from another user's state";
    lanes[l].state := carry[c].state;
  else
    lanes[l].state := CLOSED;
  endif;
end;

procedure Parse(l : lane_t; e : entry_rec);
begin
  if e.lost then
    if lanes[l].state = OPEN then lanes[l].state := CUT; endif;
    if lanes[l].state = CUT & e.last then EndMark(l); endif;
  elsif e.first then
    if lanes[l].state != CLOSED then EndMark(l); endif;
    lanes[l].state := OPEN;
    if e.last then EndMark(l); endif;
  elsif lanes[l].state != CLOSED & e.last then
    EndMark(l);
  endif;
end;

procedure TakeEntry(l : lane_t);
begin
  lanes[l].busy := true;
  lanes[l].entry := queues[l][0];
  for k := 0 to QUEUE_DEPTH - 1 do
    if k + 1 < QUEUE_DEPTH then queues[l][k] := queues[l][k + 1]; endif;
  endfor;
  undefine queues[l][QUEUE_DEPTH - 1];
  queue_count[l] := queue_count[l] - 1;
end;

procedure Process(l : lane_t);
var e : entry_rec;
    u : user_t;
begin
  e := lanes[l].entry;
  u := e.user;

  if !lanes[l].loaded | lanes[l].user != u | lanes[l].context != e.context then
    if lanes[l].loaded then SaveContext(l); endif;
    RestoreContext(l, u, e.context);
  endif;


  if !e.lost then
    assert slots[e.slot].state = STORED & slots[e.slot].released & slots[e.slot].user = u
      "released slot does not hold the expected codeword";
    assert !free_message[e.slot] "slot freed twice by the lanes";
    free_message[e.slot] := true;
  endif;

  Parse(l, e);
  if !LITERAL_CONTEXT then Retire(l, u); endif;
  lanes[l].busy := false;
  undefine lanes[l].entry;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

function SlotReferences(s : slot_t) : count_t;
var n : count_t;
begin
  n := 0;
  for u : user_t do
    for p : place_t do
      if (windows[u].place[p].state = ALLOCATED | windows[u].place[p].state = READY)
        & windows[u].place[p].slot = s then n := n + 1; endif;
    endfor;
  endfor;
  for l : lane_t do
    for k := 0 to LIST_DEPTH - 1 do
      if k < list_count[l] then
        if !lists[l][k].lost & lists[l][k].slot = s then n := n + 1; endif;
      endif;
    endfor;
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < queue_count[l] then
        if !queues[l][k].lost & queues[l][k].slot = s then n := n + 1; endif;
      endif;
    endfor;
    if lanes[l].busy then
      if !lanes[l].entry.lost & lanes[l].entry.slot = s then n := n + 1; endif;
    endif;
  endfor;
  if free_message[s] then n := n + 1; endif;
  return n;
end;

function LaneHoldsUser(l : lane_t; u : user_t) : boolean;
begin
  if exists k : 0..LIST_DEPTH-1 do k < list_count[l] & lists[l][k].user = u endexists then
    return true;
  endif;
  if exists k : 0..QUEUE_DEPTH-1 do k < queue_count[l] & queues[l][k].user = u endexists then
    return true;
  endif;
  if lanes[l].busy then
    if lanes[l].entry.user = u then return true; endif;
  endif;
  if lanes[l].loaded then
    if lanes[l].user = u & lanes[l].state != CLOSED then return true; endif;
  endif;
  return exists k : 0..OUT_DEPTH-1 do k < lanes[l].count & lanes[l].out[k].user = u endexists;
end;

function CreditTotal(l : lane_t) : count_t;
var n : count_t;
begin
  n := credits[l] + queue_count[l];
  if lanes[l].busy & !LITERAL_CONTEXT then n := n + 1; endif;
  return n;
end;

function Quiet() : boolean;
begin
  return (forall s : slot_t do slots[s].state = FREE endforall)
    & (forall p : port_t do ports[p].state = IDLE endforall)
    & (forall l : lane_t do list_count[l] = 0 & queue_count[l] = 0 & !lanes[l].busy
         & lanes[l].count = 0 endforall)
    & egress_count = 0;
end;

-- -----------------------------------------------------------------------------
-- Start state: every user unsynchronized, as after a core reset
-- -----------------------------------------------------------------------------

startstate "core reset"
begin
  undefine windows;
  for u : user_t do
    windows[u].synced := false;
    windows[u].seen := false;
    for p : place_t do windows[u].place[p].state := EMPTY; endfor;
    windows[u].bound := false;
    windows[u].outstanding := 0;
    windows[u].queued := 0;
  endfor;

  undefine slots;
  for s : slot_t do
    slots[s].state := FREE;
    slots[s].released := false;
    free_message[s] := false;
  endfor;

  undefine ports;
  for p : port_t do ports[p].state := IDLE; endfor;

  undefine lists;
  undefine queues;
  undefine lanes;
  for l : lane_t do
    list_count[l] := 0;
    queue_count[l] := 0;
    credits[l] := QUEUE_DEPTH;
    lanes[l].busy := false;
    lanes[l].loaded := false;
    lanes[l].count := 0;
  endfor;

  undefine carry;
  for c : context_t do
    carry[c].valid := false;
    context_used[c] := false;
  endfor;
  next_lane := 0;
  sent := 0;
  undefine egress;
  egress_count := 0;
end;

-- -----------------------------------------------------------------------------
-- Decoder pool
-- -----------------------------------------------------------------------------

-- The pool sends CODEWORDS codewords of any user and index, then only the
-- codewords that let every window drain.
function Draining(u : user_t; index : index_t) : boolean;
begin
  if windows[u].synced then return index = windows[u].base; endif;
  return PsduFirst(index);
end;

ruleset p : port_t; u : user_t; index : index_t do
  rule "first beat"
    ports[p].state = IDLE & (sent < CODEWORDS | Draining(u, index))
  ==>
    if sent < CODEWORDS then sent := sent + 1; endif;
    FirstBeat(p, u, index, PsduFirst(index), PsduLast(index));
  endrule;
endruleset;

ruleset p : port_t do
  rule "held beat retried"
    ports[p].state = HELD & Decide(p, ports[p].user, ports[p].index) != D_HOLD
  ==>
    FirstBeat(p, ports[p].user, ports[p].index, ports[p].first, ports[p].last);
  endrule;

  rule "last beat"
    ports[p].state = STORING | ports[p].state = DISCARDING
  ==>
    LastBeat(p);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Release path and lanes
-- -----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "release entry sent"
    list_count[l] > 0 & credits[l] > 0
  ==>
    assert queue_count[l] < QUEUE_DEPTH "lane queue overflow";
    queues[l][queue_count[l]] := lists[l][0];
    queue_count[l] := queue_count[l] + 1;
    credits[l] := credits[l] - 1;
    for k := 0 to LIST_DEPTH - 1 do
      if k + 1 < LIST_DEPTH then lists[l][k] := lists[l][k + 1]; endif;
    endfor;
    undefine lists[l][LIST_DEPTH - 1];
    list_count[l] := list_count[l] - 1;
  endrule;

  rule "lane takes entry"
    LITERAL_CONTEXT & !lanes[l].busy & queue_count[l] > 0
  ==>
    TakeEntry(l);
    Retire(l, lanes[l].entry.user);
  endrule;

  rule "lane finishes entry"
    LITERAL_CONTEXT & lanes[l].busy & lanes[l].count + 2 <= OUT_DEPTH
  ==>
    Process(l);
  endrule;

  rule "lane parses entry"
    !LITERAL_CONTEXT & queue_count[l] > 0 & lanes[l].count + 2 <= OUT_DEPTH
  ==>
    TakeEntry(l);
    Process(l);
  endrule;

  rule "lane output to egress"
    lanes[l].count > 0 & egress_count < EGRESS_DEPTH
  ==>
    egress[egress_count] := lanes[l].out[0];
    egress_count := egress_count + 1;
    for k := 0 to OUT_DEPTH - 1 do
      if k + 1 < OUT_DEPTH then lanes[l].out[k] := lanes[l].out[k + 1]; endif;
    endfor;
    undefine lanes[l].out[OUT_DEPTH - 1];
    lanes[l].count := lanes[l].count - 1;
  endrule;
endruleset;

rule "egress port accepts"
  egress_count > 0
==>
var m : mark_rec;
begin
  m := egress[0];
  assert windows[m.user].outstanding > 0 "done report for a user with no PSDU outstanding";
  windows[m.user].outstanding := windows[m.user].outstanding - 1;
  TryUnbind(m.user);
  for k := 0 to EGRESS_DEPTH - 1 do
    if k + 1 < EGRESS_DEPTH then egress[k] := egress[k + 1]; endif;
  endfor;
  undefine egress[EGRESS_DEPTH - 1];
  egress_count := egress_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Messages back to the re-sequencer
-- -----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "slot free"
    free_message[s]
  ==>
    free_message[s] := false;
    assert slots[s].state = STORED & slots[s].released "free of a slot that was not released";
    FreeSlot(s);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- Slots still to be read by a lane count, because a port holds until they free.
invariant "free slots cover the reservations"
  FreeCount() + PendingCount() >= Reservations();

invariant "every slot held once"
  forall s : slot_t do
    (slots[s].state = FREE -> SlotReferences(s) = 0)
    & (slots[s].state = ORPHAN -> SlotReferences(s) = 0
         & exists p : port_t do ports[p].state = STORING & ports[p].slot = s endexists)
    & ((slots[s].state = WRITING | slots[s].state = STORED) -> SlotReferences(s) = 1)
  endforall;

invariant "credits conserved"
  forall l : lane_t do CreditTotal(l) = QUEUE_DEPTH endforall;

invariant "one lane per user"
  forall u : user_t do
    forall l : lane_t do
      LaneHoldsUser(l, u) -> (windows[u].bound & windows[u].lane = l)
    endforall
  endforall;

invariant "unsynchronized users release nothing"
  forall u : user_t do
    !windows[u].synced -> (windows[u].outstanding = 0 & windows[u].queued = 0 & !windows[u].bound)
  endforall;

liveness "every slot can be freed"
  Quiet();

liveness "every user can be unbound"
  Quiet() & forall u : user_t do !windows[u].bound endforall;
