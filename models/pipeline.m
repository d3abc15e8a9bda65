-- rbu pipes, replay queue and correction pipeline, one rule firing per clk cycle

const
  LANES: 2;
  DEPTH: 4;
  ADMIT_FREE: 4;
  MISS_REGS: 2;
  WB_SLOTS: 1;
  TLB_FORCE_AGE: 3;
  INSTALL_FORCE_WAIT: 2;
  WALK_CYCLES: 1;
  -- make builds pipeline_no_install with 4 loads and 2 NO_INSTALL writes
  LOAD_BUDGET: 5;
  NO_INSTALL_WRITES: 0;

type
  lane_t: 0..LANES-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  grown_t: 0..DEPTH+LANES;
  mr_t: 0..MISS_REGS-1;
  mr_count_t: 0..MISS_REGS;
  mr_search_t: 0..MISS_REGS;
  page_t: 0..1;
  object_t: 0..1;
  address_t: 0..1;
  way_t: 0..1;
  load_t: 0..2;
  wb_count_t: 0..WB_SLOTS;
  age_t: 0..TLB_FORCE_AGE;
  wait_t: 0..INSTALL_FORCE_WAIT;
  walk_t: 0..WALK_CYCLES;
  write_budget_t: 0..NO_INSTALL_WRITES;

  page_state_t: enum { FREE_PAGE, PLAIN, RELOCATING };
  verdict_t: enum { NONE, VD_TRAP, REPLAY };
  entry_state_t: enum { COLOR, LOOKUP, PAGE, PAGE_WAIT, FWD_WAIT, NO_MR, TRAP, IN_COMPARE };
  kind_t: enum { KIND_PAGE, KIND_FWD };
  mr_state_t: enum { REQ_WAIT, REQ_SENT, RSP_HELD, RSP_DONE };
  install_phase_t: enum { INSTALL_WAIT, INSTALL_WRITE };

  read_stage_t: record
    object: object_t;
    read: boolean;
    hit: boolean;
    lost: boolean;
  end;

  verdict_stage_t: record
    verdict: verdict_t;
    late: boolean;
    object: object_t;
    kind: entry_state_t;
    displaced: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    object: object_t;
    forwarded: boolean;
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
    stale: boolean;
  end;

  request_t: record
    kind: kind_t;
    address: address_t;
  end;

  response_t: record
    mr: mr_t;
    page_state: page_state_t;
    relocated: boolean;
    stale: boolean;
  end;

  pending_t: record
    page: page_t;
    way: way_t;
    page_state: page_state_t;
    written: boolean;
    age: age_t;
    mr: mr_t;
    stale: boolean;
  end;

  tlb_way_t: record
    page: page_t;
    stale: boolean;
  end;

  fwd_way_t: record
    tag: object_t;
    data: object_t;
    stale: boolean;
  end;

  install_t: record
    phase: install_phase_t;
    mr: mr_t;
    wait: wait_t;
    way: way_t;
  end;

  compare_t: record
    hit: boolean;
    data: object_t;
  end;

var
  page_table: array [page_t] of page_state_t;
  forwarding_table: array [object_t] of boolean;

  -- pipes
  load_register: array [lane_t] of object_t;
  read_stage: array [lane_t] of read_stage_t;
  verdict_stage: array [lane_t] of verdict_stage_t;

  -- replay queue, index 0 oldest
  queue: array [slot_t] of entry_t;
  queue_count: count_t;

  -- correction pipeline
  compare: compare_t;
  wb_count: wb_count_t;

  miss_regs: array [mr_t] of miss_reg_t;
  request_order: array [mr_t] of mr_t;
  request_count: mr_count_t;
  sent_order: array [mr_t] of mr_t;
  sent_count: mr_count_t;
  link: array [mr_t] of request_t;
  link_count: mr_count_t;
  response: response_t;
  wake_order: array [mr_t] of mr_t;
  wake_count: mr_count_t;

  -- one TLB set per page, so a write to one set displaces reads of the other
  tlb: array [page_t] of array [way_t] of tlb_way_t;
  victim: array [page_t] of way_t;
  pending: pending_t;
  fwd_cache: array [way_t] of fwd_way_t;
  install: install_t;
  install_idle: boolean;

  ready: boolean;
  busy: boolean;
  flush_pending: boolean;
  walk: walk_t;
  reset_done: boolean;

  -- replayed loads without a result
  outstanding: 0..DEPTH+LANES;

  -- flagged loads the testbench may still present
  loads_left: 0..LOAD_BUDGET;

  -- CTRL.NO_INSTALL and the writes of it the testbench may still make
  no_install: boolean;
  no_install_writes: write_budget_t;

