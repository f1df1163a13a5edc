# Writes a copy of the placed database with one SRAM mirrored, so that its pins face east
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus $status
        puts "mirrored [$inst getName]"
        break
    }
}
write_db $::env(FLIPPED_DB)
