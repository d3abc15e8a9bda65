# Routes only the nets of a metal-only edit, on the lower layers

read_db $::env(METAL_SCRATCH_ODB)
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)

set layers $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
global_route -verbose -congestion_report_file $reports/metal.congestion.rpt

# Pin access runs again only for the unrouted nets' pins and then stops on the
# held nets' pins (signal 11 in updateDbAccessPoints), so the access points
# that the base's router stored are used as they are.
source $::env(FLOW_SCRIPTS)/pin_pockets.tcl
set pockets [block_pin_pockets]
detailed_route -no_pin_access -output_drc $reports/metal.drc.rpt \
  -droute_end_iter $::env(FLOW_POSTROUTE_DRT_END_ITERATION) -verbose 1
unblock_pin_pockets $pockets
write_db $::env(METAL_ROUTED_ODB)

# Markers on the held nets alone stand in revision B's layout as they are
# (the pins of unread inputs are below M5's minimum area) and are judged by
# sign-off's DRC. A marker that touches a routed net fails the stage.
# A branch meets its own net's kept wiring, which is held as another net here,
# so a marker between the two alone is where they join.
set handle [open $::env(METAL_ROUTE_NETS)]
set routed [lmap name [lsearch -all -inline -not [split [read $handle] "\n"] {}] { string map {\\ ""} $name }]
close $handle
set ours 0
set held 0
set joins 0
set handle [open $reports/metal.drc.rpt]
while {[gets $handle line] >= 0} {
  if {![regexp {srcs:} $line]} { continue }
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] { set name }]
  set owners [lsort -unique [lmap name $names { regsub {^revc_branch_} $name {} }]]
  if {![llength [lmap name $names { expr {$name in $routed ? $name : [continue]} }]]} {
    incr held
  } elseif {[llength $owners] == 1 && "revc_branch_[lindex $owners 0]" in $routed} {
    incr joins
  } else {
    incr ours
  }
}
close $handle
puts "metal route: [drt::detailed_route_num_drvs] router violations, $ours on routed nets, $joins where a branch\
  joins its own wiring, $held on held nets only"
if {$ours} { error "metal route: $ours violations on the routed nets, see $reports/metal.drc.rpt" }
