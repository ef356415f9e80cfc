# drain arithmetic fence
# The drain's four adder rows, the upper half-word register and the half
# select must sit together, since the select fans out to all four rows in the
# first adder stage. Left free, the placer split them on both sides of the
# first column of accumulator banks. They are fenced into the gap between the
# two bank groups, with the combinational cones that feed only them.
proc drain_members {block} {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_drain\.(g_row|word_high|high_|tag_)} [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }

    # fan-in cones whose every load is already a member
    set pending [dict values $members]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set name [$source getName]
            if {[dict exists $members $name]} continue
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential] || [$source isDoNotTouch]} continue
            set inside 1
            foreach output [$source getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {$load eq $output} continue
                    if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                }
                if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
            }
            if {$inside} {
                dict set members $name $source
                lappend pending $source
            }
        }
    }
    return [dict values $members]
}

# gap between the activation banks and the drop stage's strip, beside the
# banks, as a box in database units
proc drain_fence_box {block} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
    set act_right 0
    set acc_left inf
    set macro_top 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[string match *u_act_buffer* [$inst getName]]} {
            set act_right [expr {max($act_right, [$box xMax])}]
        } else {
            set acc_left [expr {min($acc_left, [$box xMin])}]
        }
        set macro_top [expr {max($macro_top, [$box yMax])}]
    }
    set drop_left [expr {int($acc_left) - $halo - round($::env(DROP_STAGE_WIDTH_UM) * $dbu)}]
    return [list [expr {$act_right + $halo}] [[$block getCoreArea] yMin] $drop_left $macro_top]
}

# Global placement takes the macros' area into a region's own density and
# diverges (GPL-0307), so the fence is made for legalization only. The drain's
# cells are first placed freely, then drawn into the fence with their
# arrangement scaled to fit it, and held there while the rest is placed again.
proc pull_into_fence {block members} {
    lassign [drain_fence_box $block] x0 y0 x1 y1
    set margin [expr {2 * [[[lindex $members 0] getMaster] getHeight]}]

    # Each cell keeps its rank in x and in y, spread evenly over the box, so
    # that the held cells stay below the placement density.
    set count [llength $members]
    foreach axis {0 1} low [list $x0 $y0] high [list $x1 $y1] {
        set items {}
        foreach inst $members {
            lappend items [list [lindex [$inst getLocation] $axis] $inst]
        }
        set rank 0
        foreach item [lsort -integer -index 0 $items] {
            dict set spread [lindex $item 1] $axis \
                [expr {round($low + $margin + ($high - $low - 2 * $margin) * ($rank + 0.5) / $count)}]
            incr rank
        }
    }
    foreach inst $members {
        $inst setLocation [dict get $spread $inst 0] [dict get $spread $inst 1]
    }
    cap_fence_density $block $members {}
}

