# Leakage and sizing recovery on the routed database

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/strips.tcl
source $::env(FLOW_SCRIPTS)/recover_checks.tcl

set step_start [clock seconds]
set step_lines {}
proc step_done {name} {
  global step_start step_lines
  set now [clock seconds]
  lappend step_lines "5_recover seconds $name [expr {$now - $step_start}]"
  puts "recover: $name [expr {$now - $step_start}] s"
  set step_start $now
}

read_db $results/5_postroute.odb
set ::clock_tree_built 1
set_parasitics
set block [ord::get_db_block]
set db [ord::get_db]

# recovery flavours
# A base routed before these flavours joined the platform lists has none of
# their masters, and read_lef adds them as a library of their own. This
# session routes such a database clean, but detailed_route in any later
# session finds nearly a million violations on it and crashes in its
# connectivity check, so it serves trials on an old base only.
foreach vt $recover_flavours {
  if {[$db findMaster INVx1_ASAP7_75t_$vt] eq "NULL"} {
    read_lef [lindex [stdcell_lefs $vt] 0]
    puts "recover: $vt masters read after the database"
  }
  if {[$db findMaster INVx1_ASAP7_75t_$vt] eq "NULL"} { error "recover: no $vt masters" }
  if {[get_lib_cells -quiet */INVx1_ASAP7_75t_$vt] eq {}} {
    foreach {corner lib_corner} {ss SS ff FF} {
      foreach lib [stdcell_libs $lib_corner $vt] { read_liberty -corner $corner $lib }
    }
  }
}
set recover_patterns [lmap vt $recover_flavours { string cat *_ASAP7_75t_ $vt }]
set sizing_dont_use [lmap pattern $dont_use_cells { if {$pattern in $recover_patterns} { continue }; set pattern }]
foreach vt $recover_flavours { unset_dont_use *_ASAP7_75t_$vt }
set_dont_use $sizing_dont_use
set target_vt [lindex $recover_flavours 0]

proc read_extraction {spef} {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}
read_extraction $results/5_postroute.spef
read_constraints
read_extraction $results/5_postroute.spef
step_done read

# Groups left out
# Each group is found from the netlist, left out of the swaps and kept by
# dont_touch until the repairs.

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [signal_iterms $inst output] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The clock network is every cell that a clock reaches from its port. The
# registers and macros are its sinks, not part of it, and registers are
# swapped like any other cell (the clock pin of SDFHx1 takes 0.448 fF in RVT
# against 0.462 fF in LVT).
proc clock_cells {} {
  set cells [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} { continue }
      dict set cells $inst 1
      lappend nets {*}[output_nets $inst]
    }
  }
  return $cells
}

# buffers and inverters below a net, and the loads past them
proc repeater_tree {net} {
  set cells {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} { lappend loads $iterm; continue }
      lappend cells $inst
      lappend nets {*}[output_nets $inst]
    }
  }
  return [list $cells $loads]
}

# A reset port passes two synchronizer stages, each reached through its D
# pin, and its tree is every buffer and inverter after the second stage.
proc reset_cells {port} {
  set cells [dict create]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set stage 1} {$stage <= 2} {incr stage} {
    lassign [repeater_tree $net] repeaters loads
    foreach inst $repeaters { dict set cells $inst 1 }
    set flops {}
    foreach iterm $loads {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} { lappend flops [$iterm getInst] }
    }
    if {[llength $flops] != 1} { error "recover: $port reaches [llength $flops] registers at synchronizer stage $stage" }
    set flop [lindex $flops 0]
    dict set cells $flop 1
    set net [lindex [output_nets $flop] 0]
  }
  foreach inst [lindex [repeater_tree $net] 0] { dict set cells $inst 1 }
  return $cells
}

