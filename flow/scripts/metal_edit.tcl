# Revision C: CTRL.NO_INSTALL from spare cells, by connections only

source $::env(FLOW_SCRIPTS)/eco_edit.tcl

read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
index_instances

# the layout before the edit
set before [net_signatures]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The nearest unused spare of a kind (flop, oa211, nand2, ao22, ao21, and2,
# inv, buf, delay) to a point
set ::spares_used {}
proc take_spare {kind point} {
  lassign $point x y
  set best ""
  set nearest 1e9
  dict for {name inst} $::eco_instances {
    if {![regexp "^spare_\\d+_${kind}(_\\d+)?\$" $name]} { continue }
    if {[lsearch -exact $::spares_used $name] >= 0} { continue }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $nearest} { set nearest $distance; set best $inst }
  }
  if {$best eq ""} { error "metal edit: no spare $kind left" }
  lappend ::spares_used [plain [$best getName]]
  puts [format "metal edit: %s %s at %.1f um" $kind [plain [$best getName]] $nearest]
  return $best
}

# A spare pin leaves its tie net or its own net for another
proc join_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal edit: no pin [plain [$inst getName]]/$pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "metal edit: net $name exists" }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The first driver behind a chain of buffers
proc behind_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "metal edit: [$net getName] has no driver" }
    if {![is_buffer [$driver getInst]]} { return $driver }
    set net [pin_net [$driver getInst] A]
  }
}

