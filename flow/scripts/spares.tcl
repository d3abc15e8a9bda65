# Spare cell groups, added after global placement and legalized with the rest

# group mix: kind, master, count
set spare_mix {
  flop   SDFHx1_ASAP7_75t_R  1
  oa211  OA211x2_ASAP7_75t_R 1
  nand2  NAND2x1_ASAP7_75t_R 1
  ao22   AO22x1_ASAP7_75t_L  1
  ao21   AO21x1_ASAP7_75t_L  1
  and2   AND2x2_ASAP7_75t_L  1
  inv    INVx1_ASAP7_75t_L   2
  buf    BUFx2_ASAP7_75t_L   1
  delay  HB4xp67_ASAP7_75t_R 1
  tiehi  TIEHIx1_ASAP7_75t_R 1
  tielo  TIELOx1_ASAP7_75t_R 1
}
set spare_lattice_um 14.0
set spare_reach_um 16.0
set spare_far_reach_um 18.0
set spare_region_um 5.0
set spare_halo_um 2.0
set spare_margin_um 1.0

proc spare_box_inside {x y box margin} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}]
}

proc spare_legal {x y keepouts core margin} {
  lassign $core x0 y0 x1 y1
  if {$x < $x0 + $margin || $x > $x1 - $margin || $y < $y0 + $margin || $y > $y1 - $margin} { return 0 }
  foreach box $keepouts {
    if {[spare_box_inside $x $y $box $margin]} { return 0 }
  }
  return 1
}

# nearest legal point within reach, Manhattan, on a 0.25 um grid
proc spare_snap {x y keepouts core margin reach} {
  if {[spare_legal $x $y $keepouts $core $margin]} { return [list $x $y] }
  for {set ring 1} {$ring * 0.25 <= $reach} {incr ring} {
    for {set step 0} {$step < $ring} {incr step} {
      set along [expr {$step * 0.25}]
      set across [expr {($ring - $step) * 0.25}]
      foreach {dx dy} [list $along $across $across [expr {-$along}] [expr {-$along}] [expr {-$across}] [expr {-$across}] $along] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[spare_legal $px $py $keepouts $core $margin]} { return [list $px $py] }
      }
    }
  }
  return ""
}

proc spare_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc inst_centre {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Keep-outs: macros with their halo, the TLB pin strips and the tester room,
# the column west of the TLB macros into which revision B legalizes its
# tester cells and mask copies
proc spare_keepouts {halo} {
  global tlb_macro
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
  set keepouts {}
  set tlb_west $core_urx
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    if {[[$inst getMaster] getName] eq $tlb_macro} { set tlb_west [expr {min($tlb_west, $x0)}] }
  }
  foreach entry [tlb_strips] { lappend keepouts [lindex $entry 1] }
  set room [list $core_llx $core_lly [expr {$tlb_west - $halo}] $core_ury]
  lappend keepouts $room
  return [list $keepouts $room]
}

# Scan flops as {inst port x y}, and their centres by clock port
proc spare_registers {} {
  set flops {}
  set registers [dict create clk {} axi_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL"} { continue }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $registers $port]} { error "spares: register [$inst getName] is clocked from '$port'" }
    set centre [inst_centre $inst]
    dict lappend registers $port $centre
    lappend flops [concat [list $inst $port] $centre]
  }
  return [list $flops $registers]
}

# Dense zones: the registers and AXI slave at the south, found from the
# axi_clk flops, and the correction channel between the tag macro and the
# data macros
proc spare_zones {registers room} {
  global ram_macro
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
  set xs [lmap point [dict get $registers axi_clk] { lindex $point 0 }]
  set ys [lmap point [dict get $registers axi_clk] { lindex $point 1 }]
  if {$xs eq {}} { error "spares: no axi_clk registers" }
  set south [list [lindex $room 2] $core_lly [expr {[tcl::mathfunc::max {*}$xs] + 4.0}] [expr {[tcl::mathfunc::max {*}$ys] + 12.0}]]

  set tag ""
  set data_west ""
  set data_east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_macro} { continue }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[string match *u_tag* [$inst getName]]} {
      set tag [list $x0 $y0 $x1 $y1]
    } else {
      set data_west [expr {$data_west eq "" ? $x0 : min($data_west, $x0)}]
      set data_east [expr {$data_east eq "" ? $x1 : max($data_east, $x1)}]
    }
  }
  if {$tag eq "" || $data_west eq ""} { error "spares: tag or data macros not found" }
  set channel [list [lindex $tag 2] [lindex $tag 1] $data_west [lindex $tag 3]]
  set fill [list $data_east $core_lly $core_urx $core_ury]
  return [list $south $channel $fill]
}

