# Breaks check_macros_frozen.tcl: one TLB macro is shifted by one site and another is mirrored
# Input: build/revb/6_final.odb
# Run: ODB_IN=build/revb/6_final.odb ODB_OUT=build/revb/cases/eco_macro_moved.odb openroad -exit -no_init tests/cases/eco_macro_moved.tcl

read_db $::env(ODB_IN)
set block [ord::get_db_block]

set moved [$block findInst u_pipe2.u_tlb1.u_macro]
if {$moved eq "NULL"} { error "no macro u_pipe2.u_tlb1.u_macro" }
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y

set mirrored [$block findInst u_pipe0.u_tlb0.u_macro]
if {$mirrored eq "NULL"} { error "no macro u_pipe0.u_tlb0.u_macro" }
$mirrored setPlacementStatus PLACED
$mirrored setOrient MY

write_db $::env(ODB_OUT)
