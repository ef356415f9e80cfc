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
# that repair put inside the fence join it, and the rest stay outside.
proc join_drain_fence {block} {
    set region [$block findRegion drain_fence]
    if {$region eq "NULL"} return
    set group [$block findGroup drain_fence]
    lassign [drain_fence_box $block] x0 y0 x1 y1
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
        }
    }
    puts "fence: $joined new cells joined"
}