-- functions

function flagged(load: load_t): 0..1;
begin
  return load = 0 ? 0 : 1;
end;

function page_of(object: object_t): page_t;
begin
  return object;
end;

function mr_free(m: mr_t): boolean;
begin
  return isundefined(miss_regs[m].state);
end;

function find_mr(kind: kind_t; address: address_t): mr_search_t;
begin
  for m: mr_t do
    if !mr_free(m) & miss_regs[m].kind = kind & miss_regs[m].address = address then
      return m;
    endif;
  end;
  return MISS_REGS;
end;

function first_free_mr(): mr_search_t;
begin
  for m: mr_t do
    if mr_free(m) then
      return m;
    endif;
  end;
  return MISS_REGS;
end;

function has_response(m: mr_t): boolean;
begin
  return miss_regs[m].state = RSP_HELD | miss_regs[m].state = RSP_DONE
       | (!isundefined(response.mr) & response.mr = m);
end;

function response_page_state(m: mr_t): page_state_t;
begin
  if miss_regs[m].state = RSP_HELD | miss_regs[m].state = RSP_DONE then
    return miss_regs[m].page_state;
  endif;
  return response.page_state;
end;

function response_relocated(m: mr_t): boolean;
begin
  if miss_regs[m].state = RSP_HELD | miss_regs[m].state = RSP_DONE then
    return miss_regs[m].relocated;
  endif;
  return response.relocated;
end;

function expected_state(state: page_state_t): entry_state_t;
begin
  switch state
  case FREE_PAGE:
    return TRAP;
  case RELOCATING:
    return LOOKUP;
  else
    return COLOR;
  endswitch;
end;

procedure allocate_mr(m: mr_t; kind: kind_t; address: address_t; install: boolean);
begin
  miss_regs[m].state := REQ_WAIT;
  miss_regs[m].kind := kind;
  miss_regs[m].address := address;
  miss_regs[m].install := install;
  miss_regs[m].stale := false;
  request_order[request_count] := m;
  request_count := request_count + 1;
end;

function drained(): boolean;
begin
  return queue_count = 0
       & (forall i: lane_t do verdict_stage[i].verdict != REPLAY end)
       & (forall m: mr_t do mr_free(m) end)
       & isundefined(response.mr)
       & isundefined(install.mr)
       & isundefined(pending.page);
end;

procedure check_result(e: entry_t);
begin
  switch page_table[page_of(e.object)]
  case FREE_PAGE:
    error "writeback for a load on a free page";
  case PLAIN:
    assert !e.forwarded "forwarded writeback on a page that is not relocating";
  case RELOCATING:
    assert e.forwarded "writeback of a relocating page without its to-offset";
    assert forwarding_table[e.object] "writeback of an unrelocated object";
  endswitch;
end;

procedure check_late_trap(e: entry_t);
begin
  assert page_table[page_of(e.object)] = FREE_PAGE
       | (page_table[page_of(e.object)] = RELOCATING & !forwarding_table[e.object])
    "late trap for a load that has a good result";
end;

