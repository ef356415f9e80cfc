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
# The core L holds the cell and macro area at the starting utilization. Its
# bounding box has the outline's aspect ratio, less the notch at the top right.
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
set core_width [expr {$core_height * $::env(OUTLINE_ASPECT)}]

# Sizes snap to whole sites across and to pairs of rows up, so that the rails
# alternate the same way in both arms.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set step_x [expr {double([$site getWidth]) / $dbu}]
set step_y [expr {2.0 * [$site getHeight] / $dbu}]
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set core_width [snap $core_width $step_x]
set core_height [snap $core_height $step_y]
set arm_width [snap [expr {$core_width * (1.0 - $::env(NOTCH_WIDTH))}] $step_x]
set band_height [snap [expr {$core_height * (1.0 - $::env(NOTCH_HEIGHT))}] $step_y]

# The core sits one margin inside the die, so that the rails at its edge stay
# inside the die and out of the notch. The margin is a whole number of rows
# and of M4 tracks.
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_arm [expr {$arm_width + 2 * $margin}]
set die_band [expr {$band_height + 2 * $margin}]
set die [list 0 0 $die_width 0 $die_width $die_band $die_arm $die_band $die_arm $die_height 0 $die_height]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set core_arm [expr {$margin + $arm_width}]
set core_band [expr {$margin + $band_height}]
set core [list $margin $margin $core_right $margin $core_right $core_band $core_arm $core_band $core_arm $core_top $margin $core_top]
puts [format "outline: core %.3f x %.3f um, notch from x %.3f y %.3f, L of %.0f um2" \
    $core_width $core_height $arm_width $band_height \
    [expr {$core_width * $core_height - ($core_width - $arm_width) * ($core_height - $band_height)}]]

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
