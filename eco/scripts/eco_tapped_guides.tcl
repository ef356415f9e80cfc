# route guides of the tapped frozen nets from their frozen wire
# Sourced by eco/scripts/eco_route_held.tcl after global routing, with
# ECO_TAPPED_FROZEN set. For each tapped net routed whole (dict touched; a
# kept net's branch is left to the global router's guides), the global
# router's guides are replaced by:
#   - each shape of the frozen wire (dict frozen_shapes), on its own layer,
#     over the gcells that it spans and ECO_TAPPED_GUIDE_MARGIN gcells round
#     them, so that the detailed router keeps the frozen layers and path;
#   - for each pin that the frozen net did not have (dict frozen_pins), a
#     branch on M2 and M3 over the gcells between the pin and the nearest
#     frozen shape on M1 to M3 (or a via stack up to the nearest shape on any
#     layer where the net has none that low).
# Layers below the lowest routing layer count as that layer.
set margin 1
if {[info exists ::env(ECO_TAPPED_GUIDE_MARGIN)]} {
    set margin $::env(ECO_TAPPED_GUIDE_MARGIN)
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "no gcell grid after global routing"
}
set grid_x [lsort -integer -unique [$grid getGridX]]
set grid_y [lsort -integer -unique [$grid getGridY]]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set tech [[ord::get_db] getTech]
set low_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set high_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set branch_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [$low_layer getRoutingLevel] && [llength $branch_layers] < 2} {
        lappend branch_layers $layer
    }
}

proc gcell_index {lines value} {
    set i [lsearch -bisect -integer $lines $value]
    return [expr {$i < 0 ? 0 : $i}]
}
proc gcell_range {lines value_low value_high margin} {
    set last [expr {[llength $lines] - 1}]
    set i [expr {max(0, [gcell_index $lines $value_low] - $margin)}]
    set j [expr {min($last, [gcell_index $lines $value_high] + $margin)}]
    return [list $i $j]
}
proc gcell_box {x1 y1 x2 y2 margin} {
    global grid_x grid_y die_x die_y
    lassign [gcell_range $grid_x $x1 $x2 $margin] i1 i2
    lassign [gcell_range $grid_y $y1 $y2 $margin] j1 j2
    set high_x [expr {$i2 + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i2 + 1}]] : $die_x}]
    set high_y [expr {$j2 + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j2 + 1}]] : $die_y}]
    return [odb::new_Rect [lindex $grid_x $i1] [lindex $grid_y $j1] $high_x $high_y]
}
proc routing_layer {name} {
    global tech low_layer high_layer
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "frozen shape on $name, which is no routing layer"
    }
    if {[$layer getRoutingLevel] < [$low_layer getRoutingLevel]} {
        return $low_layer
    }
    if {[$layer getRoutingLevel] > [$high_layer getRoutingLevel]} {
        error "frozen shape on $name, above the highest routing layer"
    }
    return $layer
}

set guides 0
set branch_guides 0
set guided 0
dict for {name net} $touched {
    # a kept net's branch keeps the global router's guides
    if {![dict exists $frozen_shapes $name]} continue
    incr guided
    $net clearGuides
    set low_shapes {}
    set all_shapes {}
    foreach shape [dict get $frozen_shapes $name] {
        lassign $shape kind layer_name x1 y1 x2 y2
        set layer [routing_layer $layer_name]
        odb::dbGuide_create $net $layer $layer [gcell_box $x1 $y1 $x2 $y2 $margin] 0
        incr guides
        set item [list $layer $x1 $y1 $x2 $y2]
        lappend all_shapes $item
        if {[$layer getRoutingLevel] <= [[lindex $branch_layers end] getRoutingLevel]} {
            lappend low_shapes $item
        }
    }
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $frozen_pins $name $pin]} continue
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set shapes [expr {[llength $low_shapes] > 0 ? $low_shapes : $all_shapes}]
        set best {}
        set best_distance {}
        foreach item $shapes {
            lassign $item layer x1 y1 x2 y2
            set px [expr {min(max($cx, $x1), $x2)}]
            set py [expr {min(max($cy, $y1), $y2)}]
            set distance [expr {abs($px - $cx) + abs($py - $cy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best [list $layer $px $py]
            }
        }
        if {$best eq ""} {
            error "tapped net $name has no frozen shape"
        }
        lassign $best target_layer px py
        set rect [list [expr {min($cx, $px)}] [expr {min($cy, $py)}] [expr {max($cx, $px)}] [expr {max($cy, $py)}]]
        foreach layer $branch_layers {
            odb::dbGuide_create $net $layer $layer [gcell_box {*}$rect $margin] 0
            incr guides
        }
        # a stack at the target where the nearest frozen shape lies higher
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set level [$layer getRoutingLevel]
            if {$level > [[lindex $branch_layers end] getRoutingLevel] && $level <= [$target_layer getRoutingLevel]} {
                odb::dbGuide_create $net $layer $layer [gcell_box $px $py $px $py 0] 0
                incr guides
            }
        }
        incr branch_guides
    }
}
puts "eco: route guides of $guided tapped nets rebuilt from their frozen wire: $guides guides, $branch_guides branches to new pins"
if {$guided > 0 && $guides == 0} {
    error "no guide rebuilt"
}