# every cell on a path to a kill output, back to the registers that launch it
proc kill_cells {} {
  set cells [dict create]
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match byp_kill* [$bterm getName]]} { lappend nets [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      dict set cells $inst 1
      if {[is_register $inst]} { continue }
      foreach input [signal_iterms $inst input] {
        if {[$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return $cells
}

# The tester is the logic that computes from nothing but its own pipe's
# load value, mask copy and heap base copy. Buffer chains from those
# registers that end only at other registers carry the value on and are not
# counted.
proc tester_cells {} {
  set pure [dict create]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(u_pipe\d+)\.(load_value|mask_copy|base_copy)\W} [$inst getName] -> pipe]} { continue }
    foreach net [output_nets $inst] { dict set pure $net $pipe; lappend nets $net }
  }
  if {[dict size $pure] == 0} { error "recover: no tester input registers found" }
  set cells [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set pipe [dict get $pure $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_register $inst] || [dict exists $cells $inst]} { continue }
      set inside 1
      foreach input [signal_iterms $inst input] {
        set other [$input getNet]
        if {$other eq "NULL" || ![dict exists $pure $other] || [dict get $pure $other] ne $pipe} { set inside 0; break }
      }
      if {!$inside} { continue }
      dict set cells $inst $pipe
      foreach other [output_nets $inst] { dict set pure $other $pipe; lappend nets $other }
    }
  }
  for {set trimmed 1} {$trimmed} {} {
    set trimmed 0
    dict for {inst pipe} $cells {
      if {![is_repeater $inst]} { continue }
      set feeds 0
      foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [dict exists $cells [$iterm getInst]]} { set feeds 1 }
        }
      }
      if {!$feeds} { set cells [dict remove $cells $inst]; set trimmed 1 }
    }
  }
  return $cells
}

# Revision B's mask logic joins the testers and the kill paths, and every path
# through them grows in revision B. On the rebuilt base, paths from the mask
# copies through the kill logic into the TLB controls and addresses had kept
# the swap guard, and lost up to 70 ps to revision B. The cells that the
# testers and the kill cells feed, up to the next registers, are left out
# with them.
proc forward_cone {seeds} {
  set cone [dict create]
  set nets {}
  foreach inst $seeds { lappend nets {*}[output_nets $inst] }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_register $inst] || [dict exists $cone $inst]} { continue }
      dict set cone $inst 1
      lappend nets {*}[output_nets $inst]
    }
  }
  return $cone
}

set groups [dict create]
dict set groups clock [clock_cells]
set scan_tree [dict create]
foreach inst [lindex [repeater_tree [[$block findBTerm scan_en] getNet]] 0] { dict set scan_tree $inst 1 }
dict set groups scan_en $scan_tree
set resets [dict create]
foreach port $::env(FLOW_ASYNC_PORTS) { set resets [dict merge $resets [reset_cells $port]] }
dict set groups reset $resets
dict set groups tester [tester_cells]
dict set groups kill [kill_cells]
dict set groups downstream [forward_cone [dict keys [dict merge [dict get $groups tester] [dict get $groups kill]]]]

set excluded [dict create]
set group_lines {}
dict for {name cells} $groups {
  if {[dict size $cells] == 0} { error "recover: the $name group is empty" }
  foreach inst [dict keys $cells] { dict set excluded $inst $name }
  lappend group_lines "5_recover excluded $name [dict size $cells]"
}
lappend group_lines "5_recover excluded all [dict size $excluded]"
foreach line $group_lines { puts $line }

# STA instance of every odb instance, for the swaps below
set sta_cells [dict create]
foreach cell [get_cells *] { dict set sta_cells [sta::sta_to_db_inst $cell] $cell }
dict for {inst name} $excluded { set_dont_touch [dict get $sta_cells $inst] }
step_done groups

# Figures before
# Leakage is taken at SS without the macros, from the design's power groups
# (internal, switching, leakage, total for total, sequential, combinational,
# clock, macro and pad).
proc cell_leakage_uw {} {
  set groups [sta::design_power [sta::find_scene ss]]
  return [expr {([lindex $groups 2] - [lindex $groups 18]) * 1e6}]
}

proc kill_lines {stage} {
  set lines {}
  foreach port [get_ports byp_kill*] {
    lappend lines "$stage kill_slack_ps_ss [get_full_name $port] [slack_of -scenes ss -to $port]"
  }
  return $lines
}

proc vt_counts {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      dict incr counts $vt
    }
  }
  return $counts
}

set before_lines [corner_lines 5_recover_before func]
read_sdc $::env(FLOW_SHIFT_SDC)
lappend before_lines {*}[corner_lines 5_recover_before shift]
read_constraints
set leakage_before [cell_leakage_uw]
set summary_before [cell_summary]
set vt_before [vt_counts]
set kill_before [kill_lines 5_recover_before]

