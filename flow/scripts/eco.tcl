# Revision B: second good-color mask on the base's routed database

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/strips.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/eco_edit.tcl
source $::env(FLOW_SCRIPTS)/pin_pockets.tcl

read_db $::env(FLOW_ECO_BASE_ODB)
set ::clock_tree_built 1
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(FLOW_GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(FLOW_GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_extraction {spef} {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

proc kill_slacks {} {
  set slacks {}
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    lappend slacks [slack_of -scenes ss -to [get_ports "byp_kill\[$pipe\]"]]
  }
  return $slacks
}

# The edits are made before any parasitics are estimated, because the
# estimator refuses to work on a netlist that odb changed behind it
# (EST-0104). The base's own figures come from the eco-report step.
global_route -start_incremental
set signatures [net_signatures]
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
index_instances
set spare_pins [spare_connections]

# GOOD_MASK_B write decode (word 0x005, byte lane 0, first clk edge of the pulse)
set write_valid [pin_net [register_named u_regs.write_sample] D]
set write_apply [gate eco_regs_apply AND2x2 [list A $write_valid B [inverted u_regs.write_sample]]]
set address_low [gate eco_regs_address_low NOR3x1 [list \
  A [inverted u_axi_slave.write_address\[0\]] \
  B [inverted u_axi_slave.write_address\[2\]] \
  C [inverted u_axi_slave.write_bytes\[0\]]]]
set address_mid [gate eco_regs_address_mid AND4x1 [list \
  A [inverted u_axi_slave.write_address\[1\]] B [inverted u_axi_slave.write_address\[3\]] \
  C [inverted u_axi_slave.write_address\[4\]] D [inverted u_axi_slave.write_address\[5\]]]]
set address_high [gate eco_regs_address_high AND4x1 [list \
  A [inverted u_axi_slave.write_address\[6\]] B [inverted u_axi_slave.write_address\[7\]] \
  C [inverted u_axi_slave.write_address\[8\]] D [inverted u_axi_slave.write_address\[9\]]]]
set write [gate eco_regs_write AND4x1 [list A $write_apply B $address_low C $address_mid D $address_high]]
set write_n [gate eco_regs_write_n INVx1 [list A $write]]

# core reset, the inverted output of the synchronizer's second stage
set reset [quiet_branch [inverted u_core_reset_sync.sync_stage2]]
set reset_n [gate eco_regs_reset_n INVx1 [list A $reset]]

# GOOD_MASK_B register
# It has no clock gate of its own, so each bit holds through a mux on D and
# joins the ungated clk leaf of the same GOOD_MASK bit.
set mask_b_copy_data {}
set mask_b_read {}
set clock_leaves {}
for {set bit 0} {$bit < 4} {incr bit} {
  set sibling [register_named good_mask\[$bit\]]
  set clock [pin_net $sibling CLK]
  if {[ungated_port $clock] ne "clk"} { error "eco: leaf [$clock getName] of good_mask\[$bit\] is not an ungated clk leaf" }
  lappend clock_leaves $clock
  set flop [register_flop "u_regs.good_mask_b\\\[$bit\\\]\$_SDFFE_PN0P_" $sibling]
  set stored [pin_net $flop QN]
  set held [gate eco_regs_hold$bit AOI22x1 [list \
    A1 $write B1 $write_n A2 [inverted u_axi_slave.write_data\[$bit\]] B2 $stored]]
  [$flop findITerm D] connect [gate eco_regs_next$bit AND2x2 [list A $held B $reset_n]]
  set value [gate eco_regs_read$bit INVx1 [list A $stored]]
  lappend mask_b_read $value
  lappend mask_b_copy_data [gate eco_regs_copy$bit AND2x2 [list A $value B $reset_n]]
  lappend stitched [stitch $flop $sibling]
}

# GOOD_MASK_B read path
# The base reads 0 at word 0x005, so each of the four read data flops that
# AXI samples at the AR handshake ORs in its bit when that word is read.
proc address {bit} { return [port_net "s_axi_araddr\[$bit\]"] }
set read_zero_a [gate eco_read_zero_a NOR3x1 [list A [address 3] B [address 5] C [address 6]]]
set read_zero_b [gate eco_read_zero_b NOR3x1 [list A [address 7] B [address 8] C [address 9]]]
set read_zero_c [gate eco_read_zero_c NOR3x1 [list A [address 10] B [address 11] C [inverted s_axi_arready]]]
set read_ones [gate eco_read_ones AND3x1 [list A [address 2] B [address 4] C [port_net s_axi_arvalid]]]
set read_select [gate eco_read_select AND4x1 [list A $read_zero_a B $read_zero_b C $read_zero_c D $read_ones]]
for {set bit 0} {$bit < 4} {incr bit} {
  set capture [register_named s_axi_rdata\[$bit\]]
  set data [pin_net $capture D]
  [$capture findITerm D] disconnect
  [$capture findITerm D] connect [gate eco_read_data$bit AO21x1 [list \
    A1 $read_select A2 [lindex $mask_b_read $bit] B $data]]
}

# Pipe copies and tester
# The color test takes mask_copy | {4{good_b}} as its mask, where good_b
# says that the color is nonzero and inside GOOD_MASK_B. Each mask_copy
# output therefore passes an OA21 before its tester loads, so every user of
# color_good changes at once. The polarity stays that of QN.
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set color {}
  set mask_b {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set mask [register_named u_pipe$pipe.mask_copy\[$bit\]]
    set name [string map {mask_copy mask_b_copy} [$mask getName]]
    set flop [register_flop $name $mask [lindex $mask_b_copy_data $bit]]
    lappend clock_leaves [pin_net $mask CLK]
    lappend stitched [stitch $flop $mask]
    lappend mask_b [gate eco_pipe${pipe}_mask_b$bit INVx1 [list A [pin_net $flop QN]]]
    lappend color [inverted u_pipe$pipe.load_value\[[expr {60 + $bit}]\]]
  }
  set inside_low [gate eco_pipe${pipe}_inside_low OA22x2 [list \
    A1 [lindex $color 0] A2 [lindex $mask_b 0] B1 [lindex $color 1] B2 [lindex $mask_b 1]]]
  set inside_high [gate eco_pipe${pipe}_inside_high OA22x2 [list \
    A1 [lindex $color 2] A2 [lindex $mask_b 2] B1 [lindex $color 3] B2 [lindex $mask_b 3]]]
  set outside [gate eco_pipe${pipe}_outside NAND2x1 [list A $inside_low B $inside_high]]
  set zero [gate eco_pipe${pipe}_zero AND4x1 [list \
    A [lindex $color 0] B [lindex $color 1] C [lindex $color 2] D [lindex $color 3]]]
  for {set bit 0} {$bit < 4} {incr bit} {
    set stored [inverted u_pipe$pipe.mask_copy\[$bit\]]
    set effective [odb::dbNet_create $block eco_pipe${pipe}_mask$bit]
    move_functional_loads $stored $effective
    gate eco_pipe${pipe}_mask_or$bit OA21x2 [list A1 $outside A2 $zero B $stored] $effective
  }
}
global_connect

set handle [open $reports/5_eco.stitched.txt w]
puts $handle "# new flop, chain neighbour before it, flop after it"
foreach entry $stitched { puts $handle [join $entry " "] }
close $handle

# First places next to the cells that each new cell connects to, in order.
# The copies' flops start on their pipe's mask_copy flop.
foreach inst $::eco_cells { place_near $inst }

# Only new cells move, the rest being locked for the step, and the strips
# get hard blockages, since no new cell may stand in front of a TLB pin face.
proc legalize_new_cells {base} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base $name]} { continue }
    if {[lindex [dict get $base $name] 2] ne [[$inst getMaster] getName]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set blockages {}
  foreach entry [tlb_strips] {
    lassign [lindex $entry 1] x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new_cells $base

# Slew and load of the new nets, on placement estimates. The copies' data
# nets run from the register file to all four slices and get buffered here.
# repair_design would take up the whole block, so each new net is repaired
# on its own.
set cells_edit [llength $::eco_cells]
read_constraints
estimate_parasitics -placement
set new_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  if {![dict exists $signatures [$net getName]]} { lappend new_nets $net }
}
foreach net $new_nets { rsz::repair_net_cmd [sta::find_net [$net getName]] 0 10 10 }
set repaired [llength $new_nets]
puts "eco: $repaired new nets repaired, [expr {[llength [$block getInsts]] - [dict size $base] - $cells_edit}] buffers added"
global_connect

# Kill paths
# The new mask logic joins each pipe's kill path, whose tail the base sized
# for its own paths: on the recovered base pipe 3 kept +172.7 ps in revision A
# and +98.4 ps with the new logic, where the release asks for 100 ps. The kill
# paths are repaired against their output delay raised by the guard, with
# buffers kept, so that the new cells and the path's tail are sized; every
# other endpoint meets its own budget, and the repair leaves it alone. The
# repair reads placement estimates, as the rest of the stage does, and these
# read pipe 3 of the recovered base 18 ps faster than it routed (116.1
# against 98.4 ps), so the guard covers that. The base's extraction cannot
# stand in here: read over the edited nets, it put pipe 3 at 188 ps.
proc kill_output_delay_ps {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set_output_delay \{\*\}\$clk_outside -max ([0-9.]+) \[get_ports byp_kill\*\]} $text -> delay]} {
    error "eco: no byp_kill output delay in $sdc"
  }
  return $delay
}
set kill_guard $::env(FLOW_ECO_KILL_GUARD_PS)
set kill_delay [kill_output_delay_ps $::env(FLOW_SDC)]
set kill_estimate [kill_slacks]
set_output_delay {*}[at_mean_arrival clk] -max [expr {$kill_delay + $kill_guard}] [get_ports byp_kill*]
repair_timing -setup -repair_tns 100 -max_utilization 80 -skip_buffer_removal -skip_gate_cloning
set port [lindex [get_ports byp_kill*] 0]
set raised_slack [slack_of -scenes ss -to $port]
read_constraints
estimate_parasitics -placement
set restored_slack [slack_of -scenes ss -to $port]
if {abs($restored_slack - $raised_slack - $kill_guard) > 0.5} {
  error "eco: [get_full_name $port] reads $restored_slack ps after the constraints were read again, $raised_slack ps against the raised budget"
}
puts "eco: kill slacks on placement estimates [join $kill_estimate {, }] ps, after the repair against $kill_guard ps more [join [kill_slacks] {, }] ps"
global_connect

