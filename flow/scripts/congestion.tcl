# Global routing estimate of the placed database, for congestion only

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $results/3_place.odb

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place.congestion.rpt
