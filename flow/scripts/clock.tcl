# Clock tree procedures: SRAM clock pins, leaf buffers, cross-clock balance, leaf room

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc iterm_location {iterm} {
  if {[catch {$iterm getAvgXY} location] || [lindex $location 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $location 1 2]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return [expr {[[$iterm getMTerm] getName] eq "clk"}] }
  return [expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# The clock port behind a net when only buffers stand between; empty behind a clock gate
proc ungated_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [input_net $driver]
  }
  return ""
}

# Tree buffers and clock gates that drive register clock pins directly
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} { continue }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    foreach iterm [[$output getNet] getITerms] {
      if {[is_register_clock $iterm]} { lappend leaves $inst; break }
    }
  }
  return $leaves
}

# The tree builder puts buffers at the tree's branch points, which can fall on
# a macro, and the legaliser then moves them to the nearest free site, which
# can be across the macro from their sinks. Such a leaf buffer, with the dummy
# loads beside it, goes to the sink nearest its sinks' centroid.
proc far_leaves {reach} {
  set limit [ord::microns_to_dbu $reach]
  set found {}
  foreach leaf [leaf_buffers] {
    set net [[output_iterm $leaf] getNet]
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set output [output_iterm [$iterm getInst]]
      if {[is_register_clock $iterm]} {
        lappend sinks [iterm_location $iterm]
      } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend dummies [$iterm getInst]
      }
    }
    if {$sinks eq {}} { continue }
    set xs [lsort -integer [lmap point $sinks { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $sinks { lindex $point 1 }]]
    lassign [$leaf getLocation] x y
    if {$x >= [lindex $xs 0] - $limit && $x <= [lindex $xs end] + $limit &&
        $y >= [lindex $ys 0] - $limit && $y <= [lindex $ys end] + $limit} { continue }
    set middle_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set middle_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set target [lindex $sinks 0]
    foreach point $sinks {
      if {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y) <
          abs([lindex $target 0] - $middle_x) + abs([lindex $target 1] - $middle_y)} { set target $point }
    }
    set distance [ord::dbu_to_microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]
    lappend found [list $leaf $target $distance $dummies]
  }
  return $found
}

proc pull_leaves_to_sinks {reach} {
  set moved {}
  foreach entry [far_leaves $reach] {
    lassign $entry leaf target distance dummies
    foreach inst [concat [list $leaf] $dummies] {
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
    }
    lappend moved [format "%s %.1f um" [$leaf getName] $distance]
  }
  return $moved
}

# SRAM clock pins come off the tree before it is built, since the tree
# builder would give the macros a tree of their own that arrives well before
# the flops.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/clk has no net" }
    lappend detached [$inst getName] [$net getName]
    $iterm disconnect
  }
  return $detached
}

# Each SRAM gets a buffer of its own, driven from the input net of the nearest
# ungated leaf buffer of its clock, so that it arrives with the flops of that
# leaf and the leaf's own load is unchanged.
proc hang_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set candidates {}
  foreach leaf [leaf_buffers] {
    set net [input_net $leaf]
    if {$net eq "NULL"} { continue }
    set port [ungated_port $net]
    if {$port eq ""} { continue }
    lassign [$leaf getLocation] x y
    lappend candidates [list $port $x $y $net [$leaf getName]]
  }
  set hung {}
  set index 0
  foreach {name old_net} $detached {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set port [ungated_port [$block findNet $old_net]]
    if {$port eq ""} { error "$name was clocked from $old_net, which is not a clock port's net" }
    lassign [iterm_location $iterm] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate leaf_port x y net leaf_name
      if {$leaf_port ne $port} { continue }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $candidate }
    }
    if {$best eq ""} { error "no ungated leaf buffer of $port for $name" }
    lassign $best leaf_port x y parent leaf_name
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set leaf_net [odb::dbNet_create $block "macro_clock_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    # beside the clock pin; detailed placement legalises it
    set width [$master getWidth]
    $buffer setLocation [expr {max([lindex [[$block getCoreArea] ll] 0], $pin_x - 2 * $width)}] $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [list $name [$parent getName] $leaf_name [format %.1f [ord::dbu_to_microns $best_distance]]]
    incr index
  }
  return $hung
}

# Delay the earlier clock at its root by tree buffers until the two means
# are within half a buffer, at the slow corner
proc balance_clocks {early late corner buffer_master limit} {
  set inserted 0
  set buffer_delay ""
  set port [[ord::get_db_block] findBTerm $early]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] + 2.0}]]
  while {1} {
    set gap [expr {[mean_clock_arrival $late $corner] - [mean_clock_arrival $early $corner]}]
    if {$buffer_delay ne "" && $gap < $buffer_delay / 2.0} { break }
    if {$gap <= 0 || $inserted >= $limit} { break }
    set root [[$port getNet] getName]
    insert_buffer -buffer_cell $buffer_master -net $root -location $location \
      -buffer_name "${early}_balance_$inserted" -net_name "${early}_balance"
    incr inserted
    estimate_parasitics -placement
    set after [expr {[mean_clock_arrival $late $corner] - [mean_clock_arrival $early $corner]}]
    set buffer_delay [expr {$gap - $after}]
    if {$buffer_delay <= 0} { error "balance buffer on $early added no delay" }
  }
  return [list $inserted $gap]
}

