# example ECO on the kit's own small design
# The ECO's routing stage (eco-route) is tried on the flow's example design
# gcd, routed by the flow scripts of this machine: the forty signal nets
# nearest the die's centre lose their wires and stand for a patch, and the
# stage routes them with every other net held, splices and checks the result
# (make eco-example, eco/eco.mk). This script writes the stage's inputs: the
# edited DEF, the touched nets and a summary with one cell of the patch.
read_db $::env(EXAMPLE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend candidates [list [expr {abs($x - $cx) + abs($y - $cy)}] [$net getName] $net]
}
set count $::env(EXAMPLE_NETS)
if {[llength $candidates] < $count} {
    error "the example design has [llength $candidates] routed signal nets, fewer than $count"
}
file mkdir $::env(FLOW_DIR)/reports
set list [open $::env(FLOW_DIR)/reports/eco_touched.txt w]
foreach candidate [lrange [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 [expr {$count - 1}]] {
    lassign $candidate distance name net
    odb::dbWire_destroy [$net getWire]
    puts $list $name
}
close $list
# The stage releases held wires over the patch's cells: the first touched
# net's driver stands for them.
set first [$block findNet [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 1]]
set driver [[lindex [$first getITerms] 0] getInst]
set summary [open $::env(FLOW_DIR)/reports/eco_summary.txt w]
puts $summary "added [$driver getName] [[$driver getMaster] getName] (stands for the patch)"
close $summary
write_def $::env(FLOW_DIR)/eco_edit.def
puts "eco example: $count nets unrouted, [$driver getName] stands for the patch"
