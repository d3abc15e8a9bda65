# Synthesised netlist into a database

source $::env(FLOW_SCRIPTS)/setup.tcl

read_verilog $results/1_synth.v
link_design $::env(FLOW_RTL_TOP)
read_constraints

regexp {(-?[\d.]+)} [capture { report_worst_slack -max -digits 1 }] -> worst_setup

set summary [cell_summary]
write_summary $reports/1_synth.summary.txt [list \
  "synth cells [dict get $summary cells]" \
  "synth cell_area_um2 [format %.1f [dict get $summary area]]" \
  "synth flops [dict get $summary flops]" \
  "synth clock_gates [dict get $summary clock_gates]" \
  "synth macros [dict get $summary macros]" \
  "synth buffers [dict get $summary buffers]" \
  "synth wns_ps_ss_no_wires $worst_setup"]

save_stage 1_synth
