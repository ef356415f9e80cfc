source [file join [file dirname [info script]] outline.tcl]

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
lassign [notch_corner [$block getDieAreaPolygon]] arm_right band_top

set full $::env(VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $full

# L obstructions
# The abstract writer obstructs the whole bounding box on every layer, the
# notch too. Each of those rectangles is replaced by the L as two
# overlapping rectangles, the lower band and the left arm, because the
# technology LEF has no OVERLAP layer for a rectilinear outline.
set band [format "     RECT  0 0 %.3f %.3f ;" $width [expr {double($band_top) / $dbu}]]
set arm [format "     RECT  0 0 %.3f %.3f ;" [expr {double($arm_right) / $dbu}] $height]
set input [open $full]
set output [open $::env(VIEWS_LEF) w]
set in_obstruction 0
set replaced 0
while {[gets $input line] >= 0} {
    if {[regexp {^  OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
        && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 1e-3 && abs($y1 - $height) < 1e-3} {
        puts $output $band
        puts $output $arm
        incr replaced
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $full
if {$replaced == 0} {
    error "views: the abstract has no obstruction over the bounding box to replace"
}

# abstract read back
# No obstruction and no pin shape may reach into the notch, and every port
# of the block must be a pin.
set library [read_lef $::env(VIEWS_LEF)]
set master [[ord::get_db] findMaster yucay_gemv]
if {$master eq "NULL"} {
    error "views: the abstract has no macro yucay_gemv"
}
proc in_notch {box} {
    global arm_right band_top
    return [expr {[$box xMax] > $arm_right && [$box yMax] > $band_top}]
}
set layers {}
foreach box [$master getObstructions] {
    if {[in_notch $box]} {
        error "views: an obstruction on [[$box getTechLayer] getName] reaches into the notch"
    }
    dict incr layers [[$box getTechLayer] getName]
}
set supply_layers {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[in_notch $box]} {
                error "views: pin [$mterm getName] reaches into the notch"
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict incr supply_layers "[$mterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
set ports [llength [$block getBTerms]]
set pins [llength [$master getMTerms]]
if {$pins != $ports} {
    error "views: the abstract has $pins pins for $ports ports"
}
puts "views: abstract with $pins pins, obstructions on [dict size $layers] layers, none in the notch"
dict for {key count} $supply_layers {
    puts "views: supply pin $key, $count shapes"
}
