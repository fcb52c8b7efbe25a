-- CONSTANTS

const
  ASIDS   : 2;
  ENTRIES : 2;
  SLOTS   : 3;      -- requests the L2 TLB can hold, one more than the queue owns
  MAXVER  : 1;      -- remaps per ASID

  -- Rule switches. The defaults are the rules as the specification states them.
  COVER_COUNTS_TRANSFER : false;  -- a request that transfers at a+1 counts as sent when covering
  MATCH_BEATS_INVALIDATE : false; -- the fill's own entry becomes retiring under an invalidate at a+1
  RESET_DROPS_L2 : true;          -- the L2 TLB drops every request at a main reset
  MAIN_RESET : true;              -- off for the liveness run, since a reset frees every entry

-- TYPES

type
  page_t  : 0..1;                 -- two 4 KB pages in one 2 MB page
  asid_t  : 0..ASIDS-1;
  ver_t   : 0..MAXVER;
  entry_t : 0..ENTRIES-1;
  slot_t  : scalarset(SLOTS);
  key_t   : 0..2;                 -- installed page: 4 KB page 0, 4 KB page 1, the 2 MB page
  size_t  : enum { SIZE_4K, SIZE_2M };
  state_t : enum { FREE, LIVE, COVERED, RETIRING, DEAD };
  phase_t : enum { IDLE, TAKEN, INSTALL };
  event_t : enum { NO_EVENT, SEND, INV_ASID, INV_ALL };

  entry_r : record
    state : state_t;
    page  : page_t;
    asid  : asid_t;
    sent  : boolean;
  end;

  request_r : record
    valid : boolean;
    page  : page_t;
    asid  : asid_t;
    ver   : ver_t;                -- mapping the answer carries
    size  : size_t;
    stale : boolean;              -- made before the last main reset
  end;

  fill_r : record
    phase     : phase_t;
    page      : page_t;
    asid      : asid_t;
    ver       : ver_t;
    size      : size_t;
    stale     : boolean;
    key       : key_t;
    entry     : entry_t;
    cancelled : boolean;
  end;

  tlb_r : record
    valid : boolean;
    ver   : ver_t;
  end;

-- STATE

var
  queue   : array [entry_t] of entry_r;
  l2      : array [slot_t] of request_r;
  fill    : fill_r;
  tlb     : array [asid_t] of array [key_t] of tlb_r;
  version : array [asid_t] of ver_t;    -- current mapping
  mapsize : array [asid_t] of size_t;   -- page size of the current mapping
  floor   : array [asid_t] of ver_t;    -- mapping at the last invalidate
  pending : array [asid_t] of boolean;  -- remapped, invalidate not yet issued
  en2m    : boolean;

-- HELPERS

function covers(key : key_t; page : page_t) : boolean;
begin
  return key = 2 | key = page;
end;

function overlaps(k1 : key_t; k2 : key_t) : boolean;
begin
  return k1 = 2 | k2 = 2 | k1 = k2;
end;

function install_key(page : page_t; size : size_t) : key_t;
begin
  if size = SIZE_2M & en2m then
    return 2;
  end;
  return page;
end;

function hit(asid : asid_t; page : page_t) : boolean;
begin
  for k : key_t do
    if tlb[asid][k].valid & covers(k, page) then
      return true;
    end;
  end;
  return false;
end;

function holder(asid : asid_t; page : page_t) : boolean;
begin
  for e : entry_t do
    if queue[e].state != FREE & queue[e].page = page & queue[e].asid = asid then
      return true;
    end;
  end;
  return false;
end;

function in_flight_covers(asid : asid_t; page : page_t) : boolean;
begin
  if fill.phase = IDLE | fill.cancelled | fill.asid != asid then
    return false;
  end;
  if fill.phase = TAKEN then
    return covers(install_key(fill.page, fill.size), page);
  end;
  return covers(fill.key, page);
end;

function lowest_unsent() : entry_t;
begin
  for e : entry_t do
    if queue[e].state = LIVE & !queue[e].sent then
      return e;
    end;
  end;
  return ENTRIES;   -- none; out of range on purpose, checked by callers
end;

function owners(asid : asid_t; page : page_t) : 0..1;
begin
  for e : entry_t do
    if queue[e].state != FREE & queue[e].state != RETIRING & queue[e].sent
       & queue[e].page = page & queue[e].asid = asid then
      return 1;
    end;
  end;
  return 0;
end;

function answers(asid : asid_t; page : page_t) : 0..SLOTS+1;
var n : 0..SLOTS+1;
begin
  n := 0;
  for s : slot_t do
    if l2[s].valid & !l2[s].stale & l2[s].page = page & l2[s].asid = asid then
      n := n + 1;
    end;
  end;
  if fill.phase = TAKEN & !fill.stale & fill.page = page & fill.asid = asid then
    n := n + 1;
  end;
  return n;