# Group centres: the points of a staggered lattice, the points of a square
# lattice of half the area in the south zone and a line down the channel,
# each moved out of the keep-outs by at most a quarter pitch, and then extra
# groups at the registers still out of reach, most registers first.
proc plan_spare_points {registers keepouts zones} {
  global spare_lattice_um spare_reach_um spare_far_reach_um spare_margin_um
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  lassign $core core_llx core_lly core_urx core_ury
  lassign $zones south channel fill
  set pitch $spare_lattice_um
  set candidates {}
  for {set row 0} {$core_lly + ($row + 0.5) * $pitch < $core_ury} {incr row} {
    for {set column 0} {$core_llx + ($column + 0.5) * $pitch < $core_urx} {incr column} {
      set x [expr {$core_llx + ($column + 0.5) * $pitch}]
      set y [expr {$core_lly + ($row + 0.5) * $pitch}]
      if {($row + $column) % 2 == 0 || [spare_box_inside $x $y $south 0.0]} { lappend candidates [list $x $y] }
    }
  }
  lassign $channel x0 y0 x1 y1
  for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    lappend candidates [list [expr {($x0 + $x1) / 2.0}] $y]
  }
  lassign $fill x0 y0 x1 y1
  for {set y [expr {$y0 + $pitch}]} {$y < $y1} {set y [expr {$y + 2 * $pitch}]} {
    lappend candidates [list [expr {($x0 + $x1) / 2.0}] $y]
  }
  set points {}
  foreach candidate $candidates {
    set point [spare_snap {*}$candidate $keepouts $core $spare_margin_um [expr {$pitch / 4.0}]]
    if {$point eq ""} { continue }
    set crowded 0
    foreach other $points { if {[spare_distance $point $other] < $pitch / 2.0} { set crowded 1 } }
    if {!$crowded} { lappend points $point }
  }
  set lattice [llength $points]

  set uncovered {}
  foreach register [concat [dict get $registers clk] [dict get $registers axi_clk]] {
    set reached 0
    foreach point $points { if {[spare_distance $register $point] <= $spare_reach_um} { set reached 1; break } }
    if {!$reached} { lappend uncovered $register }
  }

  set snapped [dict create]
  foreach register $uncovered {
    dict set snapped $register [spare_snap {*}$register $keepouts $core $spare_margin_um $spare_far_reach_um]
  }
  set extra 0
  while {[llength $uncovered]} {
    foreach reach [list $spare_reach_um $spare_far_reach_um] {
      set best ""
      set best_count 0
      foreach candidate $uncovered {
        set point [dict get $snapped $candidate]
        if {$point eq "" || [spare_distance $candidate $point] > $reach} { continue }
        set count 0
        foreach register $uncovered { if {[spare_distance $register $point] <= $reach} { incr count } }
        if {$count > $best_count} { set best $point; set best_count $count }
      }
      if {$best ne ""} { break }
    }
    if {$best eq ""} { error "spares: [llength $uncovered] registers cannot be reached, first at [lindex $uncovered 0]" }
    lappend points $best
    incr extra
    set uncovered [lmap register $uncovered {
      if {[spare_distance $register $best] <= $reach} { continue }
      set register
    }]
  }

  # Lattice points outside the zones that every register near them can do
  # without are dropped again, those that reach the fewest registers first.
  set all [concat [dict get $registers clk] [dict get $registers axi_clk]]
  set nearest [dict create]
  foreach register $all {
    set count 0
    foreach point $points { if {[spare_distance $register $point] <= $spare_far_reach_um} { incr count } }
    dict set nearest $register $count
  }
  set order {}
  foreach point [lrange $points 0 [expr {$lattice - 1}]] {
    set zoned 0
    foreach zone [lrange $zones 0 1] { if {[spare_box_inside {*}$point $zone 0.0]} { set zoned 1 } }
    if {$zoned} { continue }
    set reached [lmap register $all { expr {[spare_distance $register $point] <= $spare_reach_um ? $register : [continue]} }]
    lappend order [list $point $reached]
  }
  set dropped 0
  foreach entry [lsort -integer -index 2 [lmap entry $order { list {*}$entry [llength [lindex $entry 1]] }]] {
    lassign $entry point reached
    set needed 0
    foreach register $reached { if {[dict get $nearest $register] < 2} { set needed 1; break } }
    if {$needed} { continue }
    foreach register $all {
      if {[spare_distance $register $point] <= $spare_far_reach_um} { dict incr nearest $register -1 }
    }
    set index [lsearch -exact $points $point]
    set points [lreplace $points $index $index]
    incr dropped
  }
  puts "spares: $lattice lattice points, $extra added for reach, $dropped dropped as redundant"
  return $points
}