# Hold at the new endpoints, in both modes, on placement estimates. The
# GOOD_MASK_B flops take write data from axi_clk on a clk leaf that arrives
# late, and the read data flops take the address straight from the pins,
# so both missed hold by up to 31 ps at FF once routed. The estimate read
# 15 ps more slack there than the extraction, so the margin covers that step
# and the postroute stage's 6 ps. Shift constraints are read over func's, as
# in the postroute stage.
set hold_lines {}
foreach sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
  read_sdc $sdc
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set misses [new_hold_misses $base $signatures $::env(FLOW_ECO_HOLD_MARGIN_PS)]
    if {[dict size $misses] == 0} { break }
    set lines [delay_endpoints $misses $::env(FLOW_ECO_HOLD_MARGIN_PS)]
    foreach line $lines { puts "eco: [file tail $sdc] round $round, $line" }
    lappend hold_lines {*}$lines
    if {![string match "*put in front*" $lines]} { break }
  }
}
read_constraints
global_connect
set handle [open $reports/5_eco.hold.txt w]
puts $handle "# hold at new endpoints on placement estimates, margin $::env(FLOW_ECO_HOLD_MARGIN_PS) ps"
foreach line $hold_lines { puts $handle $line }
close $handle
legalize_new_cells $base

# instances moved, cells added and resized, against the base
set moved {}
set resized {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} { lappend added $inst; continue }
  lassign [dict get $base $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
}
set removed 0
dict for {name entry} $base {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set handle [open $reports/5_eco.cells.txt w]
puts $handle "# added cells: name master x y (um)"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $handle [format "added %s %s %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] [um $x] [um $y]]
}
foreach name $moved { puts $handle "moved [plain $name]" }
foreach name $resized { puts $handle "resized [plain $name]" }
close $handle
puts "eco: [llength $added] cells added ($cells_edit by the edit), [llength $moved] moved, [llength $resized] resized, $removed removed"

# stale wires
set changed 0
set rerouted {}
dict for {name pins} [net_signatures] {
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} { continue }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
  incr changed
}
dict for {name pins} $signatures {
  if {[$block findNet $name] eq "NULL"} { incr changed }
}
puts "eco: $changed nets rerouted"

