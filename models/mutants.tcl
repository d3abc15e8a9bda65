#!/usr/bin/env tclsh
# Break one rule per run and require a counterexample for it.
#
# usage: tclsh mutants.tcl MODEL_DIR BUILD_DIR ?NAME ...?

set model_dir [lindex $argv 0]
set build_dir [file join [lindex $argv 1] mutants]
set only [lrange $argv 2 end]
file mkdir $build_dir

# name  model  original text  broken text  expected report (regexp)
# A line holding only @@ separates several replacements in one mutant.
set mutants {
  msg_squash_frees_tag messages
  {  squashed[t] := true;}
  {  squashed[t] := true;
  if rob[t] = TAG_WAIT then rob[t] := TAG_FREE; endif;}
  {every tag held by exactly its owner}

  msg_page_no_match messages
  {  m := find_mr(KIND_PAGE, entry_page(queue[i]));}
  {  m := MISS_REGS;}
  {miss register owned by one address|two requests outstanding}

  msg_join_held_waits messages
  {      if miss_regs[m].state = RSP_HELD | miss_regs[m].state = RSP_DONE then
        take_forwarding}
  {      if false then
        take_forwarding}
  {waiting entry points at a live register}

  msg_displaced_installs messages
  {      allocate_mr(m, KIND_PAGE, entry_page(queue[i]), !queue[i].displaced);}
  {      allocate_mr(m, KIND_PAGE, entry_page(queue[i]), true);}
  {page installed twice|page never installed twice}

  msg_retire_with_grants messages
  {  pending_valid() & pending.written & grant_count = 0}
  {  pending_valid() & pending.written}
  {page installed twice|page never installed twice}

  msg_free_page_color messages
  {  case FREE_PAGE:
    e.state := TRAP;}
  {  case FREE_PAGE:
    e.state := COLOR;}
  {free page never queued for a writeback}

  msg_walk_with_pending messages
  {  return queue_count = 0 & grant_count = 0 & !pending_valid()
       & forall m: mr_t do mr_free(m) end;}
  {  return queue_count = 0 & grant_count = 0;}
  {no stale table entry after the flush}

  msg_admit_ignores_grants messages
  {  DEPTH: 2;
@@
DEPTH - queue_count - grant_count >= 1}
  {  DEPTH: 1;
@@
DEPTH - queue_count >= 1}
  {queue overflow}

  msg_unrelocated_writeback messages
  {  undefine e.mr;
  if relocated then}
  {  undefine e.mr;
  if true then}
  {writeback of an unrelocated object}

  msg_lookup_ignores_cache messages
  {    if !isundefined(fwd_cache[w].object) & fwd_cache[w].object = queue[i].object then}
  {    if false then}
  {object installed twice}

  msg_response_order messages
  {  m := sent_order[0];}
  {  m := sent_order[sent_count - 1];}
  {fill response out of request order}

  msg_reset_keeps_partner messages
  {==>
begin
  clear_unit();
  reset_done := true;}
  {==>
var
  held: array [mr_t] of request_t;
  held_count: mr_count_t;
begin
  held := link;
  held_count := link_count;
  clear_unit();
  link := held;
  link_count := held_count;
  reset_done := true;}
  {fill response with no request outstanding}

  msg_no_mr_stuck messages
  {      queue[i].state := queue[i].retry;
      undefine queue[i].retry;}
  {}
  {every replayed tag resolves|deadlock}

  msg_no_mr_stuck_liveness messages
  {      queue[i].state := queue[i].retry;
      undefine queue[i].retry;}
  {}
  {every replayed tag resolves}

  pipe_spec_as_written pipeline
  {      if !ready | busy | !read_stage[i].read then}
  {      if !ready | busy then}
  {verdict from a TLB word that this load did not read}

  pipe_admit_at_group_size pipeline
  {  ADMIT_FREE: 4;}
  {  ADMIT_FREE: 2;}
  {replay queue overflow}

  pipe_compare_drops_way0 pipeline
  {          elsif !isundefined(tlb[page_of(load_register[i])][w].page) then}
  {          elsif w = 1 & !isundefined(tlb[page_of(load_register[i])][w].page) then}
  {page installed twice|page never installed twice}

  pipe_late_trap_any_lane pipeline
  {    if late_lane = LANES & next_verdict[i].verdict = NONE then}
  {    if late_lane = LANES then}
  {vd_replay and vd_trap never both set|late trap on a lane that carries its own verdict}

  pipe_walk_with_pending pipeline
  {       & (forall i: lane_t do verdict_stage[i].verdict != REPLAY end)
       & (forall m: mr_t do mr_free(m) end)
       & isundefined(response.mr)
       & isundefined(install.mr)
       & isundefined(pending.page);}
  {       & (forall i: lane_t do verdict_stage[i].verdict != REPLAY end);}
  {no stale table entry after the flush}

  pipe_join_held_waits pipeline
  {        if has_response(m) then
          if response_relocated(m) then}
  {        if false then
          if response_relocated(m) then}
  {waiting entry points at its own register|every replayed load gets its result}

  pipe_free_page_color pipeline
  {  case FREE_PAGE:
    return TRAP;}
  {  case FREE_PAGE:
    return COLOR;}
  {writeback for a load on a free page}

  pipe_plain_page_traps pipeline
  {  else
    return COLOR;
  endswitch;}
  {  else
    return TRAP;
  endswitch;}
  {late trap for a load that has a good result}

  pipe_relocating_skips_lookup pipeline
  {  case RELOCATING:
    return LOOKUP;}
  {  case RELOCATING:
    return COLOR;}
  {writeback of a relocating page without its to-offset}

  pipe_unrelocated_writeback pipeline
  {          if miss_regs[waking].relocated then
            queue[j].state := COLOR;}
  {          if true then
            queue[j].state := COLOR;}
  {writeback of an unrelocated object}

  pipe_install_wrong_data pipeline
  {    fwd_cache[install.way].data := miss_regs[install.mr].address;}
  {    fwd_cache[install.way].data := 1 - miss_regs[install.mr].address;}
  {another object's to-offset}

  pipe_lookup_ignores_cache pipeline
  {          if !isundefined(fwd_cache[w].tag) & fwd_cache[w].tag = queue[issue].object then}
  {          if false then}
  {object installed twice}

  pipe_late_trap_kept pipeline
  {    gone[late_slot] := true;
    late_sent := 1;}
  {    late_sent := 1;}
  {every replayed load owns one queue entry}

  pipe_page_no_match pipeline
  {      m := find_mr(KIND_PAGE, page_of(queue[issue].object));}
  {      m := MISS_REGS;}
  {miss register owned by one address}

  pipe_write_never_forced pipeline
  {    if !pending.written & (!any_read | pending.age = TLB_FORCE_AGE) then}
  {    if !pending.written & !any_read then}
  {TLB write not forced in time}

  pipe_response_order pipeline
  {    head := sent_order[0];}
  {    head := sent_order[sent_count - 1];}
  {fill response out of request order|fill response for a miss register that sent nothing}

  pipe_reset_keeps_partner pipeline
  {==>
begin
  clear_unit();
  reset_done := true;}
  {==>
var
  held: array [mr_t] of request_t;
  held_count: mr_count_t;
begin
  held := link;
  held_count := link_count;
  clear_unit();
  link := held;
  link_count := held_count;
  reset_done := true;}
  {fill response with no request outstanding|fill response for a miss register that sent nothing}

  pipe_no_mr_stuck pipeline
  {          queue[j].state := queue[j].retry;
          undefine queue[j].retry;}
  {}
  {every replayed load gets its result|deadlock}

  pipe_no_mr_stuck_liveness pipeline
  {          queue[j].state := queue[j].retry;
          undefine queue[j].retry;}
  {}
  {every replayed load gets its result}

  pipe_no_install_holds_offer pipeline
  {  LOAD_BUDGET: 5;
  NO_INSTALL_WRITES: 0;
@@
      if isundefined(install.mr) & !mr_free(k) & !released[k]
         & miss_regs[k].kind = KIND_FWD & miss_regs[k].state = RSP_DONE then}
  {  LOAD_BUDGET: 4;
  NO_INSTALL_WRITES: 2;
@@
      if isundefined(install.mr) & !mr_free(k) & !released[k] & !no_install
         & miss_regs[k].kind = KIND_FWD & miss_regs[k].state = RSP_DONE then}
  {every miss register leaves its install state}

  pipe_no_install_holds_done pipeline
  {  LOAD_BUDGET: 5;
  NO_INSTALL_WRITES: 0;
@@
  elsif install.phase = INSTALL_WAIT then
    install.wait := install.wait + 1;
  else}
  {  LOAD_BUDGET: 4;
  NO_INSTALL_WRITES: 2;
@@
  elsif install.phase = INSTALL_WAIT then
    install.wait := install.wait + 1;
  elsif no_install then
  else}
  {deadlock|every replayed load gets its result}

  pipe_no_install_stops_walk pipeline
  {  LOAD_BUDGET: 5;
  NO_INSTALL_WRITES: 0;
@@
      for w: way_t do
        undefine fwd_cache[w].tag;
        fwd_cache[w].stale := false;
      end;}
  {  LOAD_BUDGET: 4;
  NO_INSTALL_WRITES: 2;
@@
      for w: way_t do
        if !no_install then
          undefine fwd_cache[w].tag;
          fwd_cache[w].stale := false;
        endif;
      end;}
  {no stale table entry after the flush|stale forwarding entry hit}

  pipe_no_install_drops_relocated pipeline
  {  LOAD_BUDGET: 5;
  NO_INSTALL_WRITES: 0;
@@
        elsif queue[j].state = FWD_WAIT & queue[j].mr = waking then
          undefine queue[j].mr;
          if miss_regs[waking].relocated then}
  {  LOAD_BUDGET: 4;
  NO_INSTALL_WRITES: 2;
@@
        elsif queue[j].state = FWD_WAIT & queue[j].mr = waking then
          undefine queue[j].mr;
          if miss_regs[waking].relocated & !no_install then}
  {late trap for a load that has a good result}
}

# every mutant asked for by name must exist
foreach name $only {
  if {[lsearch -exact [lmap {n m o b e} $mutants {set n}] $name] < 0} {
    puts "$name: ERROR no such mutant"
    exit 1
  }
}

set survivors 0
set broken 0
foreach {name model original broken_text expect} $mutants {
  if {[llength $only] > 0 && [lsearch -exact $only $name] < 0} {
    continue
  }
  set source [file join $model_dir $model.m]
  set handle [open $source r]
  set text [read $handle]
  close $handle

  # each original text must be found exactly once
  set found 1
  foreach from [split [string map [list "\n@@\n" "\x01"] $original] "\x01"] \
          to [split [string map [list "\n@@\n" "\x01"] $broken_text] "\x01"] {
    set first [string first $from $text]
    if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
      set found 0
      break
    }
    set last [expr {$first + [string length $from] - 1}]
    set text [string replace $text $first $last $to]
  }
  if {!$found} {
    puts "$name: ERROR original text not found exactly once in $model.m"
    incr broken
    continue
  }

  set mutant [file join $build_dir $name.m]
  set handle [open $mutant w]
  puts -nonewline $handle $text
  close $handle

  # a stuck state is reported as a deadlock first, so liveness mutants run
  # without deadlock detection
  set options {}
  if {[string match *_liveness $name]} {
    set options {--deadlock-detection off}
  }

  set verifier [file join $build_dir $name]
  set log [file join $build_dir $name.log]
  if {[catch {exec rumur --threads 2 {*}$options $mutant -o $verifier.c 2>@1} message]} {
    puts "$name: ERROR rumur failed: $message"
    incr broken
    continue
  }
  if {[catch {exec cc -O2 -mcx16 -o $verifier $verifier.c -lpthread 2>@1} message]} {
    puts "$name: ERROR cc failed: $message"
    incr broken
    continue
  }

  set start [clock seconds]
  set status [catch {exec timeout 600 $verifier > $log 2>@1}]
  set seconds [expr {[clock seconds] - $start}]
  set handle [open $log r]
  set output [read $handle]
  close $handle

  set steps [regexp -all -line {^(Rule|Startstate) .* fired\.$} $output]
  set summary ""
  regexp -line {^\s*(\d+ states, \d+ rules fired in \d+s\.)} $output -> summary
  set report ""
  regexp {The following is the error trace for the error:\s*\n\s*([^\n]+)} $output -> report
  if {$report eq ""} {
    regexp -line {^\s*(liveness property .*|.*failed liveness.*|.*deadlock.*)$} $output -> report
  }

  if {!$status} {
    puts "$name: SURVIVED ($summary)"
    incr survivors
  } elseif {![regexp $expect $output]} {
    puts "$name: ERROR failed with another report: [string trim $report] ($summary)"
    incr broken
  } else {
    puts "$name: killed in $seconds s, [expr {$steps - 1}] steps: [string trim $report] ($summary)"
  }
}

if {$survivors > 0 || $broken > 0} {
  puts "mutants: $survivors survived, $broken could not be judged"
  exit 1
}
puts "mutants: all killed"
