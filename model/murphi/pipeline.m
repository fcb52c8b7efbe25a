-- CONSTANTS

const
  ASIDS   : 1;
  ENTRIES : 2;
  SLOTS   : 3;      -- requests the L2 TLB can hold, one more than the queue owns
  FRONT   : 5;      -- F1 to M4

  -- Rule switches. The defaults are the rules as the specification states them.
  COVER_COUNTS_TRANSFER : false;  -- a request that transfers at a+1 counts as sent when covering
  MATCH_BEATS_INVALIDATE : false; -- the entry a fill matches at a+1 ignores an invalidate of that edge
  SIZE_FROM_A1 : false;           -- offers see the in-flight fill's size only once registered at a+1

-- TYPES

type
  page_t  : 0..1;                 -- two 4 KB pages in one 2 MB page
  mask_t  : 0..3;                 -- pages of a wave, bit p for page p
  asid_t  : 0..ASIDS-1;
  entry_t : 0..ENTRIES-1;
  slot_t  : 0..SLOTS-1;
  way_t   : 0..1;                 -- way 0 holds 4 KB, way 1 holds 2 MB (4 KB when 2 MB is off)
  set_t   : 0..1;                 -- a 4 KB page p uses set p of its way; a 2 MB page either line of way 1
  key_t   : 0..2;                 -- installed page: 4 KB page 0, 4 KB page 1, the 2 MB page
  size_t  : enum { SIZE_4K, SIZE_2M };
  state_t : enum { FREE, LIVE, COVERED, RETIRING, DEAD };
  phase_t : enum { IDLE, TAKEN, DROPPED, DECIDED, BROADCAST, LOADED, SLOT, WRITTEN };
  stage_t : enum { EMPTY, MARKER, MISSES };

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
    stale : boolean;              -- outstanding at an invalidate of its ASID
  end;

  fill_r : record
    phase     : phase_t;
    page      : page_t;
    asid      : asid_t;
    stale     : boolean;
    cancelled : boolean;
    key       : key_t;
    entry     : entry_t;
    way       : way_t;
    set       : set_t;
    front     : 0..FRONT;         -- slot position, F1 is 0 and B1 is FRONT
    installed : boolean;          -- written valid
    cleared   : boolean;          -- invalidated after the write
  end;

  line_r : record
    valid : boolean;
    asid  : asid_t;
    key   : key_t;
    stale : boolean;              -- written from a stale fill
  end;

  result_r : record
    kind : stage_t;
    miss : mask_t;
    asid : asid_t;
  end;

  queue_t : array [entry_t] of entry_r;

-- STATE

var
  queue   : queue_t;
  l2      : array [slot_t] of request_r;
  fill    : fill_r;
  tlb     : array [way_t] of array [set_t] of line_r;
  b2      : result_r;                    -- B2 to B3
  b3      : result_r;                    -- bank output register
  r1      : result_r;                    -- response input register
  mapsize : array [asid_t] of size_t;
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

function has(mask : mask_t; page : page_t) : boolean;
begin
  return (page = 0 & (mask = 1 | mask = 3)) | (page = 1 & mask >= 2);
end;

function bit(page : page_t) : mask_t;
begin
  if page = 0 then return 1; end;
  return 2;
end;

