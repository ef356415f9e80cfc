set input 2_6_scan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Density limits are soft blockages. Global placement keeps their density,
# and the legalizer, which would take any other blockage as hard, ignores them.
proc limit_density {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
    $blockage setSoft
}

# pin channels
# The channel right of each mirrored bank holds the registers and hold
# buffers that serve the pins of the banks on both sides, so it stays half
# empty for routing.
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    limit_density [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $channel - $halo}] [expr {[$box yMax] + $halo}] 50
}

# drop stage
# The outlier unit's drop stage stands in the middle band, beside the
# accumulator banks. Its density stays low so that the out-of-range row check
# of the coming change and its spare cells fit there.
set acc_left [[$block getDieArea] xMax]
set acc_bottom [[$block getDieArea] yMax]
set acc_top 0
foreach inst $macros {
    if {![string match *u_acc_banks* [$inst getName]]} continue
    set box [$inst getBBox]
    set acc_left [expr {min($acc_left, [$box xMin])}]
    set acc_bottom [expr {min($acc_bottom, [$box yMin])}]
    set acc_top [expr {max($acc_top, [$box yMax])}]
}
set drop_right [expr {$acc_left - $halo}]
set drop_left [expr {$drop_right - round($::env(DROP_STAGE_WIDTH_UM) * $dbu)}]
limit_density $drop_left $acc_bottom $drop_right $acc_top $::env(DROP_STAGE_DENSITY)

global_placement -density $::env(PLACE_DENSITY)

# drain fence
set drain [drain_members $block]
pull_into_fence $block $drain
foreach inst $drain {
    $inst setPlacementStatus FIRM
}
global_placement -density $::env(PLACE_DENSITY)
# The rest of the logic that this placement left inside the box joins the
# fence, spread under the same density limit around the held cells.
set joined [free_cells_in_fence $block]
if {[llength $joined]} {
    cap_fence_density $block $joined $drain
}
foreach inst $drain {
    $inst setPlacementStatus PLACED
}
create_drain_fence $block [concat $drain $joined]

# spare cells
# Groups of spare gates stand in the drop stage's strip, spread evenly up
# it, for the ECO that the architecture plans there. Each group has a tie
# cell of its own for the spares' inputs; outputs stay open. They are kept
# from repair by dont_touch and legalized with the rest. Each group also has
# a spare scan flop on core_clk with D tied low, which joins a chain like any
# other flop. It stays free of dont_touch, which would stop the tree builder.
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$::env(SPARE_VT)]
set groups $::env(SPARE_GROUPS)
set strip_x [expr {($drop_left + $drop_right) / 2}]
set spares 0
for {set group 0} {$group < $groups} {incr group} {
    set y [expr {$acc_bottom + ($group + 0.5) * ($acc_top - $acc_bottom) / $groups}]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
    set tie_net [odb::dbNet_create $block spare_tie_net_$group]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $strip_x [expr {round($y)}]
    $tie setPlacementStatus PLACED
    set index 0
    foreach cell $::env(SPARE_CELLS) {
        set master [$db findMaster ${cell}_ASAP7_75t_$::env(SPARE_VT)]
        if {$master eq "NULL"} {
            error "no spare cell $cell"
        }
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setLocation $strip_x [expr {round($y)}]
        $inst setPlacementStatus PLACED
        incr index
        incr spares
    }
    set flop [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] spare_flop_$group]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect [$block findNet core_clk]
    [$flop findITerm SE] connect [$block findNet scan_en]
    $flop setLocation $strip_x [expr {round($y)}]
    $flop setPlacementStatus PLACED
    incr spares
}

# global_connect skips cells marked dont_touch, so the spares get their
# supplies before the mark.
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_tie_* $name] || [regexp {^spare_[0-9]+_[0-9]+$} $name]} {
        set_dont_touch [get_cells $name]
    }
}
puts "spares: $spares spare cells in $groups groups"

# scan chains
# Flops are stitched by location here and again in clock-tree order once the
# tree is built.
source [file join [file dirname [info script]] scan_chains.tcl]
set items {}
foreach inst [scan_flops] {
    lappend items [list {*}[$inst getLocation] $inst]
}
stitch_chains [serpentine_order $items [expr {2 * $::env(SCAN_CHAINS)}]] $::env(SCAN_CHAINS)

# Once the chains are stitched, an unclocked register or an unconstrained
# port or endpoint stops the flow.
if {![check_setup -verbose]} {
    error "the constraints leave paths unchecked"
}

write_db $::env(FLOW_DIR)/3_1_global_place.odb
