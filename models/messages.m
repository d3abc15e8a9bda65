-- rbu replay, fill and flush protocol, message level

const
  TAGS: 2;
  DEPTH: 2;
  MISS_REGS: 2;
  PAGES: 2;
  OBJECTS: 2;
  WB_SLOTS: 2;

type
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  slot_t: 0..DEPTH-1;
  slot_count_t: 0..DEPTH;
  mr_t: 0..MISS_REGS-1;
  mr_count_t: 0..MISS_REGS;
  page_t: 0..PAGES-1;
  object_t: 0..OBJECTS-1;
  address_t: 0..1;
  way_t: 0..1;
  version_t: 0..1;
  wb_slot_t: 0..WB_SLOTS-1;
  wb_count_t: 0..WB_SLOTS;

  page_state_t: enum { FREE_PAGE, PLAIN, RELOCATING };
  tag_state_t: enum { TAG_FREE, TAG_PIPE, TAG_WAIT };
  entry_state_t: enum { COLOR, LOOKUP, PAGE, PAGE_WAIT, FWD_WAIT, NO_MR, TRAP };
  kind_t: enum { KIND_PAGE, KIND_FWD };
  mr_state_t: enum { REQ_WAIT, REQ_SENT, RSP_HELD, RSP_DONE };
  runtime_t: enum { STEADY, UPDATED, FLUSHING, DRAINED };

  entry_t: record
    state: entry_state_t;
    object: object_t;
    forwarded: boolean;
    tag: tag_t;
    mr: mr_t;
    retry: entry_state_t;
    displaced: boolean;
  end;

  miss_reg_t: record
    state: mr_state_t;
    kind: kind_t;
    address: address_t;
    install: boolean;
    page_state: page_state_t;
    relocated: boolean;
    version: version_t;
  end;

  request_t: record
    kind: kind_t;
    address: address_t;
  end;

  tlb_way_t: record
    page: page_t;
    page_state: page_state_t;
    version: version_t;
  end;

  pending_t: record
    page: page_t;
    way: way_t;
    page_state: page_state_t;
    version: version_t;
    written: boolean;
    mr: mr_t;
  end;

  fwd_way_t: record
    object: object_t;
    version: version_t;
  end;

  result_t: record
    tag: tag_t;
    object: object_t;
    forwarded: boolean;
  end;

var
  -- memory tables, as the fill partner reads them
  page_table: array [page_t] of page_state_t;
  forwarding_table: array [object_t] of boolean;
  table_version: version_t;
  runtime: runtime_t;

  -- ROB model
  rob: array [tag_t] of tag_state_t;
  squashed: array [tag_t] of boolean;

  -- granted, not yet written
  grants: array [tag_t] of entry_t;
  grant_count: tag_count_t;

  -- replay queue, index 0 oldest
  queue: array [slot_t] of entry_t;
  queue_count: slot_count_t;

  miss_regs: array [mr_t] of miss_reg_t;
  request_order: array [mr_t] of mr_t;
  request_count: mr_count_t;
  sent_order: array [mr_t] of mr_t;
  sent_count: mr_count_t;
  wake_order: array [mr_t] of mr_t;
  wake_count: mr_count_t;

  -- fill partner
  link: array [mr_t] of request_t;
  link_count: mr_count_t;

  -- one TLB set per page, so a write to one set displaces reads of the other
  tlb: array [page_t] of array [way_t] of tlb_way_t;
  victim: array [page_t] of way_t;
  pending: pending_t;
  fwd_cache: array [way_t] of fwd_way_t;

  wb_buffer: array [wb_slot_t] of result_t;
  wb_count: wb_count_t;

  ready: boolean;
  busy: boolean;
  reset_done: boolean;

-- functions

function page_of(object: object_t): page_t;
begin
  return object;
end;

function entry_page(e: entry_t): page_t;
begin
  return page_of(e.object);
end;

function pending_valid(): boolean;
begin
  return !isundefined(pending.page);
end;

function mr_free(m: mr_t): boolean;
begin
  return isundefined(miss_regs[m].state);