proc net_load_ff {net} {
  regexp {Total capacitance:\s*([\d.]+)-?([\d.]*)} [capture { report_net [$net getName] }] -> low high
  return [expr {$high ne "" ? $high : $low}]
}

# Output slew of the leaf buffers against their load, fitted over every
# buffer leaf of the design: the slope in ps per fF
proc leaf_slew_slope {leaves} {
  set points {}
  foreach leaf $leaves {
    if {![string match BUF* [[$leaf getMaster] getName]]} { continue }
    set output [output_iterm $leaf]
    set pin [get_pins "[$leaf getName]/[[$output getMTerm] getName]"]
    lappend points [list [net_load_ff [$output getNet]] [get_property $pin slew_max]]
  }
  set count [llength $points]
  if {$count < 3} { error "too few leaf buffers ($count) to fit their slew" }
  set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  return [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
}

# Room for extra flops on the clock leaves of a slice: a leaf's worst sink slew
# plus the fitted slope times the extra pins and their wire, with a quarter
# more for the wire's own RC. The leaves that clock the slice's ECO register
# (its pattern) must all have room. The others are reported.
proc leaf_room {leaves slices extra_flops extra_cap_ff slew_limit} {
  set slope [leaf_slew_slope $leaves]
  set added [expr {1.25 * $slope * $extra_flops * $extra_cap_ff}]
  set findings [list [format "leaf output slew rises %.2f ps per fF, so %d more flops add %.1f ps" $slope $extra_flops $added]]
  set failures {}
  foreach slice $slices {
    lassign $slice name x0 y0 x1 y1 pattern
    set worst 0.0
    set worst_leaf ""
    set count 0
    set over 0
    set eco_leaves {}
    foreach leaf $leaves {
      set net [[output_iterm $leaf] getNet]
      set inside 0
      set eco 0
      set sinks 0
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![is_register_clock $iterm]} { continue }
        incr sinks
        lassign [iterm_location $iterm] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr inside }
        if {[string match $pattern [[$iterm getInst] getName]]} { set eco 1 }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {!$inside && !$eco} { continue }
      set estimate [expr {$slew + $added}]
      set label [format "%s (%d sinks, %.1f fF, %.1f ps)" [$net getName] $sinks [net_load_ff $net] $estimate]
      if {$eco} {
        lappend eco_leaves $label
        if {$estimate > $slew_limit} {
          lappend failures [format "%s ECO leaf %s: %.1f ps with %d more flops, limit %.1f" $name [$net getName] $estimate $extra_flops $slew_limit]
        }
      }
      if {!$inside} { continue }
      incr count
      if {$estimate > $slew_limit} { incr over }
      if {$estimate > $worst} { set worst $estimate; set worst_leaf $label }
    }
    if {$eco_leaves eq {}} { lappend failures "$name: no clock leaf reaches $pattern" }
    if {$count == $over} { lappend failures "$name: no leaf in the slice has room" }
    lappend findings [format "%s: ECO register leaves %s" $name [join $eco_leaves ", "]]
    lappend findings [format "%s: %d leaves, %d over %.0f ps with %d more flops, worst %s" $name $count $over $slew_limit $extra_flops $worst_leaf]
  }
  return [list $findings $failures]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![is_register_clock $iterm]} { continue }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A leaf whose sinks see more than the limit is cloned, and the sinks on the
# far half of its longer side move to the clone. The clone takes the same
# inputs, so a clock gate's copy keeps its enable and both halves arrive
# together.
set clock_split_count 0
proc split_slow_leaves {limit_ps} {
  set block [ord::get_db_block]
  set split {}
  foreach leaf [leaf_buffers] {
    set net [[output_iterm $leaf] getNet]
    set slew [worst_sink_slew $net]
    if {$slew <= $limit_ps} { continue }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} { lappend sinks [concat [list $iterm] [iterm_location $iterm]] }
    }
    if {[llength $sinks] < 2} { continue }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set name "clock_split_[incr ::clock_split_count]"
    set clone [odb::dbInst_create $block [$leaf getMaster] $name]
    set clone_net [odb::dbNet_create $block "${name}_net"]
    $clone_net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm [[[output_iterm $leaf] getMTerm] getName]] connect $clone_net
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $leaf $clone] {
      set sum_x 0; set sum_y 0
      foreach sink $group { incr sum_x [lindex $sink 1]; incr sum_y [lindex $sink 2] }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend split [format "%s %.1f ps, %d sinks" [$leaf getName] $slew [llength $sinks]]
  }
  return $split
}
