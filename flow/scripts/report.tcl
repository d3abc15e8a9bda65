# Stage reports: slack per path group, cells, Vt mix, utilization

proc slack_of {args} {
  set text [capture { report_checks -path_delay max -format end {*}$args }]
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> value]} {
      if {$slack eq "" || $value < $slack} { set slack $value }
    }
  }
  return $slack
}

proc cells_of_master {master} {
  return [get_cells -quiet -filter "ref_name == $master" *]
}

proc report_stage {stage} {
  global reports tlb_macro ram_macro
  set tlb [cells_of_master $tlb_macro]
  set ram [cells_of_master $ram_macro]
  set axi_inputs [get_ports -quiet s_axi_*]

  # path groups of the plan, as -from/-to selections
  set groups [list \
    load_in_to_register  [list -from [get_ports {ld_valid* ld_value* ld_ref* ld_tag*}]] \
    register_to_kill     [list -to [get_ports byp_kill*]] \
    tlb_read_to_verdict  [list -from $tlb] \
    verdict_to_pin       [list -to [get_ports {vd_replay* vd_trap* vd_tag*}]] \
    forwarding_read      [list -from $ram] \
    writeback_out        [list -to [get_ports {wb_valid wb_ref* wb_tag*}]] \
    fill_port_in         [list -from [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data*}]] \
    fill_port_out        [list -to [get_ports {fill_req_valid fill_req_addr*}]] \
    axi_in               [list -from $axi_inputs] \
    axi_clk_group        [list -path_group axi_clk] \
    clk_group            [list -path_group clk]]

  set handle [open $reports/$stage.paths.txt w]
  set lines {}
  foreach {name selection} $groups {
    set slack [slack_of {*}$selection]
    lappend lines [format "%s slack_ps_%s %s" $stage $name [expr {$slack eq "" ? "none" : $slack}]]
    set text [capture {
      report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$selection
    }]
    puts $handle "==== $name\n$text"
  }
  close $handle

  regexp {(-?[\d.]+)} [capture { report_worst_slack -max -digits 1 }] -> worst_setup
  regexp {(-?[\d.]+)} [capture { report_tns -digits 1 }] -> total_negative
  regexp {(-?[\d.]+)} [capture { report_worst_slack -min -digits 1 }] -> worst_hold

  set summary [cell_summary]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
    if {[string match TAPCELL* [$master getName]]} { set tap_area [expr {$tap_area + $area}] }
  }
  set utilization [expr {100.0 * ([dict get $summary area] + $tap_area + $macro_area) / $core_area}]

  set lines [concat [list \
    "$stage wns_ps_ss $worst_setup" \
    "$stage tns_ps_ss $total_negative" \
    "$stage worst_hold_ps $worst_hold" \
    "$stage cells [dict get $summary cells]" \
    "$stage cell_area_um2 [format %.1f [dict get $summary area]]" \
    "$stage utilization_pct [format %.1f $utilization]" \
    "$stage buffers [dict get $summary buffers]" \
    "$stage scan_flops [dict get $summary scan_flops]" \
    "$stage clock_gates [dict get $summary clock_gates]" \
    [format "%s vt_pct LVT %.1f SLVT %.1f RVT %.1f" $stage [dict get $summary vt_L_pct] [dict get $summary vt_SL_pct] [dict get $summary vt_R_pct]]] \
    $lines]
  write_summary $reports/$stage.summary.txt $lines
}
