# Port buffers, electrical and timing repair, legal placement

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

read_db $results/3_1_global.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# a buffer at every switching port
buffer_ports -inputs -outputs
repair_design

if {$::env(FLOW_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_utilization 70
}

global_connect
detailed_placement

# legalisation moves cost some slack, so one more short round
if {$::env(FLOW_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_utilization 70
  global_connect
  detailed_placement
}
optimize_mirroring

estimate_parasitics -placement
report_stage 3_place

set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/3_place.checks.txt {
  legal {check_legal $reports/3_place.check_placement.txt}
  macros {check_macros $orients}
  supplies {check_supplies 0}
  taps {check_cell_taps 30.0}
  blockages {check_blockages}
  constraints {check_constraints}
}]
if {$failed} {
  save_stage 3_place.failed
  error "placement: $failed check group(s) failed, see $reports/3_place.checks.txt"
}
save_stage 3_place
