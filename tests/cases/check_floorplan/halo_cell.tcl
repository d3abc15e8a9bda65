# Breaks macro_halos: a logic cell is put 0.5 um east of the first data macro, where the rows are cut
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_backend.u_correction.u_data0.u_macro]
set macro_box [$macro getBBox]

set cell NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_L"} {
        set cell $inst
        break
    }
}
if {$cell eq "NULL"} { error "no NAND2x1 to move" }

set x [expr {[$macro_box xMax] + $dbu / 2}]
set y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
$cell setLocation $x $y
$cell setPlacementStatus PLACED
puts "moved [$cell getName] to [[$cell getBBox] xMin] [[$cell getBBox] yMin], the macro ends at x [$macro_box xMax]"
write_db $::env(ODB_OUT)