# Ranks in x and in y are spread evenly each on its own, but cells that the
# free placement left along a diagonal keep both high ranks together and pile
# up in one corner of the box. Each bin of DRAIN_FENCE_BIN_UM takes cells up
# to DRAIN_FENCE_DENSITY of its area: the held cells first, then the cells to
# be placed, those nearest its centre first. The rest move, with their offset
# in the bin, to the nearest bin with room, so that cells in bins below the
# limit keep their bin (runs/detailed_route.rst).
proc cap_fence_density {block movable held} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [drain_fence_box $block] x0 y0 x1 y1
    set margin [expr {2 * [[[lindex $movable 0] getMaster] getHeight]}]
    set density $::env(DRAIN_FENCE_DENSITY)
    set size [expr {round($::env(DRAIN_FENCE_BIN_UM) * $dbu)}]
    set bx0 [expr {$x0 + $margin}]
    set by0 [expr {$y0 + $margin}]
    set columns [expr {max(1, ($x1 - $margin - $bx0) / $size)}]
    set rows [expr {max(1, ($y1 - $margin - $by0) / $size)}]
    set step_x [expr {double($x1 - $margin - $bx0) / $columns}]
    set step_y [expr {double($y1 - $margin - $by0) / $rows}]
    set capacity [expr {$density * $step_x * $step_y}]

    set used {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            dict set used "$i $j" 0.0
        }
    }
    set total 0.0
    set bins {}
    foreach inst [concat $held $movable] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set total [expr {$total + $area}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set i [expr {min($columns - 1, max(0, int(($x - $bx0) / $step_x)))}]
        set j [expr {min($rows - 1, max(0, int(($y - $by0) / $step_y)))}]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            dict set used "$i $j" [expr {[dict get $used "$i $j"] + $area}]
            continue
        }
        set dx [expr {$x - ($bx0 + ($i + 0.5) * $step_x)}]
        set dy [expr {$y - ($by0 + ($j + 0.5) * $step_y)}]
        dict lappend bins "$i $j" [list [expr {hypot($dx, $dy)}] $dx $dy $area $inst]
    }
    if {$total > $capacity * $columns * $rows} {
        error [format "fence: %.0f um2 of cells exceed %.0f%% of the box" \
            [expr {$total / $dbu / $dbu}] [expr {100 * $density}]]
    }

    # each bin keeps the cells nearest its centre up to the limit
    set overflow {}
    dict for {bin items} $bins {
        foreach item [lsort -real -index 0 $items] {
            lassign $item distance dx dy area inst
            if {[dict get $used $bin] + $area <= $capacity} {
                dict set used $bin [expr {[dict get $used $bin] + $area}]
            } else {
                lappend overflow [list {*}$bin {*}$item]
            }
        }
    }

    # the rest go to the nearest bin with room, with their offset in the bin
    set moved 0
    set farthest 0.0
    foreach item $overflow {
        lassign $item i j distance dx dy area inst
        set best ""
        set best_distance inf
        dict for {bin filled} $used {
            if {$filled + $area > $capacity} continue
            lassign $bin bi bj
            set d [expr {hypot(($bi - $i) * $step_x, ($bj - $j) * $step_y)}]
            if {$d < $best_distance} {
                set best $bin
                set best_distance $d
            }
        }
        if {$best eq ""} { error "fence: no bin has room for [$inst getName]" }
        dict set used $best [expr {[dict get $used $best] + $area}]
        lassign $best bi bj
        place_centre $inst [expr {$bx0 + ($bi + 0.5) * $step_x + $dx}] \
            [expr {$by0 + ($bj + 0.5) * $step_y + $dy}] $bx0 $by0 [expr {$x1 - $margin}] [expr {$y1 - $margin}]
        incr moved
        set farthest [expr {max($farthest, $best_distance)}]
    }
    # Inside each bin the cells it took are spread by their ranks in x and in
    # y, as over the whole box, so that no part of a bin is packed.
    set members {}
    foreach inst $movable {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set i [expr {min($columns - 1, max(0, int(($x - $bx0) / $step_x)))}]
        set j [expr {min($rows - 1, max(0, int(($y - $by0) / $step_y)))}]
        dict lappend members "$i $j" [list $x $y $inst]
    }
    dict for {bin items} $members {
        lassign $bin i j
        set count [llength $items]
        set spread {}
        foreach axis {0 1} low [list [expr {$bx0 + $i * $step_x}] [expr {$by0 + $j * $step_y}]] \
            step [list $step_x $step_y] {
            set rank 0
            foreach item [lsort -real -index $axis $items] {
                dict set spread [lindex $item 2] $axis [expr {$low + $step * ($rank + 0.5) / $count}]
                incr rank
            }
        }
        foreach item $items {
            set inst [lindex $item 2]
            place_centre $inst [dict get $spread $inst 0] [dict get $spread $inst 1] \
                $bx0 $by0 [expr {$x1 - $margin}] [expr {$y1 - $margin}]
        }
    }

    set fullest 0.0
    dict for {bin filled} $used {
        set fullest [expr {max($fullest, $filled / ($step_x * $step_y))}]
    }
    puts [format "fence: %d of %d cells moved to bins below %.0f%%, at most %.1f um; fullest bin %.0f%%, mean %.0f%%" \
        $moved [llength $movable] [expr {100 * $density}] [expr {$farthest / $dbu}] \
        [expr {100 * $fullest}] [expr {100 * $total / ($capacity / $density * $columns * $rows)}]]
}

# A cell goes with its centre at x, y and its whole outline inside the box
# x0 y0 x1 y1. Legalization failed (DPL-0017) on fenced cells that stood out
# of the fence at its corner beside the activation banks.
proc place_centre {inst x y x0 y0 x1 y1} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set left [expr {min(max($x - $width / 2.0, $x0), $x1 - $width)}]
    set bottom [expr {min(max($y - $height / 2.0, $y0), $y1 - $height)}]
    $inst setLocation [expr {round($left)}] [expr {round($bottom)}]
}

# cells that the placement of the rest left inside the box, which join the
# fence at legalization
proc free_cells_in_fence {block} {
    lassign [drain_fence_box $block] x0 y0 x1 y1
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend cells $inst
        }
    }
    return $cells
}

proc create_drain_fence {block members} {
    set region [odb::dbRegion_create $block drain_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[drain_fence_box $block]
    set group [odb::dbGroup_create $region drain_fence]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [drain_fence_box $block] x0 y0 x1 y1
    puts [format "fence: %d cells of %.0f um2 in %.1f x %.1f um" [llength $members] \
        [expr {$area / $dbu / $dbu}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# Repair and clock buffers join no group. Before each legalization, those
# that repair put inside the fence join it, and the rest stay outside. A cell
# is inside when its centre is, as in free_cells_in_fence.
proc join_drain_fence {block} {
    set region [$block findRegion drain_fence]
    if {$region eq "NULL"} return
    set group [$block findGroup drain_fence]
    lassign [drain_fence_box $block] x0 y0 x1 y1
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
        }
    }
    # A fenced cell that stands out of the box, as a repair buffer joined by
    # its centre or a cell sized up at the edge, stops legalization of the
    # whole group (DPL-0017), so it is moved just inside.
    set moved 0
    foreach inst [$group getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} continue
        place_centre $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}] $x0 $y0 $x1 $y1
        incr moved
    }
    puts "fence: $joined new cells joined, $moved moved inside"
}