procedure clear_unit();
begin
  undefine load_register;
  undefine read_stage;
  for i: lane_t do
    verdict_stage[i].verdict := NONE;
    verdict_stage[i].late := false;
    undefine verdict_stage[i].object;
    undefine verdict_stage[i].kind;
    undefine verdict_stage[i].displaced;
  end;
  undefine queue;
  queue_count := 0;
  undefine compare;
  wb_count := 0;
  undefine miss_regs;
  undefine request_order;
  request_count := 0;
  undefine sent_order;
  sent_count := 0;
  undefine link;
  link_count := 0;
  undefine response;
  undefine wake_order;
  wake_count := 0;
  undefine pending;
  undefine install;
  install_idle := false;
  ready := false;
  busy := true;
  flush_pending := false;
  walk := 0;
  outstanding := 0;
  no_install := false;
end;

ruleset setup: 0..2 do
startstate "tables"
  page_table[0] := RELOCATING;
  forwarding_table[0] := true;
  page_table[1] := FREE_PAGE;
  forwarding_table[1] := false;
  if setup = 1 then
    forwarding_table[0] := false;
    page_table[1] := PLAIN;
  elsif setup = 2 then
    page_table[1] := RELOCATING;
    forwarding_table[1] := true;
  endif;
  clear_unit();
  undefine tlb;
  undefine fwd_cache;
  for p: page_t do victim[p] := 0; end;
  reset_done := false;
  loads_left := LOAD_BUDGET;
  no_install_writes := NO_INSTALL_WRITES;
end;
end;

-- one clk cycle

ruleset load0: load_t; load1: load_t; answer: boolean; flush: boolean do
rule "cycle"
  (!answer | link_count > 0) & (!flush | !busy)
  & flagged(load0) + flagged(load1) <= loads_left
==>
var
  loads: array [lane_t] of load_t;
  reads: array [lane_t] of boolean;
  any_read: boolean;
  next_read: array [lane_t] of read_stage_t;
  next_verdict: array [lane_t] of verdict_stage_t;
  row9: array [lane_t] of boolean;
  states: array [lane_t] of page_state_t;
  hits: array [lane_t] of boolean;
  admit: boolean;
  late_lane: 0..LANES;
  late_slot: 0..DEPTH;
  waking: mr_search_t;
  wake_install: boolean;
  visible: boolean;
  visible_page: page_t;
  visible_state: page_state_t;
  write_now: boolean;
  write_way: way_t;
  issue: 0..DEPTH;
  compare_slot: 0..DEPTH;
  m: mr_search_t;
  gone: array [slot_t] of boolean;
  released: array [mr_t] of boolean;
  was_no_mr: array [slot_t] of boolean;
  results: 0..2;
  late_sent: 0..1;
  request_ready: boolean;
  install_read: boolean;
  lookup_ready: boolean;
  new_queue: array [slot_t] of entry_t;
  new_count: grown_t;
  e: entry_t;
  head: mr_t;
  request: request_t;
  retire: boolean;
  macros_busy: boolean;