# Each net is known by its pins, their cells and places, with the flavour
# left out of the cell, so that the nets whose wires the edits make stale
# can be found afterwards.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set signatures [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set cells_before [llength [$block getInsts]]
step_done before

# Swaps timed in rounds
# Each round swaps a sample of the remaining candidates, times the design,
# keeps the cells whose worst path still meets the guard and puts the rest
# back. A kept cell met the guard with the whole sample in, and a cell put
# back to a faster flavour only speeds its paths up. A cell that grows back
# loads its driver again, so the kept cells are timed once more. The first
# sample is every candidate. After that a cell is drawn with a chance of 0.6
# times its margin over what swapping all of its path would cost, so that a
# path gives up about half its margin a round. rand() is seeded by the
# round, so a rerun makes the same choices.
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [dict get $::sta_cells $inst]] {
    if {[get_property $pin direction] eq "internal"} { continue }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# the worst slew on the nets that the cell drives, at the driver and its loads
proc output_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects [dict get $::sta_cells $inst] -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc swap_rounds {label candidates target guard rounds slew_limit} {
  set kept {}
  set chance [dict create]
  set margin [dict create]
  set cost [dict create]
  set original [dict create]
  set remaining $candidates
  for {set round 1} {$round <= $rounds && [llength $remaining]} {incr round} {
    expr {srand($round)}
    set sample {}
    foreach inst $remaining {
      if {$round > 1} {
        set room [dict get $margin $inst]
        if {$room <= 0} { continue }
        dict set chance $inst [expr {min(1.0, 0.6 * $room / [dict get $cost $inst])}]
      } else {
        dict set chance $inst 1.0
      }
      if {rand() < [dict get $chance $inst]} { lappend sample $inst }
    }
    if {$sample eq {}} { break }
    foreach inst $sample {
      dict set original $inst [$inst getMaster]
      $inst swapMaster [{*}$target $inst]
    }
    set rejected [dict create]
    set kept_now [dict create]
    foreach inst $sample {
      set slack [cell_slack $inst]
      if {$slack >= $guard && [output_slew $inst] <= $slew_limit} {
        dict set kept_now $inst 1
      } else {
        dict set rejected $inst $slack
      }
    }
    dict for {inst slack} $rejected { $inst swapMaster [dict get $original $inst] }

    # A kept cell that drove a cell put back now drives the larger load again.
    for {set again 1} {$again} {} {
      set again 0
      foreach inst [dict keys $kept_now] {
        set slack [cell_slack $inst]
        if {$slack >= $guard} { continue }
        dict set rejected $inst $slack
        set kept_now [dict remove $kept_now $inst]
        $inst swapMaster [dict get $original $inst]
        set again 1
      }
    }
    set next {}
    foreach inst $remaining {
      if {![dict exists $kept_now $inst]} { lappend next $inst }
    }
    set remaining $next
    lappend kept {*}[dict keys $kept_now]
    foreach inst $remaining {
      set slack [cell_slack $inst]
      if {[dict exists $rejected $inst]} {
        set before [expr {$round == 1 ? $slack : [dict get $margin $inst] + $guard}]
        dict set cost $inst [expr {max(1.0, ($before - [dict get $rejected $inst]) / [dict get $chance $inst])}]
      }
      dict set margin $inst [expr {$slack - $guard}]
    }
    puts [format "recover: %s round %d, %d tried, %d kept, WNS at ss %s ps" $label $round [llength $sample] \
      [dict size $kept_now] [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1]]
  }
  return $kept
}

# Spares have no timed path, so the swap guard would take every one of them.
# They keep the flavour and size of the plan, and are never dont_touch,
# since a later change must connect their pins.
proc is_candidate {inst} {
  set master [$inst getMaster]
  return [expr {![dict exists $::excluded $inst] && ![$master isBlock] && ![$master isFiller]
    && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]}]
}

# Vt swap
# Swaps between flavours keep the footprint and every pin shape, so the
# routing stays and the extraction still holds. The guard is 10 ps above the
# release's 5 ps of setup at SS after sign-off's extraction, which read
# within 0.1 ps of the flow's on release 1.0.1. The margin is for the nets
# that are routed again around the swapped cells: on release 1.0.1 they cost
# endpoints that had 15 to 20 ps up to 8 ps.
proc flavour_of {vt inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|SL|R)$} $name _ASAP7_75t_$vt target
  return [$::db findMaster $target]
}

