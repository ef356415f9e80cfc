source [file join [file dirname [info script]] scripts outline.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/3_2_detail_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_signal [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set failures 0
proc check {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $message"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
}
set corners [lsort -unique $corners]
check {[llength $corners] == 6} "die outline has [llength $corners] corners, not an L"
lassign [notch_corner [$block getDieAreaPolygon]] die_arm die_band
lassign [notch_corner [$block getCoreAreaPolygon]] core_arm core_band
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set notch_width [expr {([$die xMax] - $die_arm) / double([$die dx])}]
set notch_height [expr {([$die yMax] - $die_band) / double([$die dy])}]
check {abs($die_width / $die_height - $::env(OUTLINE_ASPECT)) <= 0.005} [format "die box %.2f by %.2f um is not %s to 1" $die_width $die_height $::env(OUTLINE_ASPECT)]
check {abs($notch_width - $::env(NOTCH_WIDTH)) <= 0.005} [format "notch is %.3f of the die's width" $notch_width]
check {abs($notch_height - $::env(NOTCH_HEIGHT)) <= 0.005} [format "notch is %.3f of the die's height" $notch_height]

# core L: the die L inset by the margin
set margin [expr {round($::env(CORE_MARGIN_UM) * $dbu)}]
check {[$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin &&
       [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin &&
       $die_arm - $core_arm == $margin && $die_band - $core_band == $margin} "core L is not the die L inset by the margin"
set width [um [$core dx]]
set height [um [$core dy]]
set l_area [expr {$width * $height - [um [expr {[$core xMax] - $core_arm}]] * [um [expr {[$core yMax] - $core_band}]]}]

# utilization over the L
# The outline must give the starting utilization to the cell area it was
# sized for, and the placed design, with taps and repair buffers, may rise
# at most the set margin above it.
set macro_area 0.0
set cell_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} {
        incr flops
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
set outline_utilization [expr {($::env(CELL_AREA_UM2) + $macro_area) / $l_area}]
set placed_utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "utilization over the L of %.0f um2: %.1f%% for the outline, %.1f%% placed" \
    $l_area [expr {100 * $outline_utilization}] [expr {100 * $placed_utilization}]]
check {abs($outline_utilization - $::env(CORE_UTILIZATION)) < 0.005} \
    [format "outline gives %.1f%% to the set cell area" [expr {100 * $outline_utilization}]]
check {$placed_utilization <= $::env(CORE_UTILIZATION) + $::env(UTILIZATION_GROWTH)} \
    [format "placed utilization %.1f%% is more than %.0f points above the start" \
        [expr {100 * $placed_utilization}] [expr {100 * $::env(UTILIZATION_GROWTH)}]]

# notch keep-out
# Nothing of this block may touch the notch's interior: no cell, no wire, no
# via and no pin.
proc in_notch {box} {
    global die die_arm die_band
    return [expr {[$box xMax] > $die_arm && [$box yMax] > $die_band &&
                  [$box xMin] < [$die xMax] && [$box yMin] < [$die yMax]}]
}
foreach inst [$block getInsts] {
    check {![in_notch [$inst getBBox]]} "cell [$inst getName] lies in the notch"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            check {![in_notch $box]} "supply wire of [$net getName] lies in the notch"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            check {![in_notch $box]} "pin [$bterm getName] lies in the notch"
        }
    }
}

# pin sides
# Each interface has its edge: weights on the notch's vertical edge, outlier
# records on its horizontal edge, activations on the lower and results on the
# upper half of the left edge, clock, reset and scan on the bottom edge.
proc edge_of {box} {
    global die die_arm die_band
    set middle [expr {([$die yMax] + [$die yMin]) / 2}]
    if {[$box xMin] == 0} {
        return [expr {[$box yMin] < $middle ? "left lower" : "left upper"}]
    }
    if {[$box yMin] == 0} { return bottom }
    if {[$box xMax] == $die_arm && [$box yMin] >= $die_band} { return "notch vertical" }
    if {[$box yMax] == $die_band && [$box xMin] >= $die_arm} { return "notch horizontal" }
    return elsewhere
}
set sides {wgt_* "notch vertical" olr_* "notch horizontal" act_* "left lower" res_* "left upper"
           core_clk bottom core_rst_n bottom scan_* bottom}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side elsewhere
    dict for {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    set bpins [$bterm getBPins]
    check {[llength $bpins] == 1} "port $name has [llength $bpins] pins"
    foreach bpin $bpins {
        set box [lindex [$bpin getBoxes] 0]
        set layer [[$box getTechLayer] getRoutingLevel]
        check {[edge_of $box] eq $side} "port $name is on the [edge_of $box] edge, not the $side"
        check {$layer <= $top_signal} "port $name is on [[$box getTechLayer] getName]"
    }
}

# macros
# Every bank stands upright with its pin edge across a channel of the set
# width from the pin edge of a bank in the opposite orientation. Both groups
# are flush with the core's bottom edge, the accumulator banks with its right
# edge too.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == 16} "[llength $macros] macros, not 16"
set lowest [$die yMax]
set rightmost 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set lowest [expr {min($lowest, [$box yMin])}]
    set rightmost [expr {max($rightmost, [$box xMax])}]
    set orient [$inst getOrient]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is [$inst getPlacementStatus]"
    if {$orient ni {R0 MY}} {
        check 0 "$name stands $orient, not upright"
        continue
    }

    # nearest bank in the same row on the pin side
    set facing ""
    set gap 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        set distance [expr {$orient eq "R0" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && ($facing eq "" || $distance < $gap)} {
            set facing $other
            set gap $distance
        }
    }
    if {$facing eq "" || [$facing getOrient] ne [expr {$orient eq "R0" ? "MY" : "R0"}]} {
        check 0 "$name faces no bank across its pin channel"
        continue
    }
    check {abs([um $gap] - $::env(MACRO_CHANNEL_UM)) < 0.1} [format "pin channel of %s is %.2f um" $name [um $gap]]
}
check {abs($lowest - [$core yMin]) <= 48} "the banks are not flush with the core's bottom edge"
check {$rightmost == [$core xMax]} "the accumulator banks are not flush with the core's right edge"

