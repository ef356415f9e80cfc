# deliberate test bug for the floorplan check: one placed cell is moved into
# the notch and one bank is turned to face away from its channel, so the
# check must fail on this database.
set database build/flow/3_2_detail_place.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
        puts "moved [$inst getName] into the notch"
        break
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
        puts "turned [$inst getName] to R0"
        break
    }
}

write_db $database
