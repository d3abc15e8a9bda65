# Netlist edits of the GOOD_MASK_B change, made with odb on the routed database

# Names in the database escape their brackets; lookups use the plain form.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc index_instances {} {
  set ::eco_instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_instances [plain [$inst getName]] $inst
  }
}

proc instance {name} {
  if {![dict exists $::eco_instances $name]} { error "eco: no instance $name" }
  return [dict get $::eco_instances $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [plain [$inst getName]]/$pin is open" }
  return [$iterm getNet]
}

# The net behind an input port's own buffer or hold buffer. Logic straight
# on a port fails sign-off's port buffer check.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    error "eco: port $name does not drive a single buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

# The copy of a net behind the buffer on it with the fewest loads, so that
# new loads leave the net's own slew alone. The core reset net was at 322 ps
# of the Liberty's 320 once the edit had put five loads on it.
proc quiet_branch {net} {
  set best $net
  set fewest 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { continue }
    set branch [pin_net [$iterm getInst] Y]
    if {[llength [$branch getITerms]] < $fewest} {
      set fewest [llength [$branch getITerms]]
      set best $branch
    }
  }
  return $best
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc register_named {name} {
  set found {}
  dict for {plain_name inst} $::eco_instances {
    if {$plain_name eq $name || [string first "$name\$" $plain_name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  return [lindex $found 0]
}

# Register outputs: SDFH has QN only, so every register is read inverted.
proc inverted {name} {
  return [pin_net [register_named $name] QN]
}

# A new gate and its output net, NAME and NAME_out (Verilog keeps cells and
# nets in one name space)
set eco_cells {}
proc gate {name master pins {output ""}} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
  if {$cell_master eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$output eq ""} { set output [odb::dbNet_create $block ${name}_out] }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect $net
  }
  [$inst findITerm Y] connect $output
  lappend ::eco_cells $inst
  return $output
}

# A new scan flop under the register name that synthesis gives it, first
# placed on the register that it stands beside
proc register_flop {name anchor {data ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  set clock [pin_net $anchor CLK]
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  set register [lindex [split [plain $name] $] 0]
  set output [odb::dbNet_create $block "eco_[string map {. _ \[ _ \] {}} $register]_qn"]
  [$inst findITerm CLK] connect $clock
  if {$data ne ""} { [$inst findITerm D] connect $data }
  [$inst findITerm QN] connect $output
  lappend ::eco_cells $inst
  dict set ::eco_instances [plain $name] $inst
  return $inst
}

# Spare cells belong to later metal-only changes: the ECO never uses, moves,
# resizes or swaps one.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# each spare's pins and their nets
proc spare_connections {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} { continue }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set pins [$inst getName] $nets
  }
  return $pins
}

proc check_spares_untouched {base pins} {
  set failures {}
  set now [spare_connections]
  dict for {name nets} $pins {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { lappend failures "$name was removed"; continue }
    lassign [dict get $base $name] location orient master
    if {[[$inst getMaster] getName] ne $master} { lappend failures "$name is [[$inst getMaster] getName], was $master" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend failures "$name moved" }
    if {[dict get $now $name] ne $nets} { lappend failures "$name has new connections" }
  }
  dict for {name nets} $now {
    if {![dict exists $pins $name]} { lappend failures "$name is new" }
  }
  return $failures
}

proc is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Does a net reach scan inputs only, through buffers?
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[is_scan_input $iterm]} { continue }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} { return 0 }
    if {![scan_only [pin_net $inst Y]]} { return 0 }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# The functional loads of a register output move to a new net. Scan inputs,
# and hold buffers in front of them, stay on the register, so the chain
# never passes through the new logic.
proc move_functional_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [is_scan_input $iterm]} { continue }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [pin_net $inst Y]
      if {[scan_only $output]} { continue }
      if {[reaches_scan $output]} {
        error "eco: buffer [plain [$inst getName]] on [$from getName] feeds both logic and a scan input"
      }
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {$moved == 0} { error "eco: [$from getName] has no functional load" }
  return $moved
}

