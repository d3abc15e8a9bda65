# Each gate of checks.tcl must fail on a database broken on purpose

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/strips.tcl

read_db $results/2_floorplan.odb
read_constraints
set block [ord::get_db_block]
set missed {}
set caught 0

proc expect_failure {name command {pattern *}} {
  global missed caught
  set failures [uplevel 1 [list run_check $command]]
  set matching [lsearch -all -inline $failures $pattern]
  if {$matching eq {}} {
    lappend missed $name
    puts "selftest: $name was not caught"
  } else {
    incr caught
    puts "selftest: $name caught: [lindex $matching 0]"
  }
}

proc expect_clean {name command} {
  global missed caught
  set failures [uplevel 1 [list run_check $command]]
  if {$failures ne {}} {
    lappend missed "$name (clean database)"
    puts "selftest: $name fails on the clean database: [lindex $failures 0]"
  } else {
    incr caught
  }
}

set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set m7_pitch 0.064
set bands {}
set die [box_um [$block getDieArea]]
for {set start 0.0} {$start < [lindex $die 2]} {set start [expr {$start + 192 * $m7_pitch}]} {
  lappend bands [list [expr {max(0.0, $start - 0.016)}] [lindex $die 1] [expr {$start + 4.080}] [lindex $die 3]]
}

expect_clean macros {check_macros $orients}
expect_clean supplies {check_supplies 1}
expect_clean bands {check_bands $bands}
expect_clean taps {check_taps 30.0}
expect_clean constraints {check_constraints {*/SI}}

# a TLB moved onto its neighbour, then off the grid, then out of the core
set tlb {}
set tag {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tlb_macro && $tlb eq {}} { set tlb $inst }
  if {[regexp {u_tag\M} [$inst getName]]} { set tag $inst }
}
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
lassign [$tlb getLocation] x y
move_macro $tlb $x [expr {$y - 4320}]
expect_failure "overlapping macro" {check_macros $orients} "*overlaps*"
move_macro $tlb [expr {$x + 1}] $y
expect_failure "off-grid macro" {check_macros $orients} "*site grid*"
move_macro $tlb -20000 $y
expect_failure "macro outside the core" {check_macros $orients}
move_macro $tlb $x $y
$tlb setPlacementStatus PLACED
expect_failure "macro not fixed" {check_macros $orients}
$tlb setPlacementStatus LOCKED
$tag setPlacementStatus PLACED
$tag setOrient R0
$tag setPlacementStatus LOCKED
expect_failure "tag macro not mirrored" {check_macros $orients} "*planned MY*"
$tag setPlacementStatus PLACED
$tag setOrient MY
$tag setPlacementStatus LOCKED
expect_clean "macros restored" {check_macros $orients}

# a macro supply pin off its net
set supply [$tlb findITerm VDD]
set vdd [$supply getNet]
$supply disconnect
expect_failure "unconnected macro supply" {check_supplies 1}
$supply connect $vdd

# a supply strap inside a bus band
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbSBox_create $swire $m7 [ord::microns_to_dbu 1.0] [ord::microns_to_dbu 10.0] \
  [ord::microns_to_dbu 1.5] [ord::microns_to_dbu 20.0] STRIPE
expect_failure "M7 strap in a band" {check_bands $bands}
odb::dbSWire_destroy $swire

# a row without its taps
set row [lindex [$block getRows] 100]
lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {abs($y0 - $row_y0) < 0.001} { odb::dbInst_destroy $inst }
  }
}
expect_failure "row without taps" {check_taps 30.0}

# an unclocked flop
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { break }
}
set clock_pin [$inst findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
expect_failure "unclocked flop" {check_constraints {*/SI}}
$clock_pin connect $clock_net

# a fill input cut from its clock, so the clock gate it enables is untimed;
# only the reset inputs may rest on set_max_delay alone
set_false_path -from [get_ports fill_rsp_valid]
expect_failure "unconstrained fill input" {check_constraints {*/SI}} {*unconstrained endpoints*}

# a flop of other logic in front of a TLB pin face
expect_clean strips {check_strips}
set strip [lindex [lindex [tlb_strips] 0] 1]
set stray [$block findInst {wb_valid$_SDFFE_PN0P_}]
if {$stray eq "NULL"} { error "selftest: no wb_valid flop to move" }
$stray setLocation [ord::microns_to_dbu [lindex $strip 0]] [ord::microns_to_dbu [lindex $strip 1]]
$stray setPlacementStatus PLACED
expect_failure "flop in a TLB strip" {check_strips} "*wb_valid*"
$stray setPlacementStatus NONE

# an SDC object that matches nothing, for check_log.py on this log
set_input_delay 0 -clock clk [get_ports no_such_port]

puts "selftest: $caught passed, [llength $missed] failed"
if {$missed ne {}} { error "selftest: not caught: $missed" }
