# Post-route repair on the routed database against its own extraction

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/strips.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(FLOW_GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(FLOW_GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each net is known by its pins, their cells and places, so that the nets
# whose wires the edits make stale can be found afterwards.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repairs are timed on the router's extraction. New and changed nets fall
# back to global-route estimates. The port budgets refer to the register
# nearest the mean clock arrival, chosen when the constraints are read, so
# they are read once the extraction is in, and the extraction once more for
# the output loads that they set.
proc read_extraction {spef} {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}
global_route -start_incremental
estimate_parasitics -global_routing
read_extraction $results/5_route.spef
read_constraints
read_extraction $results/5_route.spef
set before [corner_lines 5_postroute_before func]
report_worst_paths $reports/5_postroute.before_paths.txt
set signatures [net_signatures]
set cells_before [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Endpoints that miss hold on the extraction get a delay cell of their own
# after the repair. Once the repair has touched a driver's net it times that
# net on a larger estimate, and a scan input that it counted as mended missed
# by 5.4 ps again after routing. The cells are put in with odb, after every
# resizer command, since the resizer's parasitics do not follow such edits.
set misses {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 200 -sort_by_slack] {
  lappend misses [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}

# scan_en is held by case analysis in both modes, so repair_design passes it
# over unless the case is lifted. Its routed branches reached 405 ps at the
# clock gates' SE pins.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(FLOW_POSTROUTE_SETUP_MARGIN_PS) -repair_tns 100 -max_utilization 80
unset_dont_use $::env(FLOW_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(FLOW_POSTROUTE_HOLD_MARGIN_PS) -max_utilization 80 -max_buffer_percent 5

# Shift mode holds its inputs from the mean arrival too, and missed hold on
# a fill input where func did not. Its constraints are read over func's,
# which they override item by item (both modes have the same exceptions),
# and func's are read again before the reports.
read_sdc $::env(FLOW_SHIFT_SDC)
set shift_before [corner_lines 5_postroute_before shift]
repair_timing -hold -hold_margin $::env(FLOW_POSTROUTE_HOLD_MARGIN_PS) -max_utilization 80 -max_buffer_percent 5
set shift_after [corner_lines 5_postroute_repaired shift]
read_constraints
set_dont_use $::env(FLOW_HOLD_CELLS)

set delay_cells 0
foreach miss $misses {
  lassign $miss name slack
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < 100.0} {
    puts [format "postroute: %s misses hold by %.1f ps but has only %.1f ps of setup, left to the repair" $name [expr {-$slack}] $setup]
    continue
  }
  set cell [expr {$slack > -10.0 ? "HB2xp67_ASAP7_75t_L" : ($slack > -20.0 ? "HB3xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L")}]
  set split [string last / $name]
  set load [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$load eq "NULL"} { set load [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]] }
  if {$load eq "NULL"} { error "postroute: no instance for $name" }
  set load_pin [$load findITerm [string range $name [expr {$split + 1}] end]]
  set driver_net [$load_pin getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "postroute_hold_$delay_cells"]
  set delayed_net [odb::dbNet_create $block "postroute_hold_net_$delay_cells"]
  $load_pin disconnect
  $load_pin connect $delayed_net
  [$delay findITerm A] connect $driver_net
  [$delay findITerm Y] connect $delayed_net
  $delay setLocation {*}[$load getLocation]
  $delay setPlacementStatus PLACED
  puts [format "postroute: %s misses hold by %.1f ps, %s put in front of it" $name [expr {-$slack}] $cell]
  incr delay_cells
}
global_connect

# Only new and resized cells move, so that few routed nets go stale.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} { continue }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} { continue }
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
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
dict for {name pins} $signatures {
  if {[$block findNet $name] eq "NULL"} { incr changed }
}
set cells_after [llength [$block getInsts]]
puts "postroute: [expr {$cells_after - $cells_before}] cells added, $changed nets rerouted"

if {[catch {
  global_route -end_incremental -congestion_report_file $reports/5_postroute.congestion.rpt
} message]} {
  save_stage 5_postroute.failed
  error "postroute global route: $message"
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

set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $reports/5_postroute.drc.rpt -output_maze $results/5_postroute.maze.log \
      -droute_end_iter $::env(FLOW_POSTROUTE_DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$route_failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$pins eq {} || $attempt >= 4} {
      save_stage 5_postroute.failed
      error "postroute detailed route, attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "postroute: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      unroute $net
      puts "postroute: attempt $attempt, $pin had no access point, wire of [$net getName] removed"
    }
    continue
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations == 0 || $attempt >= 4} { break }
  set names [violating_nets $reports/5_postroute.drc.rpt]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { unroute $net }
  }
  puts "postroute: attempt $attempt left $violations violations, wires of [llength $names] nets removed"
}
puts "detailed_route: [expr {[clock seconds] - $start}] s"

proc check_router {violations} {
  if {$violations > 0} { return [list "$violations router violations"] }
  return {}
}

set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/5_postroute.checks.txt {
  router {check_router $violations}
  legal {check_legal $reports/5_postroute.check_placement.txt}
  strips {check_strips}
  macros {check_macros $orients}
  supplies {check_supplies 0}
  constraints {check_constraints}
}]
save_stage [expr {$failed ? "5_postroute.failed" : "5_postroute"}]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_postroute.spef
read_extraction $results/5_postroute.spef
read_constraints
read_extraction $results/5_postroute.spef
report_stage 5_postroute
report_worst_paths $reports/5_postroute.worst_paths.txt
write_summary $reports/5_postroute.corners.txt [concat $before $shift_before $shift_after [corner_lines 5_postroute func] \
  [list "5_postroute cells_added [expr {$cells_after - $cells_before}]" "5_postroute nets_rerouted $changed" "5_postroute drc $violations"]]

if {$failed} { error "postroute: $failed check group(s) failed, see $reports/5_postroute.checks.txt" }