begin
  loads[0] := load0;
  loads[1] := load1;
  loads_left := loads_left - flagged(load0) - flagged(load1);
  for mi: mr_t do released[mi] := false; end;
  request_ready := request_count > 0;
  for i: slot_t do
    gone[i] := false;
    was_no_mr[i] := i < queue_count & queue[i].state = NO_MR;
  end;
  results := 0;
  late_sent := 0;

  -- wake-up, one per cycle in response order
  waking := MISS_REGS;
  wake_install := false;
  if wake_count > 0 then
    head := wake_order[0];
    if miss_regs[head].kind = KIND_FWD | isundefined(pending.page) then
      waking := head;
      wake_install := miss_regs[head].kind = KIND_PAGE & miss_regs[head].install;
    endif;
  endif;

  -- pending TLB write, visible from its wake-up to one cycle after the write
  visible := false;
  if !isundefined(pending.page) then
    visible := true;
    visible_page := pending.page;
    visible_state := pending.page_state;
  elsif wake_install then
    visible := true;
    visible_page := miss_regs[waking].address;
    visible_state := miss_regs[waking].page_state;
  endif;

  -- cycle 1 TLB reads
  any_read := false;
  for i: lane_t do
    reads[i] := !isundefined(load_register[i]) & ready & !busy;
    if reads[i] then any_read := true; endif;
  end;

  write_now := false;
  if !isundefined(pending.page) then
    if !pending.written & (!any_read | pending.age = TLB_FORCE_AGE) then
      write_now := true;
      write_way := pending.way;
    endif;
  elsif wake_install & !any_read then
    write_now := true;
    write_way := victim[miss_regs[waking].address];
  endif;

  for i: lane_t do
    undefine next_read[i];
    if !isundefined(load_register[i]) then
      next_read[i].object := load_register[i];
      next_read[i].read := reads[i];
      if reads[i] then
        next_read[i].hit := false;
        next_read[i].lost := false;
        for w: way_t do
          if write_now & write_way = w then
            next_read[i].lost := true;
          elsif !isundefined(tlb[page_of(load_register[i])][w].page) then
            next_read[i].hit := true;
          endif;
        end;
      endif;
    endif;
  end;

  -- cycle 2 compare and verdict
  for i: lane_t do
    row9[i] := false;
    hits[i] := false;
    undefine states[i];
    next_verdict[i].verdict := NONE;
    next_verdict[i].late := false;
    undefine next_verdict[i].object;
    undefine next_verdict[i].kind;
    undefine next_verdict[i].displaced;
    if !isundefined(read_stage[i].object) then
      -- A load whose cycle-1 read was gated off traps even if the walk has
      -- ended by cycle 2, because the macro output still holds an older word.
      if !ready | busy | !read_stage[i].read then
        next_verdict[i].verdict := VD_TRAP;
      else
        if !read_stage[i].read then
          error "verdict from a TLB word that this load did not read";
        endif;
        if read_stage[i].hit then
          hits[i] := true;
          states[i] := page_table[page_of(read_stage[i].object)];
        elsif visible & visible_page = page_of(read_stage[i].object) then
          hits[i] := true;
          states[i] := visible_state;
        endif;
        if hits[i] & states[i] = FREE_PAGE then
          next_verdict[i].verdict := VD_TRAP;
        else
          row9[i] := true;
        endif;
      endif;
    endif;
  end;

  admit := DEPTH - queue_count >= ADMIT_FREE;
  for i: lane_t do
    if row9[i] then
      if !admit then
        next_verdict[i].verdict := VD_TRAP;
      else
        next_verdict[i].verdict := REPLAY;
        next_verdict[i].object := read_stage[i].object;
        next_verdict[i].displaced := false;
        if !hits[i] then
          next_verdict[i].kind := PAGE;
          next_verdict[i].displaced := read_stage[i].lost;
        elsif states[i] = RELOCATING then
          next_verdict[i].kind := LOOKUP;
        else
          next_verdict[i].kind := COLOR;
        endif;
      endif;
    endif;
  end;

  -- late trap on the lowest lane that loads no verdict of its own
  late_slot := DEPTH;
  for j: slot_t do
    if late_slot = DEPTH & j < queue_count & queue[j].state = TRAP then
      late_slot := j;
    endif;
  end;
  late_lane := LANES;
  for i: lane_t do
    if late_lane = LANES & next_verdict[i].verdict = NONE then
      late_lane := i;
    endif;
  end;
  if late_slot < DEPTH & late_lane < LANES then
    next_verdict[late_lane].late := true;
    check_late_trap(queue[late_slot]);
    gone[late_slot] := true;
    late_sent := 1;
  endif;

  -- verdict pins in cycle 3
  for i: lane_t do
    if verdict_stage[i].late & verdict_stage[i].verdict != NONE then
      error "late trap on a lane that carries its own verdict";
    endif;
  end;

  -- correction pipeline: compare stage of last cycle's lookup
  compare_slot := DEPTH;
  for j: slot_t do
    if j < queue_count & queue[j].state = IN_COMPARE then
      compare_slot := j;
    endif;
  end;
  if compare_slot < DEPTH then
    if compare.hit then
      queue[compare_slot].forwarded := true;
      assert compare.data = queue[compare_slot].object "lookup returned another object's to-offset";
      check_result(queue[compare_slot]);
      gone[compare_slot] := true;
      results := results + 1;
    else
      m := find_mr(KIND_FWD, queue[compare_slot].object);
      if m < MISS_REGS then
        if has_response(m) then
          if response_relocated(m) then
            queue[compare_slot].state := COLOR;
            queue[compare_slot].forwarded := true;
          else
            queue[compare_slot].state := TRAP;
          endif;
        else
          queue[compare_slot].state := FWD_WAIT;
          queue[compare_slot].mr := m;
        endif;
      else
        m := first_free_mr();
        if m < MISS_REGS then
          allocate_mr(m, KIND_FWD, queue[compare_slot].object, false);
          queue[compare_slot].state := FWD_WAIT;
          queue[compare_slot].mr := m;
        else
          queue[compare_slot].state := NO_MR;
          queue[compare_slot].retry := LOOKUP;
        endif;
      endif;
    endif;
    undefine compare;
  endif;

  -- install read takes the macros in a cycle without a ready lookup
  lookup_ready := exists j: slot_t do j < queue_count & queue[j].state = LOOKUP end;
  install_read := !isundefined(install.mr) & install.phase = INSTALL_WAIT
                & (!lookup_ready | install.wait = INSTALL_FORCE_WAIT);
  macros_busy := install_read | (!isundefined(install.mr) & install.phase = INSTALL_WRITE);

  -- issue, oldest ready entry, while the writeback buffer has room
  issue := DEPTH;
  for j: slot_t do
    if issue = DEPTH & j < queue_count & !gone[j]
       & (queue[j].state = COLOR | queue[j].state = LOOKUP | queue[j].state = PAGE) then
      issue := j;
    endif;
  end;
  if issue < DEPTH & wb_count + results < WB_SLOTS then
    switch queue[issue].state
    case COLOR:
      check_result(queue[issue]);
      gone[issue] := true;
      results := results + 1;
    case LOOKUP:
      if !macros_busy then
        compare.hit := false;
        for w: way_t do
          if !isundefined(fwd_cache[w].tag) & fwd_cache[w].tag = queue[issue].object then
            compare.hit := true;
            compare.data := fwd_cache[w].data;
            if fwd_cache[w].stale & !busy then
              error "stale forwarding entry hit";
            endif;
          endif;
        end;
        queue[issue].state := IN_COMPARE;
      endif;
    case PAGE:
      m := find_mr(KIND_PAGE, page_of(queue[issue].object));
      if m < MISS_REGS then
        if !queue[issue].displaced then
          miss_regs[m].install := true;
        endif;
        if has_response(m) then
          queue[issue].state := expected_state(response_page_state(m));
          undefine queue[issue].displaced;
        else
          queue[issue].state := PAGE_WAIT;
          queue[issue].mr := m;
        endif;
      else
        m := first_free_mr();
        if m < MISS_REGS then
          allocate_mr(m, KIND_PAGE, page_of(queue[issue].object), !queue[issue].displaced);
          queue[issue].state := PAGE_WAIT;
          queue[issue].mr := m;
        else
          queue[issue].state := NO_MR;
          queue[issue].retry := PAGE;
        endif;
      endif;
    endswitch;
  endif;

  -- pending TLB write
  retire := false;
  if !isundefined(pending.page) then
    if pending.written then
      retire := true;
    elsif write_now then
      tlb[pending.page][pending.way].page := pending.page;
      tlb[pending.page][pending.way].stale := pending.stale;
      victim[pending.page] := 1 - pending.way;
      pending.written := true;
    else
      if pending.age = TLB_FORCE_AGE then
        error "TLB write not forced in time";
      endif;
      pending.age := pending.age + 1;
    endif;
  endif;
  if retire then
    released[pending.mr] := true;
    undefine pending;
  endif;

  -- wake-up effects
  if waking < MISS_REGS then
    for k: mr_t do
      if k + 1 < wake_count then wake_order[k] := wake_order[k + 1]; endif;
    end;
    wake_count := wake_count - 1;
    undefine wake_order[wake_count];

    for j: slot_t do
      if j < queue_count & !gone[j] then
        if miss_regs[waking].kind = KIND_PAGE then
          if (queue[j].state = PAGE_WAIT & queue[j].mr = waking)
             | ((queue[j].state = PAGE | queue[j].state = PAGE_WAIT)
                & page_of(queue[j].object) = miss_regs[waking].address) then
            queue[j].state := expected_state(miss_regs[waking].page_state);
            undefine queue[j].mr;
          endif;
        elsif queue[j].state = FWD_WAIT & queue[j].mr = waking then
          undefine queue[j].mr;
          if miss_regs[waking].relocated then
            queue[j].state := COLOR;
            queue[j].forwarded := true;
          else
            queue[j].state := TRAP;
          endif;
        endif;
      endif;
    end;

    if miss_regs[waking].kind = KIND_PAGE then
      if wake_install then
        for w: way_t do
          if !isundefined(tlb[miss_regs[waking].address][w].page) then
            error "page installed twice";
          endif;
        end;
        pending.page := miss_regs[waking].address;
        pending.way := victim[miss_regs[waking].address];
        pending.page_state := miss_regs[waking].page_state;
        pending.written := false;
        -- the wake-up cycle is the first cycle of waiting
        pending.age := 1;
        pending.mr := waking;
        pending.stale := miss_regs[waking].stale;
        miss_regs[waking].state := RSP_DONE;
        if write_now then
          tlb[pending.page][pending.way].page := pending.page;
          tlb[pending.page][pending.way].stale := pending.stale;
          victim[pending.page] := 1 - pending.way;
          pending.written := true;
        endif;
      else
        released[waking] := true;
      endif;
    elsif miss_regs[waking].relocated then
      miss_regs[waking].state := RSP_DONE;
    else
      released[waking] := true;
    endif;
  endif;

  -- forwarding install, read-modify-write of the set
  if isundefined(install.mr) then
    for k: mr_t do
      if isundefined(install.mr) & !mr_free(k) & !released[k]
         & miss_regs[k].kind = KIND_FWD & miss_regs[k].state = RSP_DONE then
        install.mr := k;
        install.phase := INSTALL_WAIT;
        install.wait := 0;
      endif;
    end;
  elsif install_read then
    for w: way_t do
      if !isundefined(fwd_cache[w].tag) & fwd_cache[w].tag = miss_regs[install.mr].address then
        error "object installed twice";
      endif;
    end;
    install.phase := INSTALL_WRITE;
    undefine install.wait;
    if isundefined(fwd_cache[0].tag) then
      install.way := 0;
    elsif isundefined(fwd_cache[1].tag) then
      install.way := 1;
    else
      install.way := 0;
    endif;
  elsif install.phase = INSTALL_WAIT then
    install.wait := install.wait + 1;
  else
    -- NO_INSTALL drops the write but not the slot, so the register is released as always
    if !no_install then
      fwd_cache[install.way].tag := miss_regs[install.mr].address;
      fwd_cache[install.way].data := miss_regs[install.mr].address;
      fwd_cache[install.way].stale := miss_regs[install.mr].stale;
    endif;
    released[install.mr] := true;
    undefine install;
  endif;

  -- The engine is idle for one cycle after a write, so a waiting register may
  -- see one cycle without an install, never two.
  if isundefined(install.mr)
     & exists k: mr_t do
         !mr_free(k) & !released[k] & miss_regs[k].kind = KIND_FWD & miss_regs[k].state = RSP_DONE
       end then
    if install_idle then
      error "every miss register leaves its install state";
    endif;
    install_idle := true;
  else
    install_idle := false;
  endif;

  -- fill response pin register into its miss register
  if !isundefined(response.mr) then
    miss_regs[response.mr].state := RSP_HELD;
    if miss_regs[response.mr].kind = KIND_PAGE then
      miss_regs[response.mr].page_state := response.page_state;
    else
      miss_regs[response.mr].relocated := response.relocated;
    endif;
    miss_regs[response.mr].stale := response.stale;
    wake_order[wake_count] := response.mr;
    wake_count := wake_count + 1;
    undefine response;
  endif;

  -- fill response at the pins, in request order
  if answer then
    request := link[0];
    for k: mr_t do
      if k + 1 < link_count then link[k] := link[k + 1]; endif;
    end;
    link_count := link_count - 1;
    undefine link[link_count];

    if sent_count = 0 then
      error "fill response with no request outstanding";
    endif;
    head := sent_order[0];
    for k: mr_t do
      if k + 1 < sent_count then sent_order[k] := sent_order[k + 1]; endif;
    end;
    sent_count := sent_count - 1;
    undefine sent_order[sent_count];

    if mr_free(head) | miss_regs[head].state != REQ_SENT then
      error "fill response for a miss register that sent nothing";
    endif;
    if miss_regs[head].kind != request.kind | miss_regs[head].address != request.address then
      error "fill response out of request order";
    endif;
    response.mr := head;
    response.stale := miss_regs[head].stale;
    if request.kind = KIND_PAGE then
      response.page_state := page_table[request.address];
    else
      response.relocated := forwarding_table[request.address];
    endif;
  endif;

  -- fill request handshake, fill_req_ready held high
  if request_ready then
    head := request_order[0];
    if !released[head] & miss_regs[head].state = REQ_WAIT then
      for k: mr_t do
        if k + 1 < request_count then request_order[k] := request_order[k + 1]; endif;
      end;
      request_count := request_count - 1;
      undefine request_order[request_count];
      miss_regs[head].state := REQ_SENT;
      sent_order[sent_count] := head;
      sent_count := sent_count + 1;
      link[link_count].kind := miss_regs[head].kind;
      link[link_count].address := miss_regs[head].address;
      link_count := link_count + 1;
    endif;
  endif;

  -- miss register release, entries without a register retry
  -- An entry that went to NO_MR in this cycle waits for the next release.
  for k: mr_t do
    if released[k] then
      undefine miss_regs[k];
      for j: slot_t do
        if was_no_mr[j] & !gone[j] & queue[j].state = NO_MR then
          queue[j].state := queue[j].retry;
          undefine queue[j].retry;
        endif;
      end;
    endif;
  end;

  -- queue write at the end of cycle 3, free count follows
  undefine new_queue;
  new_count := 0;
  for j: slot_t do
    if j < queue_count & !gone[j] then
      new_queue[new_count] := queue[j];
      new_count := new_count + 1;
    endif;
  end;
  for i: lane_t do
    if verdict_stage[i].verdict = REPLAY then
      if new_count = DEPTH then
        error "replay queue overflow";
      endif;
      undefine e;
      e.object := verdict_stage[i].object;
      e.forwarded := false;
      e.displaced := verdict_stage[i].displaced;
      e.state := verdict_stage[i].kind;
      if e.state = PAGE & visible & visible_page = page_of(e.object) then
        e.state := expected_state(visible_state);
      endif;
      if e.state != PAGE then
        undefine e.displaced;
      endif;
      new_queue[new_count] := e;
      new_count := new_count + 1;
      outstanding := outstanding + 1;
    endif;
  end;
  queue := new_queue;
  queue_count := new_count;
  outstanding := outstanding - results - late_sent;

  -- writeback buffer, wb_ready held high
  wb_count := wb_count + results;
  if wb_count > 0 then
    wb_count := wb_count - 1;
  endif;

  -- flush walk, after everything has drained
  if walk > 0 then
    walk := walk - 1;
    if walk = 0 then
      undefine tlb;
      for w: way_t do
        undefine fwd_cache[w].tag;
        fwd_cache[w].stale := false;
      end;
      for p: page_t do victim[p] := 0; end;
      busy := flush_pending;
      ready := true;
      flush_pending := false;
    endif;
  elsif busy & drained() then
    walk := WALK_CYCLES;
    flush_pending := false;
  endif;

  if flush then
    busy := true;
    flush_pending := true;
    for k: mr_t do
      if !mr_free(k) & miss_regs[k].state != REQ_WAIT then
        miss_regs[k].stale := true;
      endif;
    end;
    if !isundefined(response.mr) then response.stale := true; endif;
    if !isundefined(pending.page) then pending.stale := true; endif;
    for w: way_t do
      for p: page_t do
        if !isundefined(tlb[p][w].page) then tlb[p][w].stale := true; endif;
      end;
      if !isundefined(fwd_cache[w].data) then fwd_cache[w].stale := true; endif;
    end;
  endif;

  -- pipe registers
  verdict_stage := next_verdict;
  read_stage := next_read;
  for i: lane_t do
    if loads[i] = 0 then
      undefine load_register[i];
    else
      load_register[i] := loads[i] - 1;
    endif;
  end;
