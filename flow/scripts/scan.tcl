# Scan insertion by odb: flop swap at floorplan, chain stitching by
# location after global placement

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# DFFHQN and SDFH differ in their pin count, so swapMaster refuses them: the
# flop is rebuilt under its own name with the same connections.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} { error "$name: [$master getName] has no pin $pin" }
    $iterm connect $net
  }
  return $new
}

proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set non_scan {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} { error "no scan twin for $name" }
      set new [replace_master $inst $twin]
      [$new findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend non_scan [$inst getName] $name
    }
  }

  # clock gates open in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set test_enable [$inst findITerm SE]
      $test_enable disconnect
      $test_enable connect $enable_net
      incr gates
    }
  }
  return [list $swapped $gates $non_scan]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Serpentine order inside a horizontal stripe: rows of row_pitch um, odd
# rows run east to west.
proc serpentine {entries row_pitch} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {int(floor($y / $row_pitch))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $keyed] { lappend ordered $entry }
  set ordered [lsort -integer -index 0 $ordered]
  set insts {}
  foreach entry $ordered { lappend insts [lindex $entry 2] }
  return $insts
}

proc connect_chain {index insts} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  set count 0
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[incr count]"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  # drop the tie cell once nothing else uses it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
}

# A chain must end neither on a synchroniser's first stage nor on a flop
# whose output is already a port.
proc chain_tail_ok {inst sync_pattern} {
  if {[string match $sync_pattern [$inst getName]]} { return 0 }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 0 }
  return 1
}

proc fix_chain_tail {insts sync_pattern} {
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    if {[chain_tail_ok [lindex $insts $index] $sync_pattern]} {
      set tail [lindex $insts $index]
      return [concat [lreplace $insts $index $index] [list $tail]]
    }
  }
  error "no flop can end this scan chain"
}

# chains - 1 chains for clk, in horizontal stripes of equal flop count, and
# the last chain for axi_clk
proc stitch_scan_chains {chains sync_pattern report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set groups [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $groups $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    lassign [inst_location $inst] x y
    dict lappend groups $port [list $inst $x $y]
  }

  set clk_flops [lsort -real -index 2 [dict get $groups clk]]
  set clk_chains [expr {$chains - 1}]
  set total [llength $clk_flops]
  set lengths {}
  set handle [open $report w]
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {($chain * $total) / $clk_chains}]
    set last [expr {(($chain + 1) * $total) / $clk_chains - 1}]
    set insts [fix_chain_tail [serpentine [lrange $clk_flops $first $last] 5.0] $sync_pattern]
    connect_chain $chain $insts
    lappend lengths [llength $insts]
    foreach inst $insts { puts $handle "$chain [$inst getName]" }
  }
  set insts [fix_chain_tail [serpentine [dict get $groups axi_clk] 5.0] $sync_pattern]
  connect_chain $clk_chains $insts
  lappend lengths [llength $insts]
  foreach inst $insts { puts $handle "$clk_chains [$inst getName]" }
  close $handle
  return $lengths
}
