# Gates of the recovery stage beside the flow's common checks

proc check_router {violations} {
  if {$violations > 0} { return [list "$violations router violations"] }
  return {}
}

# Pins over their Liberty slew limit, and the worst slew, with the case on
# scan_en lifted. The caller reads its constraints again afterwards.
proc free_scan_slew {} {
  unset_case_analysis [get_ports scan_en]
  set worst [format %.1f [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]]
  return [list [sta::max_slew_violation_count] $worst]
}

proc check_slew {count worst} {
  if {$count > 0} { return [list "$count pins over their Liberty slew limit with scan_en free, worst $worst ps"] }
  return {}
}

# setup at ss func down to the floor, hold at ff in both modes from zero,
# from corner_lines
proc check_timing {lines floor} {
  set failures {}
  foreach line $lines {
    lassign $line stage mode corner - setup - - - hold
    if {$mode eq "func" && $corner eq "ss" && $setup < $floor} { lappend failures "setup WNS $setup ps at ss func, floor $floor ps" }
    if {$corner eq "ff" && $hold < 0} { lappend failures "hold WNS $hold ps at ff $mode" }
  }
  return $failures
}

# every spare still there with the master that it had before the stage
proc check_spares_kept {masters} {
  set failures {}
  set block [ord::get_db_block]
  dict for {name master} $masters {
    if {![string match spare_* $name]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "$name was removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend failures "$name is [[$inst getMaster] getName], was $master"
    }
  }
  return $failures
}
