# Slack per corner: setup is judged at ss, hold at ff, both printed at both

proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} { error "no corner $corner" }
  set worst [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
  set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
  return [list $worst $total]
}

# lines "STAGE MODE CORNER setup_wns_ps W setup_tns_ps T hold_wns_ps H hold_tns_ps HT"
proc corner_lines {stage mode} {
  set lines {}
  foreach corner {ss ff} {
    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    lappend lines "$stage $mode $corner setup_wns_ps $setup_worst setup_tns_ps $setup_total hold_wns_ps $hold_worst hold_tns_ps $hold_total"
  }
  return $lines
}

# worst paths of each group, setup at ss and hold at ff
proc report_worst_paths {file {count 5}} {
  set handle [open $file w]
  foreach {corner delay} {ss max ff min} {
    puts $handle "==== $delay at $corner"
    puts $handle [capture {
      report_checks -path_delay $delay -scenes $corner -group_path_count $count -format end
    }]
    puts $handle [capture {
      report_checks -path_delay $delay -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }]
  }
  close $handle
}