# Every swap keeps its outputs 10% under the Liberty slew limit, the margin
# that repair_design keeps, so that the swaps leave it no work.
set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]
puts [format "recover: swapped outputs kept under %.1f ps of slew" $slew_limit]

set swap_guard $::env(FLOW_RECOVER_SWAP_GUARD_PS)
set candidates {}
foreach inst [$block getInsts] {
  if {![is_candidate $inst]} { continue }
  if {![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} { continue }
  if {[flavour_of $target_vt $inst] eq "NULL"} { continue }
  lappend candidates $inst
}
puts "recover: [llength $candidates] cells may take $target_vt"
set swapped [swap_rounds vt $candidates [list flavour_of $target_vt] $swap_guard $::env(FLOW_RECOVER_ROUNDS) $slew_limit]
step_done vt_swap

# SLVT cells that could not take the target flavour try LVT.
set candidates {}
foreach inst [$block getInsts] {
  if {[is_candidate $inst] && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { lappend candidates $inst }
}
set relaxed [swap_rounds slvt $candidates [list flavour_of L] $swap_guard 4 $slew_limit]
step_done slvt_swap

# Downsizing
# A smaller cell of the same family and flavour keeps the place but not the
# pins of the old one, so its nets are routed again. The old wires stand in
# for the new ones while it is timed, and its larger guard is for that: on
# release 1.0.1 endpoints that had 25 to 30 ps lost up to 17 ps.
proc family {name} {
  if {![regexp {^(.*?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(L|SL|R)$} $name -> family vt]} { return "" }
  return $family/$vt
}

proc usable {name} {
  foreach pattern $::sizing_dont_use {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

set families [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set key [family [$master getName]]
    if {$key ne "" && [usable [$master getName]]} { dict lappend families $key $master }
  }
}

# the largest master of the family below the cell's own area, with the same pins
proc smaller_of {inst} {
  set master [$inst getMaster]
  set key [family [$master getName]]
  if {$key eq "" || ![dict exists $::families $key]} { return NULL }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set best NULL
  set best_area 0
  foreach other [dict get $::families $key] {
    set other_area [expr {[$other getWidth] * [$other getHeight]}]
    if {$other_area >= $area || $other_area <= $best_area || [$other getHeight] != [$master getHeight]} { continue }
    if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} { continue }
    set best $other
    set best_area $other_area
  }
  return $best
}

set size_guard $::env(FLOW_RECOVER_SIZE_GUARD_PS)
set resized {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[is_candidate $inst] && [smaller_of $inst] ne "NULL"} { lappend candidates $inst }
  }
  puts "recover: pass $pass, [llength $candidates] cells have a smaller size"
  lappend resized {*}[swap_rounds size$pass $candidates smaller_of $size_guard 4 $slew_limit]
}
set resized [lsort -unique $resized]
step_done downsize

# Every swap so far was timed on the extraction alone. The resizer refuses
# to start on parasitics that odb edits have left behind (EST-0104), so the
# estimates for its new nets come only now, with the extraction read over
# them again. They come from placement: the base's guides miss pins of a few
# nets that the post-route repair changed, and repair_design stops on such a
# net when it builds its tree from them (RSZ-0074).
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(FLOW_GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(FLOW_GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
read_extraction $results/5_postroute.spef

# Design rules and hold
# scan_en is held by case analysis in both modes, so repair_design passes it
# over unless the case is lifted. The groups are open to the repairs again:
# the flops below the scan_en and reset trees changed their input loads, and
# repair_design stops when a net that it buffers has a load kept from change,
# such as a clock gate's enable (RSZ-3006). It leaves clock nets alone, and
# the kill slacks are reported after the repairs.
foreach group {clock scan_en reset tester kill downstream} {
  foreach inst [dict keys [dict get $groups $group]] { unset_dont_touch [dict get $sta_cells $inst] }
}

# Kill paths
# Revision B's mask logic joins each pipe's kill path ahead of its last gates,
# and took 58 ps from pipe 3 on the rebuilt base (run build-1.1-signoff-base),
# where the base's last gates and the buffers to the pin were the smallest
# that met the output budget. The kill paths are repaired here against their
# output delay raised by the guard, so that revision B finds the slack that
# it spends. Only the kill outputs fail against the raised budget: the swaps
# above kept every other path at the swap guard.
proc kill_output_delay_ps {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set_output_delay \{\*\}\$clk_outside -max ([0-9.]+) \[get_ports byp_kill\*\]} $text -> delay]} {
    error "recover: no byp_kill output delay in $sdc"
  }
  return $delay
}
set kill_guard $::env(FLOW_RECOVER_KILL_GUARD_PS)
set kill_delay [kill_output_delay_ps $::env(FLOW_SDC)]
set kill_guarded [kill_lines 5_recover_kill_before]
set_output_delay {*}[at_mean_arrival clk] -max [expr {$kill_delay + $kill_guard}] [get_ports byp_kill*]
repair_timing -setup -repair_tns 100 -max_utilization 80
set port [lindex [get_ports byp_kill*] 0]
set raised_slack [slack_of -scenes ss -to $port]
read_constraints
set kill_repaired [kill_lines 5_recover_kill_repaired]
# The constraints read again must replace the raised budget, whose reference
# pin is the register nearest the mean arrival, as in the constraints.
set restored_slack [slack_of -scenes ss -to $port]
if {abs($restored_slack - $raised_slack - $kill_guard) > 0.5} {
  error "recover: [get_full_name $port] reads $restored_slack ps after the constraints were read again, $raised_slack ps against the raised budget"
}
puts [format "recover: kill paths repaired against %s + %s ps of output delay" $kill_delay $kill_guard]
# The repair leaves the resizer on the global routes, whose guides miss
# pins of nets that the post-route repair changed (RSZ-0074 below).
estimate_parasitics -placement
read_extraction $results/5_postroute.spef
step_done kill_guard

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set slew_after_repair [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "recover: $slew_after_repair pins over their slew limit with scan_en free"
step_done design_rules

unset_dont_use $::env(FLOW_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(FLOW_POSTROUTE_HOLD_MARGIN_PS) -max_utilization 80 -max_buffer_percent 5

# Shift constraints are read over func's, which they override item by item.
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin $::env(FLOW_POSTROUTE_HOLD_MARGIN_PS) -max_utilization 80 -max_buffer_percent 5
read_constraints
set_dont_use $::env(FLOW_HOLD_CELLS)
global_connect
step_done hold

# Placement of new and resized cells
# Only new and resized cells move, so that few routed nets go stale. With the
# resized cells held at their old origins as well, the router kept 719
# violations on release 1.0.1 after four attempts.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} { continue }
  if {[footprint [$inst getMaster]] ne [regsub {_ASAP7_75t_(L|SL|R)$} [dict get $masters $name] {}]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "strips: [clear_tlb_strips] cells of other logic moved out of the TLB strips"

# stale wires
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} { continue }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
set cells_after [llength [$block getInsts]]
puts "recover: [expr {$cells_after - $cells_before}] cells added, $changed nets routed again"
step_done placement

if {[catch {
  global_route -end_incremental -congestion_report_file $reports/5_recover.congestion.rpt
} message]} {
  save_stage 5_recover.failed
  error "recover global route: $message"
}

# The router can stop on a pin next to an edit that has lost its access
# point (DRT-1231) on a net that was not touched, and it can leave shorts
# against old wires that it keeps in place. Those nets lose their wires too
# and the router runs again.
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
  }
  close $handle
  return [lsort -unique $nets]
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $reports/5_recover.drc.rpt -output_maze $results/5_recover.maze.log \
      -droute_end_iter $::env(FLOW_POSTROUTE_DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$route_failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$pins eq {} || $attempt >= 4} {
      save_stage 5_recover.failed
      error "recover detailed route, attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "recover: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      unroute $net
      puts "recover: attempt $attempt, $pin had no access point, wire of [$net getName] removed"
    }
    continue
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations == 0 || $attempt >= 4} { break }
  set names [violating_nets $reports/5_recover.drc.rpt]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { unroute $net }
  }
  puts "recover: attempt $attempt left $violations violations, wires of [llength $names] nets removed"
}
step_done route