if {[catch {
  global_route -end_incremental -congestion_report_file $reports/5_eco.congestion.rpt
} message]} {
  save_stage 5_eco.failed
  error "eco global route: $message"
}

# Pins next to an edit can lose their access point (DRT-1231) on nets that
# were not touched, and the router can leave shorts against old wires that it
# keeps. Those nets lose their wires and the router runs again.
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
  }
  close $handle
  return [lsort -unique $nets]
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set pockets [block_pin_pockets]
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $reports/5_eco.drc.rpt -output_maze $results/5_eco.maze.log \
      -droute_end_iter $::env(FLOW_POSTROUTE_DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$route_failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$pins eq {} || $attempt >= 4} {
      save_stage 5_eco.failed
      error "eco detailed route, attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      unroute $net
      puts "eco: attempt $attempt, $pin had no access point, wire of [$net getName] removed"
    }
    continue
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations == 0 || $attempt >= 4} { break }
  set names [violating_nets $reports/5_eco.drc.rpt]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { unroute $net }
  }
  puts "eco: attempt $attempt left $violations violations, wires of [llength $names] nets removed"
}
puts "detailed_route: [expr {[clock seconds] - $start}] s"
unblock_pin_pockets $pockets
set intruders [pocket_intruders $rerouted 0.072]