# The highest routing level that a net's wire reaches. A net that the edit
# connects anew is routed again on M2 to M4 alone, so it must not reach above
# M4 before the edit, or those masks would change.
set top_level [[[ord::get_db_tech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}

proc low {net} {
  return [expr {[wire_top_level $net] <= $::top_level}]
}

# The same signal before the buffers that drive a net, on the first net of the
# chain that stays within the lower layers
proc low_source {net} {
  while {![low $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { error "metal edit: no low copy of [$net getName]" }
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# Copies of a buffered or inverted signal, with their polarity against it,
# over its whole tree from the root
proc signal_copies {net} {
  set polarity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { break }
    if {[string match INV* $master]} { set polarity [expr {!$polarity}] }
    set net [pin_net [$driver getInst] A]
  }
  set copies {}
  set queue [list [list $net $polarity]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    lappend copies [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {!$inverted}]]
      }
    }
  }
  return $copies
}

# the nearest low copy of a signal to a point, with its polarity
proc nearest_low_copy {net point} {
  lassign $point x y
  set best ""
  set nearest 1e9
  foreach copy [signal_copies $net] {
    lassign $copy candidate inverted
    if {![low $candidate]} { continue }
    set box [$candidate getTermBBox]
    set distance [expr {max(0, [$box xMin] / 1000.0 - $x, $x - [$box xMax] / 1000.0) + \
                        max(0, [$box yMin] / 1000.0 - $y, $y - [$box yMax] / 1000.0)}]
    if {$distance < $nearest} { set nearest $distance; set best $copy }
  }
  if {$best eq ""} { error "metal edit: no low copy of [$net getName]" }
  return $best
}

# load of a net on a given master and pin
proc load_on {net master_pattern pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $master_pattern [[[$iterm getInst] getMaster] getName]] \
          && [[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  error "metal edit: no $master_pattern/$pin load on [$net getName]"
}

# register and its next-state term
set enable_flop [register_named u_regs.ctrl_enable]
set enable_term [[pin_net $enable_flop D] getFirstOutput]
if {![string match OA211* [[[$enable_term getInst] getMaster] getName]]} {
  error "metal edit: CTRL.enable's next state is not an OA211"
}
set enable_gate [$enable_term getInst]
set write_ctrl_n [pin_net $enable_gate A2]
set data_bit [load_on [pin_net [register_named u_axi_slave.write_data\[1\]] QN] INV* A]
set write_data_1 [pin_net [$data_bit getInst] Y]

set anchor [centre $enable_flop]
set flop [take_spare flop $anchor]
set term [take_spare oa211 [centre $flop]]
set hold [take_spare nand2 [centre $flop]]
set no_install_n [pin_net $flop QN]

# The write enables are about 130 um from the register: the scan flop's QN
# reached 0.69 ns of slew at SS there, and one buffer beside it 0.41 ns. A
# spare buffer beside the register and one half way drive them.
lassign [centre [[[[[instance u_backend.u_correction.u_tag.u_macro] findITerm we_in] getNet] getFirstOutput] getInst]] far_x far_y
set half_way [list [expr {([lindex [centre $flop] 0] + $far_x) / 2}] [expr {([lindex [centre $flop] 1] + $far_y) / 2}]]
set no_install_far $no_install_n
foreach point [list [centre $flop] $half_way] index {0 1} {
  set driver [take_spare buf $point]
  join_net $driver A $no_install_far
  set no_install_far [new_net revc_no_install_far$index]
  join_net $driver Y $no_install_far
}

set next_state [new_net revc_no_install_next]
join_net $term Y $next_state
join_net $flop D $next_state
join_net $term A2 $write_ctrl_n

# The core reset's copy beside CTRL.enable reaches M6, so the register takes
# the nearest copy on the lower layers, through a spare inverter if that copy
# is of the other polarity.
lassign [nearest_low_copy [pin_net $enable_gate C] [centre $flop]] reset_copy reset_inverted
if {$reset_inverted} {
  set reset_inverter [take_spare inv [centre $flop]]
  join_net $reset_inverter A $reset_copy
  set reset_n [new_net revc_reset_n]
  join_net $reset_inverter Y $reset_n
} else {
  set reset_n $reset_copy
}
join_net $term C $reset_n
join_net $hold A $no_install_n
join_net $hold B $write_ctrl_n
set keep [new_net revc_no_install_keep]
join_net $hold Y $keep
join_net $term B $keep

# The write data comes from axi_clk flops and missed hold at FF by 31 ps in
# revision B's register, so it passes through delay cells.
set data_net $write_data_1
for {set index 0} {$index < $::env(METAL_DATA_DELAYS)} {incr index} {
  set delay [take_spare delay [centre $term]]
  join_net $delay A $data_net
  set data_net [new_net revc_write_data_1_delay$index]
  join_net $delay Y $data_net
}
join_net $term A1 $data_net

# Macro write enables: an install's write is gated and the tag walk is not.
# The tag's enable is an AO21 whose single-literal term B is the walk.
set tag_macro [instance u_backend.u_correction.u_tag.u_macro]
set tag_enable [[$tag_macro findITerm we_in] getNet]
set tag_term [behind_buffers $tag_enable]
if {![string match AO21* [[[$tag_term getInst] getMaster] getName]]} {
  error "metal edit: the tag write enable is not an AO21"
}
set walk [low_source [pin_net [$tag_term getInst] B]]

# The gate goes in front of the first pin, from the macro back through its
# buffers, whose net stays on the lower layers.
proc gate_enable {macro kind pins} {
  set cut [[instance $macro] findITerm we_in]
  set old [$cut getNet]
  while {![low $old]} {
    set driver [$old getFirstOutput]
    if {![is_buffer [$driver getInst]]} { error "metal edit: no low net in front of $macro/we_in" }
    set cut [[$driver getInst] findITerm A]
    set old [$cut getNet]
  }
  set gate [take_spare $kind [centre [$cut getInst]]]
  foreach {pin net} $pins {
    join_net $gate $pin [expr {$net eq "enable" ? $old : $net}]
  }
  set new [new_net revc_[lindex [split $macro .] 2]_write_enable]
  join_net $gate Y $new
  $cut disconnect
  $cut connect $new
}
gate_enable u_backend.u_correction.u_tag.u_macro ao21 [list A1 enable A2 $no_install_far B $walk]
gate_enable u_backend.u_correction.u_data0.u_macro and2 [list A enable B $no_install_far]
gate_enable u_backend.u_correction.u_data1.u_macro ao22 [list A1 enable A2 $no_install_far]

# Read-back on bit 1 at CTRL's address, beside CTRL.enable's read term (an
# AO32 whose A1 is the enable and A2, A3 the address decode)
set enable_true [pin_net [[load_on [pin_net $enable_flop QN] INV* A] getInst] Y]
set read_term [[load_on $enable_true AO32* A1] getInst]
set read_flop [register_named s_axi_rdata\[1\]]
set read_data [pin_net $read_flop D]

set invert [take_spare inv [centre $read_flop]]
set select [take_spare and2 [centre $read_flop]]
set merge [take_spare ao21 [centre $read_flop]]
set no_install [new_net revc_no_install]
join_net $invert A $no_install_n
join_net $invert Y $no_install
set ctrl_selected [new_net revc_ctrl_selected]
join_net $select A [low_source [pin_net $read_term A2]]
join_net $select B [low_source [pin_net $read_term A3]]
join_net $select Y $ctrl_selected
set read_next [new_net revc_read_data_1]
join_net $merge A1 $ctrl_selected
join_net $merge A2 $no_install
join_net $merge B $read_data
join_net $merge Y $read_next
[$read_flop findITerm D] disconnect
[$read_flop findITerm D] connect $read_next

# nothing placed, sized or swapped
set altered {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne \
        [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend altered $name
  }
}
if {[llength $altered] || [llength [$block getInsts]] != [dict size $placed]} {
  error "metal edit: instances changed: [lrange $altered 0 9]"
}

# nets whose connections changed; a net left with one pin only loses its wire
set after [net_signatures]
set routed {}
set emptied {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend emptied $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  } else {
    lappend routed $name
  }
}
dict for {name pins} $before {
  if {![dict exists $after $name]} { error "metal edit: net $name was removed" }
}

set handle [open $::env(METAL_NETS) w]
foreach name $routed { puts $handle $name }
close $handle
set handle [open $reports/metal_edit.txt w]
puts $handle "spares [llength $::spares_used]"
foreach name $::spares_used {
  puts $handle "spare $name [[[instance $name] getMaster] getName]"
}
puts $handle "nets_changed [expr {[llength $routed] + [llength $emptied]}]"
puts $handle "nets_routed [llength $routed]"
set high {}
foreach name $routed {
  set level [wire_top_level [$block findNet $name]]
  if {$level > $top_level} { lappend high $name }
  puts $handle "routed $name top_level_before $level"
}
puts $handle "nets_above_[string tolower $::env(METAL_TOP_LAYER)] [llength $high] $high"
foreach pin [list "[$flop getName]/D" u_backend.u_correction.u_tag.u_macro/we_in \
               u_backend.u_correction.u_data0.u_macro/we_in u_backend.u_correction.u_data1.u_macro/we_in \
               "[$read_flop getName]/D"] {
  puts $handle "endpoint $pin"
}
foreach name $emptied { puts $handle "emptied $name" }
close $handle
puts "metal edit: [llength $::spares_used] spares, [llength $routed] nets to route, [llength $emptied] left with one pin, [llength $high] reaching above $::env(METAL_TOP_LAYER) before the edit: $high"
write_db $::env(METAL_EDITED_ODB)
