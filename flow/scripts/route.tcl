# Global and detailed routing on M2 to M7, clear of the M7 bus bands

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/strips.tcl

read_db $results/4_cts.odb
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the bands' routing obstructions from the floorplan must still be there
set band_obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr band_obstructions }
}
puts "bands: $band_obstructions M7 routing obstructions"

# layers and capacity
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(FLOW_GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(FLOW_GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route fails on any overflow that its congestion iterations leave.
pin_access
set start [clock seconds]
if {[catch {
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/5_1_grt.congestion.rpt
} message]} {
  save_stage 5_1_grt.failed
  error "global route: $message, congestion in $reports/5_1_grt.congestion.rpt"
}
puts "global_route: [expr {[clock seconds] - $start}] s"

# timing against the global routes, and one incremental repair round
estimate_parasitics -global_routing
set grt_lines [corner_lines 5_1_grt func]
report_worst_paths $reports/5_1_grt.worst_paths.txt
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 75
unset_dont_use $::env(FLOW_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_utilization 75 -max_buffer_percent 25
set_dont_use $::env(FLOW_HOLD_CELLS)
global_connect
detailed_placement
puts "strips: [clear_tlb_strips] cells of other logic moved out of the TLB strips"
if {[catch {
  global_route -end_incremental -congestion_report_file $reports/5_1_grt.repair_congestion.rpt
} message]} {
  save_stage 5_1_grt.failed
  error "incremental global route: $message"
}
estimate_parasitics -global_routing
set grt_lines [concat $grt_lines [corner_lines 5_1_grt_repaired func]]
save_stage 5_1_grt

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/5_route.drc.rpt -output_maze $results/5_route.maze.log \
  -droute_end_iter $::env(FLOW_DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"
set violations [drt::detailed_route_num_drvs]

# router markers, and those within 1 um of a macro
proc router_markers {report} {
  set markers {}
  if {![file exists $report]} { return $markers }
  set handle [open $report]
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type:\s*(.*)} $line -> type]} { continue }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $markers
}
set markers [router_markers $reports/5_route.drc.rpt]
set at_macros 0
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {[boxes_overlap [list $x0 $y0 $x1 $y1] [list [expr {$mx0 - 1}] [expr {$my0 - 1}] [expr {$mx1 + 1}] [expr {$my1 + 1}]]]} {
      incr at_macros
      break
    }
  }
}
puts "detailed_route: $violations violations, [llength $markers] markers in the report, $at_macros at macros"

proc check_router {violations markers} {
  set failures {}
  if {$violations > 0} { lappend failures "$violations router violations" }
  foreach marker [lrange $markers 0 19] { lappend failures "marker $marker" }
  return $failures
}

proc check_band_obstructions {count} {
  if {$count == 0} { return [list "no M7 band obstruction in the database"] }
  return {}
}

set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/5_route.checks.txt {
  router {check_router $violations $markers}
  bands {check_band_obstructions $band_obstructions}
  strips {check_strips}
  legal {check_legal $reports/5_route.check_placement.txt}
  macros {check_macros $orients}
  supplies {check_supplies 0}
  constraints {check_constraints}
}]

# the database is written before extraction, which drops the router's patches
save_stage [expr {$failed ? "5_route.failed" : "5_route"}]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner {ss ff} { read_spef -corner $corner $results/5_route.spef }
report_stage 5_route
report_worst_paths $reports/5_route.worst_paths.txt
write_summary $reports/5_route.corners.txt [concat $grt_lines [corner_lines 5_route func] \
  [list "5_route drc $violations" "5_route drc_at_macros $at_macros"]]

if {$failed} { error "route: $failed check group(s) failed, see $reports/5_route.checks.txt" }