# The routed database is written before extraction, which orders the wires
# and drops the router's patches (min-area and via enclosure): a database
# written after it failed sign-off's routing and DRC checks and could not be
# routed again by the ECO. It takes its stage name once the gates below
# have passed.
write_db $results/5_recover.routed.odb

# Extraction and the figures after
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_recover.spef
read_extraction $results/5_recover.spef
read_constraints
read_extraction $results/5_recover.spef
step_done extraction

# Setup trim
# The nets routed again beside the swapped and resized cells can cost a path
# more than the swap guard: one run lost 12 ps on a path that had kept it.
# Cells that took RVT on the paths under the trim target at ss take their
# old flavour back. Such a swap keeps every pin shape, so the wires and the
# extraction stand, and the swaps are made in the routed database, written
# before extraction, as well.
proc wns_ss_ps {} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 3]
}
set trim_target $::env(FLOW_RECOVER_TRIM_PS)
set trimmed [dict create]
set trim_lines [list [format "5_recover trim_before_wns_ps_ss %.1f" [wns_ss_ps]]]
for {set round 1} {$round <= 20 && [wns_ss_ps] < $trim_target} {incr round} {
  set back {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 4 \
                    -unique_paths_to_endpoint -slack_max $trim_target] {
    foreach pin [[$path_end path] pins] {
      if {[catch {sta::sta_to_db_inst [lindex [get_cells -quiet -of_objects $pin] 0]} inst]} { continue }
      set name [$inst getName]
      if {[dict exists $trimmed $name] || ![dict exists $masters $name]} { continue }
      set old [dict get $masters $name]
      set now [[$inst getMaster] getName]
      if {$old eq $now || [footprint [$inst getMaster]] ne [regsub {_ASAP7_75t_(L|SL|R)$} $old {}]} { continue }
      lappend back $inst
      dict set trimmed $name $old
    }
  }
  if {$back eq {}} { break }
  foreach inst $back { $inst swapMaster [$db findMaster [dict get $trimmed [$inst getName]]] }
  puts [format "recover: trim round %d, %d cells back to their old flavour, WNS at ss %.1f ps" $round [llength $back] [wns_ss_ps]]
}

