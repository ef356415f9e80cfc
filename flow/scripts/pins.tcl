source [file join [file dirname [info script]] outline.tcl]

read_db $::env(FLOW_DIR)/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign [notch_corner [$block getDieAreaPolygon]] arm_right band_top
set arm_right [expr {double($arm_right) / $dbu}]
set band_top [expr {double($band_top) / $dbu}]

# ports of an interface, in the order they stand along the edge: the data bus
# in bit order with the handshake in its middle
proc interface_ports {prefix data_width controls} {
    set half [expr {$data_width / 2}]
    set ports {}
    for {set bit 0} {$bit < $half} {incr bit} {
        lappend ports "${prefix}_tdata\[$bit\]"
    }
    lappend ports {*}$controls
    for {set bit $half} {$bit < $data_width} {incr bit} {
        lappend ports "${prefix}_tdata\[$bit\]"
    }
    return $ports
}

# Pins are spread evenly along a span and snapped to the tracks of their
# layer. Neighbours alternate between the listed layers.
set pin_length $::env(PIN_LENGTH_UM)
proc place_row {ports layers edge fixed from to} {
    global block dbu pin_length
    set count [llength $ports]
    set slot [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin lines step
        } else {
            lassign [$grid getGridPatternX 0] origin lines step
        }
        set width [expr {double([$layer getWidth]) / $dbu}]
        set along [expr {round(($from + ($index + 0.5) * $slot) * $dbu)}]
        set along [expr {double($origin + round(double($along - $origin) / $step) * $step) / $dbu}]
        switch $edge {
            left   { set location [list [expr {$fixed + $pin_length / 2}] $along]; set size [list $pin_length $width] }
            right  { set location [list [expr {$fixed - $pin_length / 2}] $along]; set size [list $pin_length $width] }
            bottom { set location [list $along [expr {$fixed + $pin_length / 2}]]; set size [list $width $pin_length] }
            top    { set location [list $along [expr {$fixed - $pin_length / 2}]]; set size [list $width $pin_length] }
        }
        place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size
        incr index
    }
}

# Pins keep this clearance from every corner of the outline.
set corner $::env(PIN_CORNER_UM)

# weights on the notch's vertical edge
set ports [interface_ports wgt 512 {wgt_tvalid wgt_tready wgt_tlast wgt_tuser[0]}]
place_row $ports {M4 M6} right $arm_right [expr {$band_top + $corner}] [expr {$die_height - $corner}]

# outlier records on the notch's horizontal edge
set ports [interface_ports olr 128 {olr_tvalid olr_tready olr_tlast olr_tuser[0] olr_tuser[1]}]
place_row $ports {M5} top $band_top [expr {$arm_right + $corner}] [expr {$die_width - $corner}]

# activations in the lower half of the left edge
set ports [interface_ports act 256 {act_tvalid act_tready act_tlast act_tuser[0]}]
place_row $ports {M4 M6} left 0 $corner [expr {$die_height / 2 - $corner}]

# results in the upper half of the left edge
set ports [interface_ports res 256 {res_tvalid res_tready res_tlast res_tuser[0] res_tuser[1] res_tuser[2] res_tuser[3]}]
place_row $ports {M4 M6} left 0 [expr {$die_height / 2 + $corner}] [expr {$die_height - $corner}]

# Clock, reset and scan enter on the bottom edge between the two macro
# groups, under the outlier pipes and near the middle of the clock's sinks.
set act_right 0
set acc_left $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[string match *u_act_buffer* [$inst getName]]} {
        set act_right [expr {max($act_right, double([$box xMax]) / $dbu)}]
    } else {
        set acc_left [expr {min($acc_left, double([$box xMin]) / $dbu)}]
    }
}
set ports {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "scan_in\[$bit\]"
}
lappend ports scan_en core_rst_n core_clk
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "scan_out\[$bit\]"
}
place_row $ports {M5} bottom 0 [expr {$act_right + $corner}] [expr {$acc_left - $corner}]

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $::env(FLOW_DIR)/2_3_pins.odb
