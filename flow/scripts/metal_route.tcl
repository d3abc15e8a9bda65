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
detailed_route -no_pin_access -output_drc $reports/metal.drc.rpt \
  -droute_end_iter $::env(FLOW_POSTROUTE_DRT_END_ITERATION) -verbose 1
write_db $::env(METAL_ROUTED_ODB)

# Markers on the held nets alone stand in revision B's layout as they are
# (the pins of unread inputs are below M5's minimum area) and are judged by
# sign-off's DRC. A marker that touches a routed net fails the stage.
set handle [open $::env(METAL_NETS)]
set routed [lmap name [lsearch -all -inline -not [split [read $handle] "\n"] {}] { string map {\\ ""} $name }]
close $handle
set ours 0
set held 0
set handle [open $reports/metal.drc.rpt]
while {[gets $handle line] >= 0} {
  if {![regexp {srcs:} $line]} { continue }
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] { set name }]
  if {[llength [lmap name $names { expr {$name in $routed ? $name : [continue]} }]]} { incr ours } else { incr held }
}
close $handle
puts "metal route: [drt::detailed_route_num_drvs] router violations, $ours on routed nets, $held on held nets only"
if {$ours} { error "metal route: $ours violations on the routed nets, see $reports/metal.drc.rpt" }