# A path that the post-route repair left under the target, with none of its
# cells swapped here, gains nothing from the trim. Its LVT cells may then take
# SLVT, which keeps the pin shapes as well, one cell at a time: each LVT cell of
# the worst path is tried, the one that gains its endpoint the most without
# lowering the design's WNS is kept, and the rest go back. SLVT leaks about ten
# times LVT, and taking every LVT cell of every path under the target cost one
# base 12 uW at SS for 106 cells, over the leakage target.
proc endpoint_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay max -scenes ss -group_path_count 1]
  return [sta::time_sta_ui [$path slack]]
}
set sped 0
set tried [dict create]
for {set step 1} {$step <= 100 && [wns_ss_ps] < $trim_target} {incr step} {
  set worst [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
  set endpoint [[$worst path] pin]
  set candidates {}
  foreach pin [[$worst path] pins] {
    if {[catch {sta::sta_to_db_inst [lindex [get_cells -quiet -of_objects $pin] 0]} inst]} { continue }
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {[dict exists $tried [get_full_name $endpoint]/$name] || [string match spare_* $name]} { continue }
    if {![string match *_ASAP7_75t_L $now] || [$inst isDoNotTouch] || [$db findMaster [regsub {_L$} $now _SL]] eq "NULL"} {
      continue
    }
    if {[lsearch -exact $candidates $inst] < 0} { lappend candidates $inst }
  }
  if {$candidates eq {}} { break }
  set wns [wns_ss_ps]
  set base [endpoint_slack $endpoint]
  set best ""
  set best_slack $base
  foreach inst $candidates {
    set now [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [regsub {_L$} $now _SL]]
    set slack [endpoint_slack $endpoint]
    if {$slack > $best_slack + 0.05 && [wns_ss_ps] >= $wns - 0.05} { set best $inst; set best_slack $slack }
    $inst swapMaster [$db findMaster $now]
    dict set tried [get_full_name $endpoint]/[$inst getName] 1
  }
  if {$best eq ""} { break }
  set now [[$best getMaster] getName]
  $best swapMaster [$db findMaster [regsub {_L$} $now _SL]]
  dict set trimmed [$best getName] $now
  incr sped
  puts [format "recover: SLVT step %d, %s to SLVT, endpoint %.1f to %.1f ps, WNS at ss %.1f ps" $step \
    [$best getName] $base $best_slack [wns_ss_ps]]
}
lappend trim_lines "5_recover trim_slvt_cells $sped"

lappend trim_lines "5_recover trim_cells [dict size $trimmed]" [format "5_recover trim_after_wns_ps_ss %.1f" [wns_ss_ps]]
if {[dict size $trimmed]} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $results/5_recover.routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  dict for {name master} $trimmed {
    set inst [$routed_block findInst $name]
    set now [[[ord::get_db_block] findInst $name] getMaster]
    set new [$routed_db findMaster [$now getName]]
    if {$inst eq "NULL" || $new eq "NULL"} { error "recover: trim cannot find $name or [$now getName] in the routed database" }
    $inst swapMaster $new
  }
  odb::write_db $routed_db $results/5_recover.routed.odb
  odb::dbDatabase_destroy $routed_db
}
foreach line $trim_lines { puts $line }
step_done trim

