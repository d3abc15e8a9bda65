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
puts "metal route: [drt::detailed_route_num_drvs] router violations"
write_db $::env(METAL_ROUTED_ODB)