# Groups within reach of an axi_clk register carry an axi_clk flop as well,
# as few as cover every such register.
proc plan_axi_groups {points registers} {
  global spare_reach_um
  set chosen [dict create]
  set uncovered [dict get $registers axi_clk]
  while {[llength $uncovered]} {
    set best ""
    set best_count 0
    set index 0
    foreach point $points {
      set count 0
      foreach register $uncovered { if {[spare_distance $register $point] <= $spare_reach_um} { incr count } }
      if {$count > $best_count} { set best $index; set best_count $count }
      incr index
    }
    if {$best eq ""} { error "spares: an axi_clk register at [lindex $uncovered 0] has no group within reach" }
    dict set chosen $best 1
    set point [lindex $points $best]
    set uncovered [lmap register $uncovered {
      if {[spare_distance $register $point] <= $spare_reach_um} { continue }
      set register
    }]
  }
  return $chosen
}

# The flop of the given clock nearest to a point whose output feeds exactly
# one scan input directly, as the chain's next stage. Flops are {inst port x y}.
proc spare_anchor {flops port x y used} {
  set best ""
  set best_distance 1e18
  foreach entry $flops {
    lassign $entry inst flop_port flop_x flop_y
    if {$flop_port ne $port || [dict exists $used $inst]} { continue }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance >= $best_distance} { continue }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
    set scan_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend scan_loads $iterm }
    }
    if {[llength $scan_loads] != 1} { continue }
    set best [list $inst [lindex $scan_loads 0]]
    set best_distance $distance
  }
  if {$best eq ""} { error "spares: no $port flop to stitch beside at $x $y" }
  return $best
}

# Rows by their lower edge, for the first places of the cells
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    dict lappend rows [format %.3f $y0] [list $x0 $x1 [$row getOrient]]
  }
  return $rows
}

