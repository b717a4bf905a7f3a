-- =============================================================================
-- deagg_release.m : release loop pipeline, one rule per clock cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule variants
-- -----------------------------------------------------------------------------

const
  USERS        : 2;
  PORTS        : 2;
  SLOTS        : 4;
  WINDOW       : 2;
  MODULUS      : 4;
  READ_DEPTH   : 2;
  RELEASE_DEPTH: 4;
  HOLD_DEPTH   : 1;
  ACTIONS      : 10;

  -- true: a pointer write goes to its copy at once, as without the hold buffer
  NO_HOLD_BUFFER : false;
  -- true: every codeword has one beat, so it is allocated and completes in one cycle
  ONE_BEAT       : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  user_t   : 0..USERS-1;
  port_t   : 0..PORTS-1;
  slot_t   : 0..SLOTS-1;
  index_t  : 0..MODULUS-1;
  place_t  : 0..WINDOW-1;
  action_t : 0..ACTIONS-1;
  pick_t   : 0..USERS;

  place_state_t : enum { EMPTY, ALLOCATED, READY };

  place_rec : record
    state : place_state_t;
    copy  : port_t;
    slot  : slot_t;
  end;

  window_rec : record
    expected : index_t;
    place    : array [place_t] of place_rec;
  end;

  port_rec : record
    busy  : boolean;
    user  : user_t;
    place : place_t;
  end;

  read_rec : record
    user  : user_t;
    place : place_t;
  end;

  release_rec : record
    known : boolean;
    user  : user_t;
    slot  : slot_t;
    copy  : port_t;
    place : place_t;
  end;

  hold_rec : record
    valid : boolean;
    user  : user_t;
    place : place_t;
    slot  : slot_t;
    ahead : 0..READ_DEPTH;
  end;

  owner_rec : record
    free  : boolean;
    user  : user_t;
    index : index_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  windows       : array [user_t] of window_rec;
  ports         : array [port_t] of port_rec;
  allocation    : array [port_t] of slot_t;
  pointers      : array [port_t] of array [user_t] of array [place_t] of slot_t;
  reads         : array [port_t] of array [0..READ_DEPTH-1] of read_rec;
  read_count    : array [port_t] of 0..READ_DEPTH;
  holds         : array [port_t] of hold_rec;
  releases      : array [0..RELEASE_DEPTH-1] of release_rec;
  release_count : 0..RELEASE_DEPTH;
  heads         : array [user_t] of slot_t;
  tails         : array [user_t] of slot_t;
  list_count    : array [user_t] of 0..SLOTS;
  next          : array [slot_t] of slot_t;
  owners        : array [slot_t] of owner_rec;

  -- checks only
  lane_index    : array [user_t] of index_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function PlaceIndex(u : user_t; p : place_t) : index_t;
var base : index_t;
begin
  base := windows[u].expected;
  return (base + (p + WINDOW - base % WINDOW) % WINDOW) % MODULUS;
end;

function FreeCount() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if owners[s].free then n := n + 1; endif;
  endfor;
  return n;
end;

function LowestFree() : slot_t;
begin
  for s : slot_t do
    if owners[s].free then return s; endif;
  endfor;
  error "no free slot";
end;

function ReadPending(c : port_t; u : user_t; p : place_t) : boolean;
begin
  return exists k : 0..READ_DEPTH-1 do
    k < read_count[c] & reads[c][k].user = u & reads[c][k].place = p
  endexists;
end;

function PendingReads(c : port_t; u : user_t; p : place_t) : 0..READ_DEPTH;
var n : 0..READ_DEPTH;
begin
  n := 0;
  for k := 0 to READ_DEPTH - 1 do
    if k < read_count[c] then
      if reads[c][k].user = u & reads[c][k].place = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- A pointer that no position and no queued read still needs is dead, so the
-- model forgets it. A later read of it then fails as a read before its write.
procedure ForgetDead();
begin
  for c : port_t do
    for u : user_t do
      for p : place_t do
        if !(windows[u].place[p].state != EMPTY & windows[u].place[p].copy = c)
          & !ReadPending(c, u, p) then
          undefine pointers[c][u][p];
        endif;
      endfor;
    endfor;
  endfor;
end;

procedure Append(u : user_t; s : slot_t);
begin
  assert !exists v : user_t do list_count[v] > 0 & heads[v] = s endexists
    & !exists t : slot_t do !isundefined(next[t]) & next[t] = s endexists
    "slot linked twice";
  if list_count[u] = 0 then
    heads[u] := s;
  else
    next[tails[u]] := s;
  endif;
  tails[u] := s;
  list_count[u] := list_count[u] + 1;
end;