# routing layers
# Signals stay on M2 to M7, so the block's routing layers and every signal
# wire end there. M8 and M9 carry only the supply mesh.
check {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"} \
    "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check {[$block getMaxRoutingLayer] == $top_signal} "database routes signals up to level [$block getMaxRoutingLayer]"
set mesh {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getRoutingLevel] > $top_signal} {
                check $supply "signal [$net getName] has a wire on [$layer getName]"
                dict lappend mesh [list [$net getName] [$layer getName]] $box
            }
        }
    }
    set wire [$net getWire]
    if {$supply || $wire eq "NULL"} continue

    # routed signal: its layers and points
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set highest 0
    set entered 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set highest [expr {max($highest, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$x > $die_arm && $y > $die_band} { set entered 1 }
        }
    }
    check {$highest <= $top_signal} "signal [$net getName] is routed up to level $highest"
    check {!$entered} "signal [$net getName] is routed into the notch"
}

# supply mesh
# Each rail has straps on M8 and M9 at the mesh pitch or closer.
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        set key [list $net $layer]
        check {[dict exists $mesh $key]} "$net has no strap on $layer"
        if {![dict exists $mesh $key]} continue
        set starts {}
        foreach box [dict get $mesh $key] {
            lappend starts [expr {$layer eq "M8" ? [$box yMin] : [$box xMin]}]
        }
        set starts [lsort -integer -unique $starts]
        set widest 0
        foreach first [lrange $starts 0 end-1] second [lrange $starts 1 end] {
            set widest [expr {max($widest, $second - $first)}]
        }
        check {[um $widest] <= $::env(MESH_PITCH_UM) + 0.001} [format "%s straps on %s stand up to %.1f um apart" $net $layer [um $widest]]
    }
}

# scan
# Every flop is a scan flop, and the chains run from scan_in to scan_out
# through SI and QN, across buffers that repair may have added.
check {$flops > 0} "no scan flop"
check {[llength $plain_flops] == 0} "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
set stitched 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL" && $length <= $flops} {
        set next "NULL"
        set end ""
        set pending [list $net]
        while {[llength $pending] && $next eq "NULL"} {
            set pending [lassign $pending current]
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { set end [$bterm getName] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    set next [[$inst findITerm QN] getNet]
                    incr length
                    break
                }
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    check {$end eq "scan_out\[$chain\]"} "chain $chain ends at '$end' after $length flops"
    lappend lengths $length
    incr stitched $length
}
check {$stitched == $flops} "chains hold $stitched of $flops scan flops"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= $::env(SCAN_CHAINS)} "chain lengths $lengths differ by $spread"
}
puts "scan: $flops flops in chains of $lengths"

if {$failures} {
    puts "floorplan check: $failures failures in $database"
    exit 1
}
puts "floorplan check: passed on $database"
