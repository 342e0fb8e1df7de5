# Fault for the floorplan check: a copy of the database with one macro turned to R180
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus LOCKED
        puts "turned [$inst getName] to R180"
        break
    }
}
write_db $::env(FAULT_DB)
