read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The core's height comes from the cell and macro area at the starting
# utilization, as if the notch took its share of the core box. The die is that
# height plus the margins, its box is OUTLINE_ASPECT times as wide, and the
# notch is its set share of the die box at the top right. The core is the die
# L inset by the margin.
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set l_area [expr {($::env(CELL_AREA_UM2) + $macro_area) / $::env(CORE_UTILIZATION)}]
set box_area [expr {$l_area / (1.0 - $::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT))}]
set core_height [expr {sqrt($box_area / $::env(OUTLINE_ASPECT))}]

# Heights snap to pairs of rows and widths to whole sites, so that the rails
# alternate the same way in both arms. The notch snaps to the nearest site
# and row.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set step_x [expr {double([$site getWidth]) / $dbu}]
set row [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set margin $::env(CORE_MARGIN_UM)
set core_height [snap $core_height [expr {2 * $row}]]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [snap [expr {$die_height * $::env(OUTLINE_ASPECT)}] $step_x]
set notch_width [snap [expr {$die_width * $::env(NOTCH_WIDTH)}] $step_x]
set notch_height [snap [expr {$die_height * $::env(NOTCH_HEIGHT)}] $row]
set die_arm [expr {$die_width - $notch_width}]
set die_band [expr {$die_height - $notch_height}]
set die [list 0 0 $die_width 0 $die_width $die_band $die_arm $die_band $die_arm $die_height 0 $die_height]

# The core sits one margin inside the die, so that the rails at its edge stay
# inside the die and out of the notch. The margin is a whole number of rows
# and of M4 tracks.
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_arm [expr {$die_arm - $margin}]
set core_band [expr {$die_band - $margin}]
set core [list $margin $margin $core_right $margin $core_right $core_band $core_arm $core_band $core_arm $core_top $margin $core_top]
set core_l [expr {($core_right - $margin) * ($core_top - $margin) - $notch_width * $notch_height}]
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um, core L of %.0f um2 at %.2f%%" \
    $die_width $die_height $notch_width $notch_height $core_l \
    [expr {100.0 * ($::env(CELL_AREA_UM2) + $macro_area) / $core_l}]]

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# In polygon mode the floorplan also places a blockage and obstructions on
# every layer over the notch, which belongs to the weight-fetch block.

# tie cells
# Every tie load gets a tie cell of its own, placed beside it later.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