function lowest_unsent(q : queue_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if q[e].state = LIVE & !q[e].sent then
      return e;
    end;
  end;
  return ENTRIES;
end;

function inv_hits(inv : 0..ASIDS+1; asid : asid_t) : boolean;
begin
  return inv = ASIDS + 1 | (inv >= 1 & inv - 1 = asid);
end;

function two_candidates(f : fill_r) : boolean;
begin
  return f.phase = DECIDED & (!en2m | f.key = 2);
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
    if l2[s].valid & l2[s].page = page & l2[s].asid = asid then
      n := n + 1;
    end;
  end;
  if fill.phase = TAKEN & fill.page = page & fill.asid = asid then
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

procedure empty(var r : result_r);
begin
  undefine r;
  r.kind := EMPTY;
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
  for w : way_t do
    for s : set_t do
      undefine tlb[w][s];
      tlb[w][s].valid := false;
    end;
  end;
  empty(b2);
  empty(b3);
  empty(r1);
  mapsize[0] := s0;
  mapsize[ASIDS-1] := s1;
  en2m := e;
end;
end;

-- CLOCK EDGE

-- One rule is one rising edge of clk. The parameters are the inputs at that
-- edge: the pages and ASID of the wave that reads at B2, miss_ready, the L2
-- slot whose fill is taken, the invalidate (0 none, 1 to ASIDS one ASID,
-- ASIDS+1 all) and the victim way where the age would choose.
ruleset wave : mask_t; wave_asid : asid_t; ready : boolean; take : 0..SLOTS;
        inv : 0..ASIDS+1; victim : way_t do
rule "edge"
  (wave != 0 | wave_asid = 0)
  & (wave = 0 | !(fill.phase = SLOT & fill.front = FRONT))
  & (!ready | lowest_unsent(queue) != ENTRIES)
  & (take = SLOTS | (fill.phase = IDLE & l2[take].valid))
  & (victim = 0 | two_candidates(fill))
  & (ASIDS > 1 | inv <= 1)
==>
var old_queue : queue_t;
    old_fill  : fill_r;
    sender    : 0..ENTRIES;
    found     : boolean;
    e         : entry_t;
    key       : key_t;
    placed    : boolean;
    merged    : boolean;
    taken     : array [entry_t] of boolean;
    was_sent  : boolean;
    miss      : mask_t;
    hit       : boolean;
    next_b2   : result_r;
    write_now : boolean;
    matched   : 0..ENTRIES;
begin
  old_queue := queue;
  old_fill := fill;
  for i : entry_t do
    taken[i] := false;
  end;

  -- MISS PORT
  sender := lowest_unsent(old_queue);
  if ready then
    placed := false;
    for s : slot_t do
      if !placed & !l2[s].valid then
        l2[s].valid := true;
        l2[s].page := old_queue[sender].page;
        l2[s].asid := old_queue[sender].asid;
        l2[s].stale := false;
        placed := true;
      end;
    end;
    if !placed then
      error "the L2 TLB holds more requests than the queue owns";
    end;
    queue[sender].sent := true;
  end;

  -- FILL PATH
  write_now := false;
  matched := ENTRIES;
  switch old_fill.phase
  case IDLE:
    if take != SLOTS then
      fill.phase := TAKEN;
      fill.page := l2[take].page;
      fill.asid := l2[take].asid;
      fill.stale := l2[take].stale;
      fill.cancelled := false;
      undefine l2[take];
      l2[take].valid := false;
    end;

  case TAKEN:
    found := false;
    for i : entry_t do
      if old_queue[i].state != FREE & old_queue[i].page = old_fill.page
         & old_queue[i].asid = old_fill.asid then
        found := true;
        e := i;
        matched := i;
      end;
    end;
    if !found then
      undefine fill;
      fill.phase := DROPPED;
    elsif old_queue[e].state = COVERED | old_queue[e].state = DEAD then
      free_entry(e);
      undefine fill;
      fill.phase := DROPPED;
    elsif old_queue[e].state = RETIRING then
      error "a second fill for a retiring entry";
    elsif !old_queue[e].sent then
      error "a fill for a request that was never sent";
    else
      key := install_key(old_fill.page, mapsize[old_fill.asid]);
      queue[e].state := RETIRING;
      for i : entry_t do
        if i != e & old_queue[i].state = LIVE & old_queue[i].asid = old_fill.asid
           & covers(key, old_queue[i].page) then
          was_sent := old_queue[i].sent | (COVER_COUNTS_TRANSFER & ready & sender = i);
          if was_sent then
            queue[i].state := COVERED;
          else
            free_entry(i);
          end;
        end;
      end;
      fill.phase := DECIDED;
      fill.key := key;
      fill.entry := e;
    end;

  case DROPPED:
    idle_fill();

  case DECIDED:
    if old_fill.key = 2 then
      fill.way := 1;
      fill.set := victim;
    else
      fill.set := old_fill.key;
      if en2m then
        fill.way := 0;
      else
        fill.way := victim;
      end;
    end;
    fill.phase := BROADCAST;

  case BROADCAST:
    fill.phase := LOADED;

  case LOADED:
    fill.phase := SLOT;
    fill.front := 0;

  case SLOT:
    if old_fill.front < FRONT then
      fill.front := old_fill.front + 1;
    else
      write_now := true;
      fill.phase := WRITTEN;
      undefine fill.front;
    end;

  case WRITTEN:
    if b3.kind = MARKER then
      if queue[old_fill.entry].state = RETIRING then
        free_entry(old_fill.entry);
      end;
      idle_fill();
    end;
  end;

  -- INVALIDATE
  -- The entry matched at a+1 gets both rules at this edge. Unless the switch is
  -- set, the invalidate's dead state is kept.
  if inv != 0 then
    for w : way_t do
      for s : set_t do
        if tlb[w][s].valid & inv_hits(inv, tlb[w][s].asid) then
          undefine tlb[w][s];
          tlb[w][s].valid := false;
        end;
      end;
    end;

    for i : entry_t do
      if old_queue[i].state != FREE & old_queue[i].state != RETIRING
         & inv_hits(inv, old_queue[i].asid) then
        if !old_queue[i].sent & !(ready & sender = i) then
          free_entry(i);
        elsif !(MATCH_BEATS_INVALIDATE & i = matched) then
          queue[i] := old_queue[i];
          queue[i].sent := true;
          queue[i].state := DEAD;
        end;
      end;
    end;

    for s : slot_t do
      if l2[s].valid & inv_hits(inv, l2[s].asid) then
        l2[s].stale := true;
      end;
    end;

    if fill.phase = TAKEN & old_fill.phase = IDLE & inv_hits(inv, fill.asid) then
      fill.stale := true;
      fill.cancelled := true;
    end;
    if (old_fill.phase = TAKEN | old_fill.phase = DECIDED | old_fill.phase = BROADCAST
        | old_fill.phase = LOADED | old_fill.phase = SLOT)
       & fill.phase != DROPPED & inv_hits(inv, old_fill.asid) then
      fill.cancelled := true;
    end;
    if old_fill.phase = WRITTEN & fill.phase = WRITTEN & inv_hits(inv, old_fill.asid) then
      fill.cleared := true;
    end;
  end;

  -- FILL WRITE AT THE SLOT'S B2 EDGE
  if write_now then
    fill.installed := !fill.cancelled;
    fill.cleared := false;
    if fill.installed then
      if fill.stale then
        error "a fill whose request an invalidate passed is installed";
      end;
      if queue[fill.entry].state != RETIRING then
        error "a fill is installed for an entry that is not retiring";
      end;
      tlb[fill.way][fill.set].valid := true;
      tlb[fill.way][fill.set].asid := fill.asid;
      tlb[fill.way][fill.set].key := fill.key;
      tlb[fill.way][fill.set].stale := fill.stale;
    else
      undefine tlb[fill.way][fill.set];
      tlb[fill.way][fill.set].valid := false;
    end;
  end;

  -- LOOKUP AT B2
  if write_now then
    next_b2.kind := MARKER;
    undefine next_b2.miss;
    undefine next_b2.asid;
  elsif wave = 0 then
    empty(next_b2);
  else
    miss := 0;
    for p : page_t do
      if has(wave, p) then
        hit := false;
        for w : way_t do
          for s : set_t do
            if tlb[w][s].valid & tlb[w][s].asid = wave_asid & covers(tlb[w][s].key, p) then
              if tlb[w][s].stale then
                error "a lookup returns a translation an invalidate removed";
              end;
              hit := true;
            end;
          end;
        end;
        if !hit & fill.phase = WRITTEN & fill.installed & !fill.cleared
           & fill.asid = wave_asid & covers(fill.key, p) then
          error "a wave behind the slot sees the old contents";
        end;
        if !hit then
          miss := miss + bit(p);
        end;
      end;
    end;
    if miss = 0 then
      empty(next_b2);
    else
      next_b2.kind := MISSES;
      next_b2.miss := miss;
      next_b2.asid := wave_asid;
    end;
  end;

  -- MISS OFFERS AT R2
  if r1.kind = MISSES then
    for p : page_t do
      if has(r1.miss, p) then
        merged := false;
        for i : entry_t do
          if old_queue[i].state != FREE & old_queue[i].page = p & old_queue[i].asid = r1.asid then
            merged := true;
          end;
        end;
        if old_fill.phase != IDLE & old_fill.phase != DROPPED & !old_fill.cancelled
           & !(old_fill.phase = WRITTEN & old_fill.cleared) & old_fill.asid = r1.asid then
          if old_fill.phase = TAKEN then
            if !SIZE_FROM_A1 & covers(install_key(old_fill.page, mapsize[old_fill.asid]), p) then
              merged := true;
            end;
          elsif covers(old_fill.key, p) then
            merged := true;
          end;
        end;
        if !merged then
          placed := false;
          for i : entry_t do
            if !placed & old_queue[i].state = FREE & !taken[i] then
              queue[i].state := LIVE;
              queue[i].page := p;
              queue[i].asid := r1.asid;
              queue[i].sent := false;
              taken[i] := true;
              placed := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- PIPELINE
  r1 := b3;
  b3 := b2;
  b2 := next_b2;
end;
end;

-- PROPERTIES

ruleset a : asid_t; p : page_t do
invariant "every sent request has exactly one answer outstanding"
  answers(a, p) = owners(a, p);
end;

invariant "at most one valid copy of a page"
  forall w1 : way_t do forall s1 : set_t do forall w2 : way_t do forall s2 : set_t do
    (tlb[w1][s1].valid & tlb[w2][s2].valid & !(w1 = w2 & s1 = s2))
      -> !(tlb[w1][s1].asid = tlb[w2][s2].asid & overlaps(tlb[w1][s1].key, tlb[w2][s2].key))
  end end end end;

invariant "at most one queue entry per page"
  forall i : entry_t do forall j : entry_t do
    (i < j & queue[i].state != FREE & queue[j].state != FREE)
      -> !(queue[i].page = queue[j].page & queue[i].asid = queue[j].asid)
  end end;

ruleset e : entry_t do
liveness "every queue entry is freed again"
  queue[e].state = FREE;
end;

cover "with 4 KB only, a 2 MB answer installed beside the other page"
  !en2m & mapsize[0] = SIZE_2M
  & exists s : set_t do tlb[0][s].valid & tlb[0][s].asid = 0 end
  & exists s : set_t do tlb[1][s].valid & tlb[1][s].asid = 0 end;

cover "an offer merged into the fill in flight"
  r1.kind = MISSES & fill.phase = WRITTEN & fill.installed & fill.asid = r1.asid
  & exists p : page_t do has(r1.miss, p) & covers(fill.key, p) end;
