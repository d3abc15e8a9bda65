# Timing-driven global placement and scan stitching

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db $results/2_floorplan.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells

set start [clock seconds]
global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1
puts "global_placement: [expr {[clock seconds] - $start}] s"

# the timing-driven passes add buffers, which need their supplies
global_connect

# The detailed placer takes the partial blockages of the pipe slices for
# hard ones and then cannot legalise the slices, so they end with the
# global placement that they shaped. The hard TLB pin face blockages stay.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} { odb::dbBlockage_destroy $blockage; incr partial }
}
puts "blockages: $partial partial removed, [llength [[ord::get_db_block] getBlockages]] hard kept"

# chains by location, now that the flops have one
set lengths [stitch_scan_chains $::env(FLOW_SCAN_CHAINS) $::env(FLOW_SCAN_SYNC_PATTERN) $reports/scan_chains.txt]
puts "scan: chain lengths $lengths"

estimate_parasitics -placement
regexp {(-?[\d.]+)} [capture { report_worst_slack -max -digits 1 }] -> worst_setup
regexp {(-?[\d.]+)} [capture { report_tns -digits 1 }] -> total_negative

# gates
set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/3_1_global.checks.txt {
  macros {check_macros $orients}
  supplies {check_supplies 1}
  constraints {check_constraints}
}]

set summary [cell_summary]
write_summary $reports/3_1_global.summary.txt [list \
  "global cells [dict get $summary cells]" \
  "global wns_ps_ss $worst_setup" \
  "global tns_ps_ss $total_negative" \
  "global scan_chain_lengths $lengths"]

if {$failed} {
  save_stage 3_1_global.failed
  error "global placement: $failed check group(s) failed, see $reports/3_1_global.checks.txt"
}
save_stage 3_1_global