procedure PushRelease(u : user_t; known : boolean; s : slot_t; c : port_t; p : place_t);
var n : 0..RELEASE_DEPTH;
begin
  n := release_count;
  assert n < RELEASE_DEPTH "release queue overflow";
  releases[n].known := known;
  releases[n].user := u;
  if known then
    releases[n].slot := s;
  else
    releases[n].copy := c;
    releases[n].place := p;
  endif;
  release_count := n + 1;
end;

procedure PushRead(c : port_t; u : user_t; p : place_t);
var n : 0..READ_DEPTH;
begin
  n := read_count[c];
  assert n < READ_DEPTH "pointer read queue overflow";
  reads[c][n].user := u;
  reads[c][n].place := p;
  read_count[c] := n + 1;
end;

-- Action codes per port: 0 idle, 1 last beat, 2 + 4u + 2p + single: first beat
function IsFirst(a : action_t) : boolean; begin return a >= 2; end;
function ActionUser(a : action_t) : user_t; begin return (a - 2) / 4; end;
function ActionPlace(a : action_t) : place_t; begin return ((a - 2) / 2) % 2; end;
function ActionSingle(a : action_t) : boolean; begin return (a - 2) % 2 = 1; end;

function Allowed(q : port_t; a : action_t; other : action_t; q_other : port_t) : boolean;
begin
  if a = 0 then return true; endif;
  if ONE_BEAT & (a = 1 | !ActionSingle(a)) then return false; endif;
  if a = 1 then return ports[q].busy; endif;
  if ports[q].busy then return false; endif;
  if windows[ActionUser(a)].place[ActionPlace(a)].state != EMPTY then return false; endif;
  if IsFirst(other) & q_other < q then
    if ActionUser(other) = ActionUser(a) & ActionPlace(other) = ActionPlace(a) then
      return false;
    endif;
  endif;
  return true;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure Cycle(action : array [port_t] of action_t; lane_ready : array [user_t] of boolean);
var completing : array [port_t] of boolean;
    writes     : array [port_t] of hold_rec;
    freed      : array [slot_t] of boolean;
    value      : slot_t;
    u          : user_t;
    p          : place_t;
    s          : slot_t;
    done       : boolean;
    found      : boolean;
    k          : 0..RELEASE_DEPTH;