proc check_router {violations} {
  if {$violations > 0} { return [list "$violations router violations"] }
  return {}
}

# The specification allows 300 moved instances, the macros none.
proc check_moved {moved limit} {
  set failures {}
  if {[llength $moved] > $limit} { lappend failures "[llength $moved] instances moved, limit $limit" }
  foreach name $moved {
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} { lappend failures "macro [plain $name] moved" }
  }
  return $failures
}

set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/5_eco.checks.txt {
  router {check_router $violations}
  pockets {lmap pair $intruders { format "%s in the pocket of pin %s" {*}$pair }}
  legal {check_legal $reports/5_eco.check_placement.txt}
  moved {check_moved $moved $::env(FLOW_ECO_MOVE_LIMIT)}
  strips {check_strips}
  macros {check_macros $orients}
  supplies {check_supplies 0}
  constraints {check_constraints}
  spares {check_spares_untouched $base $spare_pins}
}]
save_stage [expr {$failed ? "5_eco.failed" : "5_eco"}]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
read_extraction $results/5_eco.spef
read_constraints
read_extraction $results/5_eco.spef
report_stage 5_eco
report_worst_paths $reports/5_eco.worst_paths.txt
set kill_after [kill_slacks]
set after [corner_lines 5_eco func]

# clock leaves that took new flops, at SS
set leaf_lines {}
foreach leaf [lsort -unique $clock_leaves] {
  lappend leaf_lines [format "5_eco leaf %s sinks %d slew_ps %.1f" [$leaf getName] [llength [leaf_flops $leaf]] \
    [worst_sink_slew $leaf]]
}
set kill_lines {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
  lappend kill_lines "5_eco byp_kill\[$pipe\] slack_ps [lindex $kill_after $pipe]"
}
write_summary $reports/5_eco.corners.txt [concat $after $kill_lines $leaf_lines [list \
  "5_eco cells_added [llength $added]" "5_eco cells_moved [llength $moved]" "5_eco cells_resized [llength $resized]" \
  "5_eco nets_rerouted $changed" "5_eco drc $violations"]]

if {$failed} { error "eco: $failed check group(s) failed, see $reports/5_eco.checks.txt" }
