# Breaks tlb_pin_zones: a flop clocked straight from the clk port is moved into the strip before pipe 0's first TLB
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set flop NULL
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL" && ![string match u_pipe* [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} { error "no flop on the clk port net; this case needs a placed database from before the tree" }

set macro [$block findInst u_pipe0.u_tlb0.u_macro]
set macro_box [$macro getBBox]
set core_x [[$block getCoreArea] xMin]
set target_x [expr {$core_x + 4 * [$block getDbUnitsPerMicron]}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$macro_box yMin] + [$block getDbUnitsPerMicron] || [$row_box yMax] > [$macro_box yMax]} continue
    if {[$row_box xMin] > $target_x} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site) * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus PLACED
    break
}
puts "moved [$flop getName] to [[$flop getBBox] xMin] [[$flop getBBox] yMin] before [$macro getName]"
write_db $::env(ODB_OUT)
