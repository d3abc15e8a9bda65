# Breaks scan_chains: the SI pin of one chained flop is disconnected, which cuts its chain in two
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set flop NULL
foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} { error "no flop with a connected SI pin" }
puts "disconnecting SI of [$flop getName] from [[[$flop findITerm SI] getNet] getName]"
[$flop findITerm SI] disconnect
write_db $::env(ODB_OUT)