end;
end;

-- The ROB and the fill partner are reset with the core, so one reset from any
-- state is enough to show that nothing survives it.
rule "core reset"
  !reset_done
==>
begin
  clear_unit();
  reset_done := true;
end;

-- A CTRL write may flip NO_INSTALL between any two cycles, also between an
-- install's read and its write. The writes are counted, so that the bit stays
-- at its last value for good and a hang that only a later write would end is
-- seen as a deadlock.
rule "NO_INSTALL write"
  no_install_writes > 0
==>
begin
  no_install := !no_install;
  no_install_writes := no_install_writes - 1;
end;

-- properties

invariant "every replayed load owns one queue entry"
  outstanding = queue_count;

invariant "miss register owned by one address"
  forall m: mr_t do forall n: mr_t do
    m = n | mr_free(m) | mr_free(n)
    | miss_regs[m].kind != miss_regs[n].kind | miss_regs[m].address != miss_regs[n].address
  end end;

invariant "waiting entry points at its own register"
  forall j: slot_t do
    j >= queue_count
    | (queue[j].state != PAGE_WAIT & queue[j].state != FWD_WAIT)
    | (!mr_free(queue[j].mr)
       & (queue[j].state = PAGE_WAIT -> (miss_regs[queue[j].mr].kind = KIND_PAGE
                                         & miss_regs[queue[j].mr].address = page_of(queue[j].object)))
       & (queue[j].state = FWD_WAIT -> (miss_regs[queue[j].mr].kind = KIND_FWD
                                        & miss_regs[queue[j].mr].address = queue[j].object)))
  end;

invariant "page never installed twice"
  forall p: page_t do isundefined(tlb[p][0].page) | isundefined(tlb[p][1].page) end;

invariant "vd_replay and vd_trap never both set"
  forall i: lane_t do !(verdict_stage[i].late & verdict_stage[i].verdict = REPLAY) end;

invariant "no stale table entry after the flush"
  !busy & ready ->
    (forall p: page_t do forall w: way_t do isundefined(tlb[p][w].page) | !tlb[p][w].stale end end)
    & (forall w: way_t do isundefined(fwd_cache[w].tag) | !fwd_cache[w].stale end)
    & (isundefined(pending.page) | !pending.stale);

liveness "every replayed load gets its result"
  reset_done & outstanding = 0;