# Cells of a group side by side on the rows through and around the centre.
# They are only first places: the legalization that follows spreads them.
proc place_spare_group {cells x y rows} {
  set block [ord::get_db_block]
  set site_master [[lindex [$block getRows] 0] getSite]
  set height [ord::dbu_to_microns [$site_master getHeight]]
  set site [ord::dbu_to_microns [$site_master getWidth]]
  set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set total 0.0
  foreach inst $cells { set total [expr {$total + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] }
  set per_row [expr {$total / 3.0 + 0.6}]
  set base [expr {$core_lly + floor(($y - $core_lly) / $height) * $height}]
  set row_index 0
  set left [expr {$x - $per_row / 2.0}]
  set cursor $left
  foreach inst $cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $left + $per_row && $cursor > $left} {
      incr row_index
      set cursor $left
    }
    set offset [lindex {0 1 -1 2 -2} $row_index]
    set row_y [expr {$base + $offset * $height}]
    set orient R0
    if {[dict exists $rows [format %.3f $row_y]]} { set orient [lindex [dict get $rows [format %.3f $row_y]] 0 2] }
    set snapped [expr {$core_llx + round(($cursor - $core_llx) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $snapped] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
}

proc spare_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# Build the groups. Every input is tied low except a flop's clock, scan
# enable and scan input. The tie high cell stays unloaded, as the group's
# constant one for a later change.
proc insert_spares {sync_pattern report} {
  global spare_mix spare_region_um spare_halo_um
  set db [ord::get_db]
  set block [ord::get_db_block]

  lassign [spare_keepouts $spare_halo_um] keepouts room
  lassign [spare_registers] flops registers
  set zones [spare_zones $registers $room]
  set points [lsort -real -index 0 [plan_spare_points $registers $keepouts $zones]]
  set points [lsort -real -index 1 $points]
  set axi_groups [plan_axi_groups $points $registers]
  set rows [spare_rows]

  # synchronizer first stages keep their scan hop
  set plan {}
  set used [dict create]
  foreach entry $flops {
    if {[string match $sync_pattern [[lindex $entry 0] getName]]} { dict set used [lindex $entry 0] 1 }
  }
  set group 0
  foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $group]
    set southern [spare_box_inside $x $y [lindex $zones 0] 0.0]
    set clocks [list clk]
    if {[dict exists $axi_groups $group]} { lappend clocks axi_clk }

    # cells of the mix
    set cells {}
    set entries {}
    foreach {kind master_name count} $spare_mix {
      if {$kind eq "delay" && $southern} { set count 2 }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      if {$kind eq "flop"} {
        set names {}
        foreach clock $clocks { lappend names [expr {$clock eq "clk" ? "${prefix}_flop" : "${prefix}_axi_flop"}] }
      } elseif {$kind in {tiehi tielo}} {
        set names [list ${prefix}_$kind]
      } else {
        set names {}
        for {set index 0} {$index < $count} {incr index} { lappend names ${prefix}_${kind}_$index }
      }
      foreach name $names {
        set inst [odb::dbInst_create $block $master $name]
        lappend cells $inst
        lappend entries [list $name $master_name]
      }
    }

    # ties
    set low [spare_net $block ${prefix}_low]
    set high [spare_net $block ${prefix}_high]
    [[$block findInst ${prefix}_tielo] findITerm L] connect $low
    [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
    foreach inst $cells {
      if {[string match *_tie* [$inst getName]]} { continue }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
        $iterm connect $low
      }
    }

    # flops: clock port, scan enable and a place in the chain beside the
    # nearest flop of the same clock
    place_spare_group $cells $x $y $rows
    foreach clock $clocks {
      set flop [$block findInst [expr {$clock eq "clk" ? "${prefix}_flop" : "${prefix}_axi_flop"}]]
      [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
      lassign [spare_anchor $flops $clock $x $y $used] anchor next_input
      dict set used $anchor 1
      [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
      [$flop findITerm SI] connect [[$anchor findITerm QN] getNet]
      set chain_net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $chain_net
      $next_input disconnect
      $next_input connect $chain_net
    }

    set region [list [expr {$x - $spare_region_um}] [expr {$y - $spare_region_um}] \
      [expr {$x + $spare_region_um}] [expr {$y + $spare_region_um}]]
    lappend plan [list $prefix [format %.3f $x] [format %.3f $y] [lmap value $region { format %.3f $value }] $clocks $entries]
    incr group
  }

  # The plan stays in the database, so that every later stage can be held to it.
  set property [odb::dbStringProperty_find $block spare_plan]
  if {$property ne "NULL"} { odb::dbProperty_destroy $property }
  odb::dbStringProperty_create $block spare_plan $plan

  # figures
  set area 0.0
  set leakage 0.0
  set count 0
  set scene [sta::find_scene ss]
  foreach entry $plan {
    foreach cell [lindex $entry 5] {
      set inst [$block findInst [lindex $cell 0]]
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      set leakage [expr {$leakage + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 2]}]
      incr count
    }
  }
  set core [box_um [$block getCoreArea]]
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set handle [open $report w]
  puts $handle "# spare groups: name centre_x centre_y region clocks cells (um)"
  foreach entry $plan {
    lassign $entry name x y region clocks entries
    puts $handle "group $name $x $y [join $region { }] [join $clocks +] [llength $entries]"
  }
  foreach zone $zones name {south channel} { puts $handle "zone $name [join [lmap value $zone { format %.3f $value }] { }]" }
  puts $handle "room [join [lmap value $room { format %.3f $value }] { }]"
  close $handle
  return [list [llength $plan] $count $area [expr {$leakage * 1e6}] $row_area [dict size $axi_groups]]
}

# Spares against the plan in the database: each one present with its planned
# master, and every input that the plan ties still on its group's tie nets
proc spare_plan_failures {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block spare_plan]
  if {$property eq "NULL"} { return [list "no spare plan in the database"] }
  set failures {}
  foreach entry [$property getValue] {
    lassign $entry prefix x y region clocks cells
    set ties [list ${prefix}_low ${prefix}_high]
    foreach cell $cells {
      lassign $cell name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { lappend failures "$name is missing"; continue }
      if {[[$inst getMaster] getName] ne $master} { lappend failures "$name is [[$inst getMaster] getName], planned $master" }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $ties} { lappend failures "$name/[[$iterm getMTerm] getName] is not tied" }
      }
    }
  }
  return $failures
}