begin
  for t : slot_t do freed[t] := false; endfor;
  undefine writes;
  for q : port_t do writes[q].valid := false; completing[q] := false; endfor;

  -- releases whose slot is known move onto the lane lists
  done := false;
  while release_count > 0 & !done do
    if releases[0].known then
      Append(releases[0].user, releases[0].slot);
      for j := 0 to RELEASE_DEPTH - 1 do
        if j + 1 < RELEASE_DEPTH then releases[j] := releases[j + 1]; endif;
      endfor;
      undefine releases[RELEASE_DEPTH - 1];
      release_count := release_count - 1;
    else
      done := true;
    endif;
  endwhile;

  -- pointer reads, one per copy
  for c : port_t do
    if read_count[c] > 0 then
      u := reads[c][0].user;
      p := reads[c][0].place;
      if holds[c].valid & holds[c].user = u & holds[c].place = p & holds[c].ahead = 0 then
        -- younger than the held write: forwarded from the hold buffer
        value := holds[c].slot;
      else
        if holds[c].valid & holds[c].user = u & holds[c].place = p then
          holds[c].ahead := holds[c].ahead - 1;
        endif;
        assert !isundefined(pointers[c][u][p]) "pointer read before its write";
        value := pointers[c][u][p];
      endif;
      found := false;
      for j := 0 to RELEASE_DEPTH - 1 do
        if !found & j < release_count then
          if !releases[j].known then
            if releases[j].copy = c & releases[j].user = u & releases[j].place = p then
              releases[j].known := true;
              releases[j].slot := value;
              undefine releases[j].copy;
              undefine releases[j].place;
              found := true;
            endif;
          endif;
        endif;
      endfor;
      assert found "pointer read that no release waits for";
      for j := 0 to READ_DEPTH - 1 do
        if j + 1 < READ_DEPTH then reads[c][j] := reads[c][j + 1]; endif;
      endfor;
      undefine reads[c][READ_DEPTH - 1];
      read_count[c] := read_count[c] - 1;
    endif;
  endfor;

  -- each lane reads the head of its list
  for u : user_t do
    if list_count[u] > 0 & lane_ready[u] then
      s := heads[u];
      assert !owners[s].free & owners[s].user = u & owners[s].index = lane_index[u]
        "lane list holds another codeword";
      lane_index[u] := (lane_index[u] + 1) % MODULUS;
      if list_count[u] > 1 then heads[u] := next[s]; else undefine heads[u]; undefine tails[u]; endif;
      undefine next[s];
      list_count[u] := list_count[u] - 1;
      freed[s] := true;
    endif;
  endfor;

  -- first beats: slot allocation and pointer write
  for q : port_t do
    if IsFirst(action[q]) then
      u := ActionUser(action[q]);
      p := ActionPlace(action[q]);
      s := LowestFree();
      owners[s].free := false;
      owners[s].user := u;
      owners[s].index := PlaceIndex(u, p);
      windows[u].place[p].state := ALLOCATED;
      windows[u].place[p].copy := q;
      windows[u].place[p].slot := s;
      allocation[q] := s;
      ports[q].busy := true;
      ports[q].user := u;
      ports[q].place := p;
      writes[q].valid := true;
      writes[q].user := u;
      writes[q].place := p;
      writes[q].slot := s;
    endif;
  endfor;

  -- last beats
  for q : port_t do
    if action[q] = 1 | (IsFirst(action[q]) & ActionSingle(action[q])) then
      windows[ports[q].user].place[ports[q].place].state := READY;
      completing[q] := true;
    endif;
  endfor;

  -- release loop: completing codewords take their slot from the allocation
  -- register, codewords that waited are read from their pointer copy
  for v : user_t do
    p := windows[v].expected % WINDOW;
    while windows[v].place[p].state = READY do
      found := false;
      for q : port_t do
        if completing[q] & ports[q].user = v & ports[q].place = p then
          PushRelease(v, true, allocation[q], q, p);
          found := true;
        endif;
      endfor;
      if !found then
        PushRelease(v, false, 0, windows[v].place[p].copy, p);
        PushRead(windows[v].place[p].copy, v, p);
      endif;
      windows[v].place[p].state := EMPTY;
      undefine windows[v].place[p].copy;
      undefine windows[v].place[p].slot;
      windows[v].expected := (windows[v].expected + 1) % MODULUS;
      p := windows[v].expected % WINDOW;
    endwhile;
  endfor;

  for q : port_t do
    if completing[q] then
      ports[q].busy := false;
      undefine ports[q].user;
      undefine ports[q].place;
      undefine allocation[q];
    endif;
  endfor;

  -- held pointer writes go out once no older queued read needs the old byte
  for c : port_t do
    if holds[c].valid then
      if holds[c].ahead = 0 then
        pointers[c][holds[c].user][holds[c].place] := holds[c].slot;
        holds[c].valid := false;
        undefine holds[c].user;
        undefine holds[c].place;
        undefine holds[c].slot;
        undefine holds[c].ahead;
      endif;
    endif;
  endfor;

  for c : port_t do
    if writes[c].valid then
      if !NO_HOLD_BUFFER & ReadPending(c, writes[c].user, writes[c].place) then
        assert !holds[c].valid "pointer hold buffer overflow";
        holds[c] := writes[c];
        holds[c].ahead := PendingReads(c, writes[c].user, writes[c].place);
      else
        pointers[c][writes[c].user][writes[c].place] := writes[c].slot;
      endif;
    endif;
  endfor;
  ForgetDead();

  -- slots freed by the lanes are free from the next cycle
  for t : slot_t do
    if freed[t] then
      owners[t].free := true;
      undefine owners[t].user;
      undefine owners[t].index;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Start state: every user synchronized at index 0
-- -----------------------------------------------------------------------------

startstate "core reset"
begin
  undefine windows;
  for u : user_t do
    windows[u].expected := 0;
    for p : place_t do windows[u].place[p].state := EMPTY; endfor;
    list_count[u] := 0;
    lane_index[u] := 0;
  endfor;
  undefine heads;
  undefine tails;
  undefine next;
  undefine ports;
  undefine allocation;
  undefine pointers;
  undefine reads;
  undefine holds;
  for q : port_t do
    ports[q].busy := false;
    read_count[q] := 0;
    holds[q].valid := false;
  endfor;
  undefine releases;
  release_count := 0;
  undefine owners;
  for s : slot_t do owners[s].free := true; endfor;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

ruleset a0 : action_t; a1 : action_t; stall : boolean do
  rule "clock"
    Allowed(0, a0, a1, 1) & Allowed(1, a1, a0, 0)
    & FreeCount() >= (IsFirst(a0) ? 1 : 0) + (IsFirst(a1) ? 1 : 0)
  ==>
  var action : array [port_t] of action_t;
      lane_ready : array [user_t] of boolean;
  begin
    action[0] := a0;
    action[1] := a1;
    -- the lanes read every cycle, or both stall (egress held)
    for u : user_t do lane_ready[u] := !stall; endfor;
    Cycle(action, lane_ready);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "queued slots are allocated"
  forall u : user_t do
    list_count[u] > 0 -> !owners[heads[u]].free
  endforall;

liveness "every slot can be freed"
  forall s : slot_t do owners[s].free endforall;
