# Fault for the floorplan check: a copy of the database with one macro moved onto another
read_db $::env(SOURCE_DB)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set target [lindex $macros 0]
set moved [lindex $macros 1]
set box [$target getBBox]
$moved setPlacementStatus PLACED
$moved setOrient [$target getOrient]
$moved setLocation [$box xMin] [$box yMin]
$moved setPlacementStatus LOCKED
puts "moved [$moved getName] onto [$target getName]"
write_db $::env(FAULT_DB)
