# Port buffers, electrical and timing repair, legal placement

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/strips.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl

read_db $results/3_1_global.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells

# Spare groups, legalized with the rest below. The parasitics are estimated
# only after these odb edits, since the estimator refuses a netlist changed
# behind it (EST-0104).
lassign [insert_spares $::env(FLOW_SCAN_SYNC_PATTERN) $reports/3_place.spares.txt] \
  spare_groups spare_cells spare_area spare_leakage row_area axi_groups
puts [format "spares: %d groups (%d with an axi_clk flop), %d cells, %.1f um2, %.2f uW at ss, one group per %.0f um2 of rows" \
  $spare_groups $axi_groups $spare_cells $spare_area $spare_leakage [expr {$row_area / $spare_groups}]]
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
set handle [open $reports/3_place.summary.txt a]
puts $handle [format "3_place spares groups %d cells %d area_um2 %.1f leakage_uw_ss %.2f" \
  $spare_groups $spare_cells $spare_area $spare_leakage]
close $handle

set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/3_place.checks.txt {
  legal {check_legal $reports/3_place.check_placement.txt}
  macros {check_macros $orients}
  supplies {check_supplies 0}
  taps {check_cell_taps 30.0}
  blockages {check_blockages}
  constraints {check_constraints}
  spares {spare_plan_failures}
}]
if {$failed} {
  save_stage 3_place.failed
  error "placement: $failed check group(s) failed, see $reports/3_place.checks.txt"
}
save_stage 3_place
