# Slack at the endpoints of the metal-only edit, in one mode at SS and FF

source $::env(FLOW_SCRIPTS)/platform.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef [tech_lef]
foreach lef [stdcell_lefs [library_flavours]] { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
set corners {ss SS ff FF}
define_corners {*}[dict keys $corners]
dict for {corner lib_corner} $corners {
  foreach lib [stdcell_libs $lib_corner [library_flavours]] { read_liberty -corner $corner $lib }
  foreach lib [macro_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(FLOW_RESULTS)/6_final.odb
set ::clock_tree_built 1
foreach corner [dict keys $corners] { read_spef -corner $corner $::env(FLOW_RESULTS)/6_final.spef }
read_sdc $::env(FLOW_MODE_SDC)
foreach corner [dict keys $corners] { read_spef -corner $corner $::env(FLOW_RESULTS)/6_final.spef }

set endpoints {}
set handle [open $::env(FLOW_REPORTS)/metal_edit.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^endpoint (\S+)$} $line -> pin]} { lappend endpoints $pin }
}
close $handle
if {$endpoints eq {}} { error "metal paths: no endpoint in metal_edit.txt" }

# the worst slack of each check at the pin, or none where nothing is timed
proc pin_slack {pin min_max corner} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $min_max -scenes $corner -group_path_count 1]
  if {$path eq {}} { return none }
  return [format %.1f [sta::time_sta_ui [$path slack]]]
}

set mode $::env(FLOW_MODE)
set lines {}
set failures 0
foreach pin $endpoints {
  set pin_name [string map {\\ ""} $pin]
  set row "revc $mode endpoint $pin_name"
  foreach corner {ss ff} {
    set setup [pin_slack $pin_name max $corner]
    set hold [pin_slack $pin_name min $corner]
    append row " $corner setup_ps $setup hold_ps $hold"
    if {$setup ne "none" && $setup < 0} { incr failures }
    if {$hold ne "none" && $hold < 0} { incr failures }
    if {$mode eq "func" && ($setup eq "none" || $hold eq "none")} { incr failures }
  }
  lappend lines $row
}
set handle [open $::env(FLOW_REPORTS)/6_revc.endpoints.$mode.txt w]
foreach line $lines { puts $handle $line; puts $line }
close $handle
if {$failures} { error "metal paths: $failures endpoint checks missing or violated in $mode" }