set after_lines [corner_lines 5_recover func]
read_sdc $::env(FLOW_SHIFT_SDC)
lappend after_lines {*}[corner_lines 5_recover shift]
lassign [free_scan_slew] slew_after slew_worst
read_constraints
set leakage_after [cell_leakage_uw]
set summary_after [cell_summary]
set vt_after [vt_counts]
step_done figures

# Gates
set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/5_recover.checks.txt {
  router {check_router $violations}
  legal {check_legal $reports/5_recover.check_placement.txt}
  strips {check_strips}
  macros {check_macros $orients}
  supplies {check_supplies 0}
  constraints {check_constraints}
  slew {check_slew $slew_after $slew_worst}
  timing {check_timing $after_lines $::env(FLOW_RECOVER_SETUP_FLOOR_PS)}
  spares {check_spares_kept $masters}
}]
file rename -force $results/5_recover.routed.odb $results/[expr {$failed ? "5_recover.failed" : "5_recover"}].odb

# Reports
report_stage 5_recover
report_worst_paths $reports/5_recover.worst_paths.txt

set changes [dict create swapped_L_to_R 0 swapped_SL_to_R 0 swapped_SL_to_L 0 resized 0]
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  set now [[$inst getMaster] getName]
  if {$now eq $master} { continue }
  regexp {_ASAP7_75t_(L|SL|R)$} $master -> from
  regexp {_ASAP7_75t_(L|SL|R)$} $now -> to
  if {[regsub {_ASAP7_75t_(L|SL|R)$} $master {}] eq [regsub {_ASAP7_75t_(L|SL|R)$} $now {}]} {
    dict incr changes "swapped_${from}_to_$to"
  } else {
    dict incr changes resized
  }
}
set change_lines {}
dict for {kind count} $changes { lappend change_lines "5_recover $kind $count" }

set vt_lines {}
foreach vt {L SL R} {
  lappend vt_lines "5_recover cells_$vt [dict get $vt_before $vt] [dict get $vt_after $vt]"
}
write_summary $reports/5_recover.recovery.txt [concat $before_lines $after_lines $group_lines $change_lines $vt_lines \
  [list \
    [format "5_recover leakage_uw_ss %.1f %.1f" $leakage_before $leakage_after] \
    [format "5_recover cell_area_um2 %.1f %.1f" [dict get $summary_before area] [dict get $summary_after area]] \
    "5_recover cells [dict get $summary_before cells] [dict get $summary_after cells]" \
    "5_recover cells_added [expr {$cells_after - $cells_before}]" \
    "5_recover nets_rerouted $changed" \
    "5_recover slew_over_limit $slew_after" \
    "5_recover slew_worst_ps $slew_worst" \
    "5_recover drc $violations"] \
  $kill_before $kill_guarded $kill_repaired [kill_lines 5_recover] \
  [list "5_recover kill_guard_ps $kill_guard"] $trim_lines $step_lines]

if {$failed} { error "recover: $failed check group(s) failed, see $reports/5_recover.checks.txt" }