end;

procedure free_entry(e : entry_t);
begin
  queue[e].state := FREE;
  undefine queue[e].page;
  undefine queue[e].asid;
  undefine queue[e].sent;
end;

procedure idle_fill();
begin
  undefine fill;
  fill.phase := IDLE;
end;

procedure send(e : entry_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !l2[s].valid then
      l2[s].valid := true;
      l2[s].page := queue[e].page;
      l2[s].asid := queue[e].asid;
      l2[s].ver := version[queue[e].asid];
      l2[s].size := mapsize[queue[e].asid];
      l2[s].stale := false;
      placed := true;
    end;
  end;
  if !placed then
    error "the L2 TLB holds more requests than the queue owns";
  end;
  queue[e].sent := true;
end;

-- Invalidate every entry when all is set, else those of asid.
procedure invalidate(all : boolean; asid : asid_t);
begin
  for a : asid_t do
    if all | a = asid then
      for k : key_t do
        tlb[a][k].valid := false;
        undefine tlb[a][k].ver;
      end;
      floor[a] := version[a];
      pending[a] := false;
    end;
  end;

  for e : entry_t do
    if queue[e].state != FREE & queue[e].state != RETIRING & (all | queue[e].asid = asid) then
      if queue[e].sent then
        queue[e].state := DEAD;
      else
        free_entry(e);
      end;
    end;
  end;

  if fill.phase != IDLE & (all | fill.asid = asid) then
    fill.cancelled := true;
  end;
end;

-- The decision at a+1, with what else happens at that edge.
procedure decide(event : event_t; asid : asid_t);
var found : boolean;
    e : entry_t;
    x : 0..ENTRIES;
    was_sent : array [entry_t] of boolean;
    key : key_t;
begin
  found := false;
  for i : entry_t do
    if queue[i].state != FREE & queue[i].page = fill.page & queue[i].asid = fill.asid then
      found := true;
      e := i;
    end;
  end;

  for i : entry_t do
    if queue[i].state = LIVE then
      was_sent[i] := queue[i].sent;
    end;
  end;

  if event = SEND then
    x := lowest_unsent();
    if x = ENTRIES then
      error "no request to transfer";
    end;
    send(x);
    if COVER_COUNTS_TRANSFER then
      was_sent[x] := true;
    end;
  end;

  if !found then
    idle_fill();
  elsif queue[e].state = COVERED | queue[e].state = DEAD then
    if (event = INV_ALL | event = INV_ASID & asid = fill.asid) & !MATCH_BEATS_INVALIDATE then
      idle_fill();
      invalidate(event = INV_ALL, asid);
      return;
    end;
    free_entry(e);
    idle_fill();
  elsif queue[e].state = RETIRING then
    error "a second fill for a retiring entry";
  elsif !queue[e].sent then
    error "a fill for a request that was never sent";
  else
    if fill.stale then
      error "a fill from before the main reset matched a live entry";
    end;
    key := install_key(fill.page, fill.size);
    queue[e].state := RETIRING;
    for i : entry_t do
      if i != e & queue[i].state = LIVE & queue[i].asid = fill.asid & covers(key, queue[i].page) then
        if was_sent[i] then
          queue[i].state := COVERED;
        else
          free_entry(i);
        end;
      end;
    end;
    fill.phase := INSTALL;
    fill.key := key;
    fill.entry := e;

    -- Both rules act on the entry at this edge. Unless the switch is set, the
    -- invalidate's dead state is the one that is kept.
    if event = INV_ASID | event = INV_ALL then
      invalidate(event = INV_ALL, asid);
      if fill.cancelled & !MATCH_BEATS_INVALIDATE then
        queue[e].state := DEAD;
      end;
    end;
    return;
  end;

  if event = INV_ASID | event = INV_ALL then
    invalidate(event = INV_ALL, asid);
  end;
end;

-- START

ruleset s0 : size_t; s1 : size_t; e : boolean do
startstate "reset"
  for i : entry_t do
    free_entry(i);
  end;
  for s : slot_t do
    undefine l2[s];
    l2[s].valid := false;
  end;
  idle_fill();
  for a : asid_t do
    for k : key_t do
      tlb[a][k].valid := false;
      undefine tlb[a][k].ver;
    end;
    version[a] := 0;
    floor[a] := 0;
    pending[a] := false;
  end;
  mapsize[0] := s0;
  mapsize[ASIDS-1] := s1;
  en2m := e;
end;
end;

-- LOOKUP AND MISS

-- Software holds the waves of an ASID between its remap and its invalidate.
ruleset a : asid_t; p : page_t do
rule "lookup misses"
  !pending[a] & !hit(a, p) & !holder(a, p) & !in_flight_covers(a, p)
==>
var placed : boolean;
begin
  placed := false;
  for e : entry_t do
    if !placed & queue[e].state = FREE then
      queue[e].state := LIVE;
      queue[e].page := p;
      queue[e].asid := a;
      queue[e].sent := false;
      placed := true;
    end;
  end;
end;
end;

rule "request transfers"
  lowest_unsent() != ENTRIES
==>
begin
  send(lowest_unsent());
end;

-- L2 TLB

ruleset s : slot_t do
rule "fill taken"
  l2[s].valid & fill.phase = IDLE
==>
begin
  fill.phase := TAKEN;
  fill.page := l2[s].page;
  fill.asid := l2[s].asid;
  fill.ver := l2[s].ver;
  fill.size := l2[s].size;
  fill.stale := l2[s].stale;
  fill.cancelled := false;
  undefine l2[s];
  l2[s].valid := false;
end;
end;

-- FILL PATH

rule "fill decided"
  fill.phase = TAKEN
==>
begin
  decide(NO_EVENT, 0);
end;

rule "fill decided as a request transfers"
  fill.phase = TAKEN & lowest_unsent() != ENTRIES
==>
begin
  decide(SEND, 0);
end;

ruleset a : asid_t do
rule "fill decided at an ASID invalidate"
  fill.phase = TAKEN
==>
begin
  decide(INV_ASID, a);
end;
end;

rule "fill decided at an invalidate of all"
  fill.phase = TAKEN
==>
begin
  decide(INV_ALL, 0);
end;

rule "fill slot writes and its marker passes"
  fill.phase = INSTALL
==>
begin
  if !fill.cancelled then
    for k : key_t do
      if tlb[fill.asid][k].valid & overlaps(k, fill.key) & tlb[fill.asid][k].ver = fill.ver then
        error "a second copy of a page is installed";
      end;
    end;
    if fill.ver < floor[fill.asid] then
      error "a stale translation is installed";
    end;
    tlb[fill.asid][fill.key].valid := true;
    tlb[fill.asid][fill.key].ver := fill.ver;
  end;
  if queue[fill.entry].state = RETIRING then
    free_entry(fill.entry);
  elsif !fill.cancelled then
    error "a fill is installed for an entry that is not retiring";
  end;
  idle_fill();
end;

-- SOFTWARE

ruleset a : asid_t; s : size_t do
rule "page remapped"
  !pending[a] & version[a] < MAXVER
==>
begin
  version[a] := version[a] + 1;
  mapsize[a] := s;
  pending[a] := true;
end;
end;

ruleset a : asid_t do
rule "invalidate ASID"
  true
==>
begin
  invalidate(false, a);
end;
end;

rule "invalidate all"
  true
==>
begin
  invalidate(true, 0);
end;

rule "SIZE_EN written"
  true
==>
begin
  invalidate(true, 0);
  en2m := !en2m;
end;

rule "main reset"
  MAIN_RESET
==>
begin
  for e : entry_t do
    free_entry(e);
  end;
  for s : slot_t do
    if RESET_DROPS_L2 then
      undefine l2[s];
      l2[s].valid := false;
    elsif l2[s].valid then
      l2[s].stale := true;
    end;
  end;
  idle_fill();
  invalidate(true, 0);
  en2m := true;
end;

-- PROPERTIES

ruleset a : asid_t; p : page_t do
invariant "every sent request has exactly one answer outstanding"
  answers(a, p) = owners(a, p);
end;

ruleset a : asid_t do
invariant "no stale translation"
  forall k : key_t do
    tlb[a][k].valid -> tlb[a][k].ver >= floor[a]
  end;
end;

invariant "at most one queue entry per page"
  forall i : entry_t do forall j : entry_t do
    (i < j & queue[i].state != FREE & queue[j].state != FREE)
      -> !(queue[i].page = queue[j].page & queue[i].asid = queue[j].asid)
  end end;

ruleset e : entry_t do
liveness "every queue entry is freed again"
  queue[e].state = FREE;
end;

-- COVER POINTS
cover "old answer of a covered page dropped after remap and invalidate"
  fill.phase = TAKEN & fill.ver < floor[fill.asid] & fill.size = SIZE_2M & en2m
  & exists e : entry_t do queue[e].state = DEAD & queue[e].page = fill.page
                          & queue[e].asid = fill.asid end;

cover "with 4 KB only, a 2 MB answer installed beside the other page"
  !en2m & exists a : asid_t do tlb[a][0].valid & tlb[a][1].valid end;
