# Macro placement: barrier TLB pairs in the pipe slices, forwarding cache
# tag and data macros in the east half

# x budget for a 102 um core, scaled with the core width
set budget_width 102.0
set budget [dict create \
  slice_end    28.0 \
  tlb_x         8.0 \
  queue_end    49.6 \
  tag_x        51.6 \
  channel_x    68.3 \
  data_x       78.3 \
  data_end     95.0 \
  fill_x       97.0]
set scale [expr {$core_width / $budget_width}]

proc budget_x {key} {
  global budget scale core_llx
  return [expr {$core_llx + [dict get $budget $key] * $scale}]
}

# Macro origins sit on the site grid in x and on the M4 track pitch in y,
# so that every macro pin lands on an M4 track and the halo rows cut cleanly.
set macro_x_grid 0.432
set macro_y_grid 2.16

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc put_macro {inst x y orient} {
  global macro_x_grid macro_y_grid
  set x [snap_near $x $macro_x_grid]
  set y [snap_near $y $macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "macro %-48s %-16s %s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# find macros by master, then by the pipe, way and role in their names
set tlb_insts {}
set ram_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $tlb_macro} {
    if {![regexp {u_pipe(\d+)\S*u_tlb(\d+)} $name -> pipe way]} {
      error "TLB macro $name does not name its pipe and way"
    }
    lappend tlb_insts [list $pipe $way $inst]
  } elseif {$master eq $ram_macro} {
    if {[regexp {u_tag\M} $name]} {
      dict set ram_insts tag $inst
    } elseif {[regexp {u_data(\d+)\M} $name -> index]} {
      dict set ram_insts data$index $inst
    } else {
      error "forwarding cache macro $name is neither tag nor data"
    }
  }
}
if {[llength $tlb_insts] != 8 || [dict size $ram_insts] != 3} {
  error "expected 8 TLB and 3 forwarding cache macros, found [llength $tlb_insts] and [dict size $ram_insts]"
}

# TLB pairs: pipe 0 at the north, way 0 above way 1 with at least a 2 um
# gap after snapping, pins west
set tlb_gap 2.0
set slice_height [expr {$core_height / 4.0}]
foreach entry $tlb_insts {
  lassign $entry pipe way inst
  lassign [macro_size_um $inst] width height
  set slice_middle [expr {$core_ury - ($pipe + 0.5) * $slice_height}]
  set way1_y [snap_down [expr {$slice_middle - $tlb_gap / 2.0 - $height}] $macro_y_grid]
  if {$way == 0} {
    set y [expr {ceil(($way1_y + $height + $tlb_gap) / $macro_y_grid - 1e-6) * $macro_y_grid}]
  } else {
    set y $way1_y
  }
  put_macro $inst [budget_x tlb_x] $y R0
}

# tag macro at mid-height, mirrored so that its pins face the channel
set tag [dict get $ram_insts tag]
lassign [macro_size_um $tag] ram_width ram_height
put_macro $tag [budget_x tag_x] [expr {$core_lly + ($core_height - $ram_height) / 2.0}] MY

# Data macros: data0 flush with the north edge, data1 flush with the south
# edge, pins west. Flush edges leave no short rows above or below them. On a
# core narrower than the budget the column keeps the fill strip's width to
# the east edge, since the macro itself does not shrink.
set fill_strip [expr {($budget_width - [dict get $budget data_end]) * $scale}]
set data_x [expr {min([budget_x data_x], $core_urx - $fill_strip - $ram_width)}]
put_macro [dict get $ram_insts data0] $data_x [snap_down [expr {$core_ury - $ram_height}] $macro_y_grid] R0
set data1_y [expr {ceil(($core_lly - 1e-6) / $macro_y_grid) * $macro_y_grid}]
put_macro [dict get $ram_insts data1] $data_x $data1_y R0
