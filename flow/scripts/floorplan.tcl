# Floorplan: scan flops, outline, macros, bus bands, rows and taps, pins,
# power grid and placement blockages

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db $results/1_synth.odb
read_constraints

# scan flops and clock gate test enables
lassign [swap_scan_flops scan_en] swapped_flops scan_gates non_scan
puts "scan: $swapped_flops flops swapped to SDFH, $scan_gates clock gates on scan_en"
foreach {inst master} $non_scan { puts "scan: $inst ($master) has no scan twin and stays off the chains" }

# Outline from the measured cell area at the starting utilization, unless frozen
set summary [cell_summary]
set cell_area [dict get $summary area]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [macro_size_um $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
  }
}
set die_margin_x 0.864
set die_margin_y 1.08
if {$::env(FLOW_CORE_AREA) ne ""} {
  set core_box $::env(FLOW_CORE_AREA)
  set die_box $::env(FLOW_DIE_AREA)
} else {
  set utilization [expr {$::env(FLOW_CORE_UTILIZATION) / 100.0}]
  set aspect $::env(FLOW_CORE_ASPECT)
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {ceil(sqrt($core_target / $aspect) / 0.432) * 0.432}]
  set height [expr {ceil($width * $aspect / 2.16) * 2.16}]
  set core_box [list $die_margin_x $die_margin_y [expr {$die_margin_x + $width}] [expr {$die_margin_y + $height}]]
  set die_box [list 0 0 [expr {$width + 2 * $die_margin_x}] [expr {$height + 2 * $die_margin_y}]]
}
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

lassign [box_um [[ord::get_db_block] getDieArea]] die_llx die_lly die_urx die_ury
lassign [box_um [[ord::get_db_block] getCoreArea]] core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $::env(FLOW_SCRIPTS)/macros.tcl

# L2 bus bands: 64 M7 tracks every 192 from the die's west edge, blocked for
# the block's routing
set m7_offset 0.016
set m7_pitch 0.064
set band_period [expr {192 * $m7_pitch}]
set band_width [expr {64 * $m7_pitch}]
set bands {}
set m7 [[ord::get_db_tech] findLayer M7]
for {set start $die_llx} {$start < $die_urx} {set start [expr {$start + $band_period}]} {
  set x0 [expr {max($die_llx, $start + $m7_offset - $m7_pitch / 2.0)}]
  set x1 [expr {min($die_urx, $start + $m7_offset + 63 * $m7_pitch + $m7_pitch / 2.0)}]
  lappend bands [list $x0 $die_lly $x1 $die_ury]
  odb::dbObstruction_create [ord::get_db_block] $m7 \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $die_lly] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $die_ury]
}
puts "bands: [llength $bands] on M7, [format %.3f $band_width] um every [format %.3f $band_period] um"

# rows around the macros, taps
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_[lindex $flavours 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/pdn.tcl

# Pipe slice keep-outs. The strip in front of each TLB pin face, from the
# core edge to the macro, is a hard blockage, so that no unrelated logic is
# placed there and the room stays free for the hold buffers of the macro
# inputs. The rest of each slice, up to x 28, is held to 50% by partial
# blockages for the tester logic and the later ECO cells.
set slice_density 0.50
set slice_east [budget_x slice_end]

# The row end caps in a strip must stay outside its blockage, or they count
# as cells off their rows: the blockage runs between the caps.
proc strip_between_caps {x0 y0 x1 y1} {
  set left $x0
  set right $x1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} { continue }
    lassign [box_um [$inst getBBox]] tx0 ty0 tx1 ty1
    if {$tx1 <= $x0 || $tx0 >= $x1 || $ty1 <= $y0 || $ty0 >= $y1} { continue }
    if {$tx0 < ($x0 + $x1) / 2.0} {
      set left [expr {max($left, $tx1)}]
    } else {
      set right [expr {min($right, $tx0)}]
    }
  }
  return [list $left $y0 $right $y1]
}

for {set pipe 0} {$pipe < 4} {incr pipe} {
  set pair_low $core_ury
  set pair_high $core_lly
  set pair_east $core_llx
  foreach entry $tlb_insts {
    lassign $entry tlb_pipe way inst
    if {$tlb_pipe != $pipe} { continue }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    create_blockage -region [strip_between_caps $core_llx $y0 $x0 $y1]
    set pair_low [expr {min($pair_low, $y0 - $macro_halo)}]
    set pair_high [expr {max($pair_high, $y1 + $macro_halo)}]
    set pair_east [expr {max($pair_east, $x1 + $macro_halo)}]
  }
  set slice_top [expr {$core_ury - $pipe * $slice_height}]
  set slice_bottom [expr {$core_ury - ($pipe + 1) * $slice_height}]
  create_blockage -region [list $core_llx $pair_high $slice_east $slice_top] -max_density [expr {100 * $slice_density}]
  create_blockage -region [list $core_llx $slice_bottom $slice_east $pair_low] -max_density [expr {100 * $slice_density}]
  create_blockage -region [list $pair_east $pair_low $slice_east $pair_high] -max_density [expr {100 * $slice_density}]
}

# gates
set orients [list {u_tlb\d} R0 {u_tag\M} MY {u_data\d} R0]
set failed [record_checks $reports/2_floorplan.checks.txt {
  macros {check_macros $orients}
  supplies {check_supplies 1}
  bands {check_bands $bands}
  taps {check_taps 30.0}
  constraints {check_constraints {*/SI}}
}]

set summary [cell_summary]
write_summary $reports/2_floorplan.summary.txt [list \
  [format "floorplan die_um %.3f %.3f %.3f %.3f" $die_llx $die_lly $die_urx $die_ury] \
  [format "floorplan core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury] \
  [format "floorplan core_area_um2 %.1f" [expr {$core_width * $core_height}]] \
  [format "floorplan cell_area_um2 %.1f" [dict get $summary area]] \
  [format "floorplan utilization_pct %.1f" [expr {100.0 * ([dict get $summary area] + $macro_area) / ($core_width * $core_height)}]] \
  "floorplan cells [dict get $summary cells]" \
  "floorplan scan_flops [dict get $summary scan_flops]" \
  "floorplan non_scan_flops [dict get $summary flops]" \
  "floorplan taps [dict get $summary taps]"]

if {$failed} {
  save_stage 2_floorplan.failed
  error "floorplan: $failed check group(s) failed, see $reports/2_floorplan.checks.txt"
}
save_stage 2_floorplan