proc reaches_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[is_scan_input $iterm]} { return 1 }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [reaches_scan [pin_net $inst Y]]} { return 1 }
  }
  return 0
}

# Register clock pins on a net
proc leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# The new flop goes into the chain right after the nearest flop of its own
# clock leaf whose output feeds exactly one scan input directly, and takes
# that flop's scan enable net. Spares stay out of it on either side, so that
# no spare pin changes its net.
proc stitch {flop anchor} {
  lassign [$anchor getLocation] x y
  set best ""
  set best_distance 1e18
  foreach candidate [leaf_flops [pin_net $flop CLK]] {
    if {$candidate eq $flop || [string match *sync_stage* [$candidate getName]] || [is_spare $candidate]} { continue }
    set scan_loads {}
    foreach iterm [[pin_net $candidate QN] getITerms] {
      if {[is_scan_input $iterm]} { lappend scan_loads $iterm }
    }
    if {[llength $scan_loads] != 1 || [is_spare [[lindex $scan_loads 0] getInst]]} { continue }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $candidate [lindex $scan_loads 0]]
    }
  }
  if {$best eq ""} { error "eco: no flop on the leaf of [plain [$flop getName]] to stitch after" }
  lassign $best neighbour next_input
  set chain_net [pin_net $neighbour QN]
  $next_input disconnect
  $next_input connect [pin_net $flop QN]
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect [pin_net $neighbour SE]
  return [list [plain [$flop getName]] [plain [$neighbour getName]] [plain [[$next_input getInst] getName]]]
}

# First place of a new gate: the middle of the placed cells that it connects
# to, high-fanout nets such as scan enables aside
proc place_near {inst} {
  if {[$inst isPlaced]} { return }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[llength [$net getITerms]] > 12} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} { continue }
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} { error "eco: [plain [$inst getName]] connects to no placed cell" }
  set count [llength $xs]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
  $inst setPlacementStatus PLACED
}

proc pin_iterm {name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "eco: no instance for pin $name" }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Hold misses at the endpoints that the edit made: data and scan inputs of
# new flops, and flop inputs on new nets. Each is asked for its own slack,
# since a list of the worst paths can end before it.
proc new_hold_misses {base signatures margin} {
  set misses [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set new_net [expr {![dict exists $signatures [$net getName]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst findITerm SI] eq "NULL" || [[$iterm getMTerm] getName] ni {D SI}} { continue }
      if {!$new_net && [dict exists $base [$inst getName]]} { continue }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slack [get_property [get_pins $name] slack_min]
      if {$slack < $margin} { dict set misses $name $slack }
    }
  }
  return $misses
}

# A delay cell in front of each such endpoint, sized by the shortfall. Setup
# is checked first, since the new paths into the register file and the AXI
# read data cross between clk and axi_clk.
set delay_cells 0
proc delay_endpoints {misses margin} {
  set block [ord::get_db_block]
  set lines {}
  dict for {name slack} $misses {
    set setup [get_property [get_pins $name] slack_max]
    set short [expr {$margin - $slack}]
    if {$setup < $short + 50.0} {
      lappend lines [format "%s misses hold by %.1f ps with %.1f ps of setup, left" $name [expr {-$slack}] $setup]
      continue
    }
    set cell [expr {$short < 10.0 ? "HB2xp67" : ($short < 20.0 ? "HB3xp67" : "HB4xp67")}]
    set load_pin [pin_iterm $name]
    set driver_net [$load_pin getNet]
    set delayed [odb::dbNet_create $block "eco_hold_net_$::delay_cells"]
    $load_pin disconnect
    $load_pin connect $delayed
    gate eco_hold_$::delay_cells $cell [list A $driver_net] $delayed
    set delay [lindex $::eco_cells end]
    $delay setLocation {*}[[$load_pin getInst] getLocation]
    $delay setPlacementStatus PLACED
    incr ::delay_cells
    lappend lines [format "%s slack %.1f ps, %s put in front of it" $name $slack $cell]
  }
  return $lines
}
