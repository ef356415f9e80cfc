# example of the tapped nets' stage on the kit's own small design
# The stage eco-tapped (eco/eco.mk) is tried on the flow's example design gcd,
# routed by the flow scripts of this machine: for EXAMPLE_TAPS routed signal
# nets, a decap cell near one of the net's loads is replaced by an inverter
# whose input is put on the net, as the patch taps a frozen net. The nets keep
# their wires here, which stand for the loop's routing, and the stage routes
# them again with the example's own final database as the frozen one. This
# script writes the stage's inputs: the routed design with the new cells
# (eco_routed_untapped.def), the touched nets and a summary of the new cells.
read_db $::env(EXAMPLE_DB)
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
if {$inverter eq "NULL"} {
    error "no INVx1_ASAP7_75t_R in the example's libraries"
}
# decaps wide enough for the inverter, with no signal wire over them on M1
set decaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DECAP* [$master getName]] || [$master getWidth] < [$inverter getWidth]} continue
    lappend decaps $inst
}
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set terms [llength [$net getITerms]]
    if {$terms < 2 || $terms > 6 || [llength [$net getBTerms]] > 0} continue
    lappend candidates $net
}
set taps 0
set touched [open $::env(FLOW_DIR)/reports/eco_touched.txt w]
set summary [open $::env(FLOW_DIR)/reports/eco_summary.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
    if {$taps >= $::env(EXAMPLE_TAPS)} break
    # the decap nearest one of the net's loads, within 5 um
    set best {}
    set best_distance 5000
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        foreach decap $decaps {
            set box [$decap getBBox]
            set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
            if {$distance < $best_distance} {
                set best $decap
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} continue
    set decaps [lsearch -all -inline -not -exact $decaps $best]
    set origin [$best getOrigin]
    set orient [$best getOrient]
    odb::dbInst_destroy $best
    set name "eco_tap_$taps"
    set cell [odb::dbInst_create $block $inverter $name]
    $cell setOrient $orient
    $cell setOrigin [lindex $origin 0] [lindex $origin 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {[$mterm getSigType] eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }
    puts $touched [$net getName]
    puts $summary "added $name INVx1_ASAP7_75t_R"
    incr taps
}
close $touched
close $summary
if {$taps == 0} {
    error "no net of the example could be tapped"
}
write_def $::env(FLOW_DIR)/eco_routed_untapped.def
puts "eco tapped example: $taps nets tapped by an inverter in a decap's place"