end;

function tag_copies(t: tag_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for g: tag_t do
    if g < grant_count & grants[g].tag = t then n := n + 1; endif;
  end;
  for i: slot_t do
    if i < queue_count & queue[i].tag = t then n := n + 1; endif;
  end;
  for s: wb_slot_t do
    if s < wb_count & wb_buffer[s].tag = t then n := n + 1; endif;
  end;
  return n;
end;

procedure deliver(t: tag_t);
begin
  if rob[t] != TAG_WAIT then
    error "result for a tag that is not waiting";
  endif;
  rob[t] := TAG_FREE;
  squashed[t] := false;
end;

procedure take_page_state(var e: entry_t; state: page_state_t);
begin
  undefine e.mr;
  switch state
  case FREE_PAGE:
    e.state := TRAP;
  case RELOCATING:
    e.state := LOOKUP;
  else
    e.state := COLOR;
  endswitch;
end;

procedure take_forwarding(var e: entry_t; relocated: boolean);
begin
  undefine e.mr;
  if relocated then
    e.state := COLOR;
    e.forwarded := true;
  else
    e.state := TRAP;
  endif;
end;

procedure remove_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure release_mr(m: mr_t);
begin
  undefine miss_regs[m];
  for i: slot_t do
    if i < queue_count & queue[i].state = NO_MR then
      queue[i].state := queue[i].retry;
      undefine queue[i].retry;
    endif;
  end;
end;

procedure pop_wake();
begin
  for k: mr_t do
    if k + 1 < wake_count then
      wake_order[k] := wake_order[k + 1];
    endif;
  end;
  wake_count := wake_count - 1;
  undefine wake_order[wake_count];
end;

procedure allocate_mr(m: mr_t; kind: kind_t; address: address_t; install: boolean);
begin
  miss_regs[m].state := REQ_WAIT;
  miss_regs[m].kind := kind;
  miss_regs[m].address := address;
  miss_regs[m].install := install;
  request_order[request_count] := m;
  request_count := request_count + 1;
end;

function find_mr(kind: kind_t; address: address_t): 0..MISS_REGS;
begin
  for m: mr_t do
    if !mr_free(m) & miss_regs[m].kind = kind & miss_regs[m].address = address then
      return m;
    endif;
  end;
  return MISS_REGS;
end;

function first_free_mr(): 0..MISS_REGS;
begin
  for m: mr_t do
    if mr_free(m) then
      return m;
    endif;
  end;
  return MISS_REGS;
end;

function first_free_tag(): 0..TAGS;
begin
  for t: tag_t do
    if rob[t] = TAG_FREE then
      return t;
    endif;
  end;
  return TAGS;
end;

function is_ready(e: entry_t): boolean;
begin
  return e.state = COLOR | e.state = LOOKUP | e.state = PAGE;
end;

function oldest_ready(): 0..DEPTH;
begin
  for i: slot_t do
    if i < queue_count & is_ready(queue[i]) then
      return i;
    endif;
  end;
  return DEPTH;
end;

function drained(): boolean;
begin
  return queue_count = 0 & grant_count = 0 & !pending_valid()
       & forall m: mr_t do mr_free(m) end;
end;

procedure clear_unit();
begin
  undefine grants;
  grant_count := 0;
  undefine queue;
  queue_count := 0;
  undefine miss_regs;
  undefine request_order;
  request_count := 0;
  undefine sent_order;
  sent_count := 0;
  undefine wake_order;
  wake_count := 0;
  undefine link;
  link_count := 0;
  undefine pending;
  undefine wb_buffer;
  wb_count := 0;
  for t: tag_t do
    rob[t] := TAG_FREE;
    squashed[t] := false;
  end;
  ready := false;
  busy := true;
end;

-- start: three table setups, macros hold old words

ruleset setup: 0..2 do
startstate "tables"
  -- relocated object on a relocating page, beside a free page
  page_table[0] := RELOCATING;
  forwarding_table[0] := true;
  page_table[1] := FREE_PAGE;
  forwarding_table[1] := false;
  if setup = 1 then
    -- unrelocated object on a relocating page, beside a plain page
    forwarding_table[0] := false;
    page_table[1] := PLAIN;
  elsif setup = 2 then
    -- two relocating pages, both objects relocated
    page_table[1] := RELOCATING;
    forwarding_table[1] := true;
  endif;
  table_version := 0;
  runtime := STEADY;
  clear_unit();
  undefine tlb;
  for p: page_t do
    tlb[p][0].page := p;
    tlb[p][0].page_state := FREE_PAGE;
    tlb[p][0].version := 1;
    victim[p] := 0;
  end;
  for w: way_t do
    fwd_cache[w].object := w;
    fwd_cache[w].version := 1;
  end;
  reset_done := false;
end;
end;

-- loads: TLB read, verdict and grant in one step

ruleset object: object_t; collide: boolean do
rule "load"
  first_free_tag() < TAGS
  & (!collide | (ready & !busy & pending_valid() & !pending.written))
==>
var
  t: tag_t;
  page: page_t;
  hit: boolean;
  state: page_state_t;
  displaced: boolean;
  lost: 0..2;
begin
  t := first_free_tag();
  page := page_of(object);
  hit := false;
  displaced := false;
  lost := 2;

  -- a write that meets the read takes the macro port
  if collide then
    lost := pending.way;
    tlb[pending.page][pending.way].page := pending.page;
    tlb[pending.page][pending.way].page_state := pending.page_state;
    tlb[pending.page][pending.way].version := pending.version;
    victim[pending.page] := 1 - pending.way;
    pending.written := true;
  endif;

  if ready & !busy then
    for w: way_t do
      if w != lost & !isundefined(tlb[page][w].page) & tlb[page][w].page = page then
        hit := true;
        state := tlb[page][w].page_state;
      endif;
    end;
    if !hit & pending_valid() & pending.page = page then
      hit := true;
      state := pending.page_state;
    endif;
    if !hit & collide then
      displaced := true;
    endif;

    if !(hit & state = FREE_PAGE) & DEPTH - queue_count - grant_count >= 1 then
      grants[grant_count].object := object;
      grants[grant_count].tag := t;
      grants[grant_count].forwarded := false;
      grants[grant_count].displaced := displaced;
      if !hit then
        grants[grant_count].state := PAGE;
      elsif state = RELOCATING then
        grants[grant_count].state := LOOKUP;
      else
        grants[grant_count].state := COLOR;
      endif;
      grant_count := grant_count + 1;
      rob[t] := TAG_PIPE;
    endif;
  endif;
end;
end;

-- queue write at the end of cycle 3

rule "write granted entry"
  grant_count > 0
==>
var e: entry_t;
begin
  e := grants[0];
  for g: tag_t do
    if g + 1 < grant_count then
      grants[g] := grants[g + 1];
    endif;
  end;
  grant_count := grant_count - 1;
  undefine grants[grant_count];

  if queue_count = DEPTH then
    error "queue overflow";
  endif;

  if e.state = PAGE & pending_valid() & pending.page = entry_page(e) then
    take_page_state(e, pending.page_state);
  endif;

  queue[queue_count] := e;
  queue_count := queue_count + 1;
  rob[e.tag] := TAG_WAIT;
end;

-- issue, oldest ready entry first

rule "issue color"
  oldest_ready() < DEPTH & queue[oldest_ready()].state = COLOR & wb_count < WB_SLOTS
==>
var i: slot_t;
begin
  i := oldest_ready();
  wb_buffer[wb_count].tag := queue[i].tag;
  wb_buffer[wb_count].object := queue[i].object;
  wb_buffer[wb_count].forwarded := queue[i].forwarded;
  wb_count := wb_count + 1;
  remove_entry(i);
end;

rule "issue lookup"
  oldest_ready() < DEPTH & queue[oldest_ready()].state = LOOKUP
==>
var
  i: slot_t;
  m: 0..MISS_REGS;
  hit: boolean;
begin
  i := oldest_ready();
  hit := false;
  for w: way_t do
    if !isundefined(fwd_cache[w].object) & fwd_cache[w].object = queue[i].object then
      hit := true;
    endif;
  end;

  if hit then
    queue[i].state := COLOR;
    queue[i].forwarded := true;
  else
    m := find_mr(KIND_FWD, queue[i].object);
    if m < MISS_REGS then
      if miss_regs[m].state = RSP_HELD | miss_regs[m].state = RSP_DONE then
        take_forwarding(queue[i], miss_regs[m].relocated);
      else
        queue[i].state := FWD_WAIT;
        queue[i].mr := m;
      endif;
    else
      m := first_free_mr();
      if m < MISS_REGS then
        allocate_mr(m, KIND_FWD, queue[i].object, false);
        queue[i].state := FWD_WAIT;
        queue[i].mr := m;
      else
        queue[i].state := NO_MR;
        queue[i].retry := LOOKUP;
      endif;
    endif;
  endif;
end;

rule "issue page"
  oldest_ready() < DEPTH & queue[oldest_ready()].state = PAGE
==>
var
  i: slot_t;
  m: 0..MISS_REGS;
begin
  i := oldest_ready();
  m := find_mr(KIND_PAGE, entry_page(queue[i]));
  if m < MISS_REGS then
    if !queue[i].displaced & miss_regs[m].state != RSP_DONE then
      miss_regs[m].install := true;
    endif;
    if miss_regs[m].state = RSP_HELD | miss_regs[m].state = RSP_DONE then
      take_page_state(queue[i], miss_regs[m].page_state);
    else
      queue[i].state := PAGE_WAIT;
      queue[i].mr := m;
    endif;
  else
    m := first_free_mr();
    if m < MISS_REGS then
      allocate_mr(m, KIND_PAGE, entry_page(queue[i]), !queue[i].displaced);
      queue[i].state := PAGE_WAIT;
      queue[i].mr := m;
    else
      queue[i].state := NO_MR;
      queue[i].retry := PAGE;
    endif;
  endif;
end;

-- late trap on a free lane

rule "late trap"
  exists i: slot_t do i < queue_count & queue[i].state = TRAP end
==>
var
  done: boolean;
begin
  done := false;
  for i: slot_t do
    if !done & i < queue_count & queue[i].state = TRAP then
      deliver(queue[i].tag);
      remove_entry(i);
      done := true;
    endif;
  end;
end;

-- writeback handshake, any order

ruleset s: wb_slot_t do
rule "writeback"
  s < wb_count
==>
var r: result_t;
begin
  r := wb_buffer[s];
  for k: wb_slot_t do
    if k >= s & k + 1 < wb_count then
      wb_buffer[k] := wb_buffer[k + 1];
    endif;
  end;
  wb_count := wb_count - 1;
  undefine wb_buffer[wb_count];

  switch page_table[page_of(r.object)]
  case FREE_PAGE:
    error "writeback for a load on a free page";
  case PLAIN:
    assert !r.forwarded "forwarded writeback on a page that is not relocating";
  case RELOCATING:
    assert r.forwarded "writeback of a relocating page without its to-offset";
    assert forwarding_table[r.object] "writeback of an unrelocated object";
  endswitch;

  deliver(r.tag);
end;
end;

-- fill request handshake, in allocation order

rule "fill request"
  request_count > 0
==>
var m: mr_t;
begin
  m := request_order[0];
  for k: mr_t do
    if k + 1 < request_count then
      request_order[k] := request_order[k + 1];
    endif;
  end;
  request_count := request_count - 1;
  undefine request_order[request_count];

  if miss_regs[m].state != REQ_WAIT then
    error "request from a miss register that has none waiting";
  endif;
  for k: mr_t do
    if k < link_count & link[k].kind = miss_regs[m].kind & link[k].address = miss_regs[m].address then
      error "two requests outstanding for one address";
    endif;
  end;
  miss_regs[m].state := REQ_SENT;
  sent_order[sent_count] := m;
  sent_count := sent_count + 1;
  link[link_count].kind := miss_regs[m].kind;
  link[link_count].address := miss_regs[m].address;
  link_count := link_count + 1;
end;

-- fill response, in request order, never refused

rule "fill response"
  link_count > 0
==>
var
  request: request_t;
  m: mr_t;
begin
  request := link[0];
  for k: mr_t do
    if k + 1 < link_count then
      link[k] := link[k + 1];
    endif;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  if sent_count = 0 then
    error "fill response with no request outstanding";
  endif;
  m := sent_order[0];
  for k: mr_t do
    if k + 1 < sent_count then
      sent_order[k] := sent_order[k + 1];
    endif;
  end;
  sent_count := sent_count - 1;
  undefine sent_order[sent_count];

  if miss_regs[m].state != REQ_SENT then
    error "fill response for a miss register that sent nothing";
  endif;
  if miss_regs[m].kind != request.kind | miss_regs[m].address != request.address then
    error "fill response out of request order";
  endif;

  miss_regs[m].state := RSP_HELD;
  miss_regs[m].version := table_version;
  if request.kind = KIND_PAGE then
    miss_regs[m].page_state := page_table[request.address];
  else
    miss_regs[m].relocated := forwarding_table[request.address];
  endif;
  wake_order[wake_count] := m;
  wake_count := wake_count + 1;
end;

-- wake-up, in response order

rule "wake page state"
  wake_count > 0 & miss_regs[wake_order[0]].kind = KIND_PAGE & !pending_valid()
==>
var m: mr_t;
begin
  m := wake_order[0];
  pop_wake();
  if miss_regs[m].state != RSP_HELD then
    error "wake-up of a miss register without a response";
  endif;

  for i: slot_t do
    if i < queue_count then
      if (queue[i].state = PAGE_WAIT & queue[i].mr = m)
         | ((queue[i].state = PAGE | queue[i].state = PAGE_WAIT) & entry_page(queue[i]) = miss_regs[m].address) then
        take_page_state(queue[i], miss_regs[m].page_state);
      endif;
    endif;
  end;

  if miss_regs[m].install then
    for w: way_t do
      if !isundefined(tlb[miss_regs[m].address][w].page) then
        error "page installed twice";
      endif;
    end;
    pending.page := miss_regs[m].address;
    pending.way := victim[miss_regs[m].address];
    pending.page_state := miss_regs[m].page_state;
    pending.version := miss_regs[m].version;
    pending.written := false;
    pending.mr := m;
    miss_regs[m].state := RSP_DONE;
  else
    release_mr(m);
  endif;
end;

rule "wake forwarding"
  wake_count > 0 & miss_regs[wake_order[0]].kind = KIND_FWD
==>
var m: mr_t;
begin
  m := wake_order[0];
  pop_wake();
  if miss_regs[m].state != RSP_HELD then
    error "wake-up of a miss register without a response";
  endif;

  for i: slot_t do
    if i < queue_count & queue[i].state = FWD_WAIT & queue[i].mr = m then
      take_forwarding(queue[i], miss_regs[m].relocated);
    endif;
  end;

  if miss_regs[m].relocated then
    miss_regs[m].state := RSP_DONE;
  else
    release_mr(m);
  endif;
end;

-- pending TLB write

rule "tlb write"
  pending_valid() & !pending.written
==>
begin
  tlb[pending.page][pending.way].page := pending.page;
  tlb[pending.page][pending.way].page_state := pending.page_state;
  tlb[pending.page][pending.way].version := pending.version;
  victim[pending.page] := 1 - pending.way;
  pending.written := true;
end;

-- The pipeline keeps the written entry visible for one more cycle, which covers
-- every load already past its TLB read. Here that is a wait for the grants.
rule "tlb write retire"
  pending_valid() & pending.written & grant_count = 0
==>
var m: mr_t;
begin
  m := pending.mr;
  undefine pending;
  release_mr(m);
end;

-- forwarding install, serialized, read-modify-write of the set

ruleset m: mr_t; chosen: way_t do
rule "forwarding install"
  !mr_free(m) & miss_regs[m].kind = KIND_FWD & miss_regs[m].state = RSP_DONE
  & (isundefined(fwd_cache[0].object) | isundefined(fwd_cache[1].object) | chosen = 1)
==>
var way: way_t;
begin
  for w: way_t do
    if !isundefined(fwd_cache[w].object) & fwd_cache[w].object = miss_regs[m].address then
      error "object installed twice";
    endif;
  end;
  if isundefined(fwd_cache[0].object) then
    way := 0;
  elsif isundefined(fwd_cache[1].object) then
    way := 1;
  else
    way := chosen;
  endif;
  fwd_cache[way].object := miss_regs[m].address;
  fwd_cache[way].version := miss_regs[m].version;
  release_mr(m);
end;
end;

-- flush walk and post-reset walk

rule "walk"
  busy & drained()
==>
begin
  undefine tlb;
  undefine fwd_cache;
  for p: page_t do victim[p] := 0; end;
  busy := false;
  ready := true;
end;

-- phase change as the runtime runs it

rule "update tables"
  runtime = STEADY
==>
begin
  table_version := 1 - table_version;
  runtime := UPDATED;
end;

rule "write flush"
  runtime = UPDATED
==>
begin
  busy := true;
  runtime := FLUSHING;
end;

rule "read status idle"
  runtime = FLUSHING & !busy
==>
begin
  runtime := DRAINED;
end;

rule "write good mask"
  runtime = DRAINED
==>
begin
  runtime := STEADY;
end;

-- ROB side

ruleset t: tag_t do
rule "squash"
  rob[t] != TAG_FREE & !squashed[t]
==>
begin
  squashed[t] := true;
end;
end;

-- The ROB and the fill partner are reset with the core. One reset is enough
-- because the unit leaves it in its start state.
rule "core reset"
  !reset_done
==>
begin
  clear_unit();
  reset_done := true;
end;

-- properties

invariant "every tag held by exactly its owner"
  forall t: tag_t do
    (rob[t] = TAG_FREE -> tag_copies(t) = 0)
    & (rob[t] != TAG_FREE -> tag_copies(t) = 1)
    & (rob[t] = TAG_PIPE -> exists g: tag_t do g < grant_count & grants[g].tag = t end)
  end;

invariant "miss register owned by one address"
  forall m: mr_t do forall n: mr_t do
    m = n | mr_free(m) | mr_free(n)
    | miss_regs[m].kind != miss_regs[n].kind | miss_regs[m].address != miss_regs[n].address
  end end;

invariant "waiting entry points at a live register"
  forall i: slot_t do
    i >= queue_count
    | (queue[i].state != PAGE_WAIT & queue[i].state != FWD_WAIT)
    | (!mr_free(queue[i].mr)
       & (queue[i].state = PAGE_WAIT -> (miss_regs[queue[i].mr].kind = KIND_PAGE
                                         & miss_regs[queue[i].mr].address = entry_page(queue[i])))
       & (queue[i].state = FWD_WAIT -> (miss_regs[queue[i].mr].kind = KIND_FWD
                                        & miss_regs[queue[i].mr].address = queue[i].object)))
  end;

invariant "page never installed twice"
  (forall p: page_t do isundefined(tlb[p][0].page) | isundefined(tlb[p][1].page) end)
  & (!pending_valid() | pending.written
     | forall w: way_t do isundefined(tlb[pending.page][w].page) end);

invariant "free page never queued for a writeback"
  forall i: slot_t do
    i >= queue_count | queue[i].state != COLOR | page_table[entry_page(queue[i])] != FREE_PAGE
  end;

invariant "no stale table entry after the flush"
  (runtime = STEADY | runtime = DRAINED) & ready ->
    (forall p: page_t do forall w: way_t do
       isundefined(tlb[p][w].page) | tlb[p][w].version = table_version end end)
    & (forall w: way_t do isundefined(fwd_cache[w].object) | fwd_cache[w].version = table_version end);

liveness "every replayed tag resolves"
  reset_done & forall t: tag_t do rob[t] != TAG_WAIT end;
