# Power grid: M1/M2 rails, M5 and M6 straps, M7 straps between the L2 bus
# bands as the block's supply pins, and an M5 grid over every macro

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One VDD and one VSS strap in every gap between two bus bands. Offsets
# count from the core's west edge, the bands from the die's.
set m7_width 0.544
set m7_pair_spacing 4.0
set m7_inset 1.5
set m7_offset [expr {$band_width + $m7_inset - ($core_llx - $die_llx)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_pair_spacing \
  -pitch $band_period -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids, one per master and orientation. The macros' supply pins are
# M4 stripes under their M1-M4 obstruction, so M5 straps cross each macro
# and take vias down to every stripe and up to M6.
set macro_grids {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set key "[$master getName] [$inst getOrient]"
  if {[lsearch -exact $macro_grids $key] < 0} { lappend macro_grids $key }
}
set macro_strap_pitch 2.4
set macro_strap_offset 1.2
foreach key $macro_grids {
  lassign $key master orient
  set grid "macro_${master}_$orient"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -orient $orient \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
