# Slack of one stage's database in one mode, at both corners

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set stage $::env(FLOW_MODE_STAGE)
set mode $::env(FLOW_MODE)
read_db $results/$stage.odb
set_parasitics

# constraints first, then the parasitics: a load set after the SPEF is
# timed wrongly until the SPEF is read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
if {$::env(FLOW_MODE_SPEF) ne ""} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(FLOW_MODE_SPEF) }
} else {
  estimate_parasitics -placement
}

write_summary $reports/$stage.$mode.corners.txt [corner_lines $stage $mode]
report_worst_paths $reports/$stage.$mode.worst_paths.txt
