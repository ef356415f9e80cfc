# guard bands beside held wires for the tapped nets' run
# Sourced by eco/scripts/eco_route_held.tcl after eco/scripts/eco_tapped_guides.tcl,
# with ECO_TAPPED_GUARD_UM above zero. In guides, a tapped net keeps its frozen
# layers and cells but not its track: on the design one took the track next to
# a held net's M6 trunk for 50 um, and that held net's wire capacitance rose
# from 16.0 to 19.6 fF and broke the slew limit (runs/eco.rst, Timing). So,
# with ECO_TAPPED_GUARD = 1, no tapped net may take the track next to a held
# wire where its frozen wire did not run:
#   - each held segment (list guard_candidates, from the held nets' loop) on a
#     layer from ECO_TAPPED_GUARD_LOW up, along the layer's direction, at least
#     ECO_TAPPED_GUARD_UM long, and inside the guides of a tapped net on its
#     layer, gets a routing obstruction on each side that covers the next
#     track (from 1 nm off the wire to one pitch less 1 nm, so that the track
#     after the next one keeps its spacing);
#   - a band leaves out, along the track, each tapped net's frozen wire on that
#     layer that lies in it (and a pitch beyond its ends), so that the net can
#     take its frozen track again, and each pin of a routed net (the pitch of
#     the widest guarded layer round it).
# With or without bands, guard_adjacency reports after routing where a tapped
# net's new wire runs beside such a held segment and its frozen wire did not.
# The obstructions are the scratch design's own: the splice takes only the
# routed nets' wiring (eco/scripts/eco_splice.py).
# guard_low, guard_layer_ok and guard_candidates are set by eco/scripts/eco_route_held.tcl
set guard_bucket [expr {10 * [$block getDbUnitsPerMicron]}]
proc guard_add {table_name layer_name x1 y1 x2 y2 item} {
    upvar #0 $table_name table
    global guard_bucket
    for {set i [expr {$x1 / $guard_bucket}]} {$i <= $x2 / $guard_bucket} {incr i} {
        for {set j [expr {$y1 / $guard_bucket}]} {$j <= $y2 / $guard_bucket} {incr j} {
            dict lappend table "$layer_name,$i,$j" $item
        }
    }
}
# items of a table that overlap a box, each once
proc guard_find {table_name layer_name x1 y1 x2 y2} {
    upvar #0 $table_name table
    global guard_bucket
    set found {}
    for {set i [expr {$x1 / $guard_bucket}]} {$i <= $x2 / $guard_bucket} {incr i} {
        for {set j [expr {$y1 / $guard_bucket}]} {$j <= $y2 / $guard_bucket} {incr j} {
            if {![dict exists $table "$layer_name,$i,$j"]} continue
            foreach item [dict get $table "$layer_name,$i,$j"] {
                lassign $item b1 b2 b3 b4
                if {$b1 < $x2 && $b3 > $x1 && $b2 < $y2 && $b4 > $y1} {
                    dict set found $item 1
                }
            }
        }
    }
    return [dict keys $found]
}

# the guided tapped nets' guides and frozen wires on the guarded layers
set guard_regions {}
set guard_frozen {}
dict for {name net} $touched {
    if {![dict exists $frozen_shapes $name]} continue
    foreach shape [dict get $frozen_shapes $name] {
        lassign $shape kind layer_name x1 y1 x2 y2
        if {$kind ne "wire"} continue
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || ![guard_layer_ok $layer]} continue
        set rect [gcell_box $x1 $y1 $x2 $y2 $margin]
        set region [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        guard_add guard_regions $layer_name {*}$region $region
        guard_add guard_frozen $layer_name $x1 $y1 $x2 $y2 [list $x1 $y1 $x2 $y2]
    }
}
# the routed nets' pins, a pitch of the widest guarded layer round them
set guard_pitch 0
foreach layer [$tech getLayers] {
    if {[guard_layer_ok $layer]} {
        set guard_pitch [expr {max($guard_pitch, [$layer getPitch])}]
    }
}
set guard_pins {}
proc guard_pin {x1 y1 x2 y2} {
    global guard_pitch
    set box [list [expr {$x1 - $guard_pitch}] [expr {$y1 - $guard_pitch}] [expr {$x2 + $guard_pitch}] [expr {$y2 + $guard_pitch}]]
    guard_add guard_pins pin {*}$box $box
}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        guard_pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                guard_pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# an interval list less one interval
proc guard_cut {pieces a b} {
    set out {}
    foreach piece $pieces {
        lassign $piece p q
        if {$b <= $p || $a >= $q} {
            lappend out $piece
            continue
        }
        if {$a > $p} {lappend out [list $p $a]}
        if {$b < $q} {lappend out [list $b $q]}
    }
    return $out
}

set guard_bands 0
set guard_segments 0
set guard_left_out 0
set guard_by_layer {}
set guard_nets {}
set guard_held {}
foreach candidate $guard_candidates {
    lassign $candidate name layer x1 y1 x2 y2
    set layer_name [$layer getName]
    if {[llength [guard_find guard_regions $layer_name $x1 $y1 $x2 $y2]] == 0} continue
    guard_add guard_held $layer_name $x1 $y1 $x2 $y2 [list $x1 $y1 $x2 $y2 $name]
    if {!$guard_on} continue
    set pitch [$layer getPitch]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set sides [list [list [expr {$y1 - $pitch + 1}] [expr {$y1 - 1}]] [list [expr {$y2 + 1}] [expr {$y2 + $pitch - 1}]]]
        set along [list $x1 $x2]
    } else {
        set sides [list [list [expr {$x1 - $pitch + 1}] [expr {$x1 - 1}]] [list [expr {$x2 + 1}] [expr {$x2 + $pitch - 1}]]]
        set along [list $y1 $y2]
    }
    incr guard_segments
    dict set guard_nets $name 1
    foreach side $sides {
        lassign $side c1 c2
        lassign $along a1 a2
        if {$horizontal} {
            set box [list $a1 $c1 $a2 $c2]
        } else {
            set box [list $c1 $a1 $c2 $a2]
        }
        set pieces [list $along]
        foreach frozen [guard_find guard_frozen $layer_name {*}$box] {
            lassign $frozen f1 f2 f3 f4
            if {$horizontal} {
                set pieces [guard_cut $pieces [expr {$f1 - $pitch}] [expr {$f3 + $pitch}]]
            } else {
                set pieces [guard_cut $pieces [expr {$f2 - $pitch}] [expr {$f4 + $pitch}]]
            }
            incr guard_left_out
        }
        foreach pin [guard_find guard_pins pin {*}$box] {
            lassign $pin f1 f2 f3 f4
            if {$horizontal} {
                set pieces [guard_cut $pieces $f1 $f3]
            } else {
                set pieces [guard_cut $pieces $f2 $f4]
            }
        }
        foreach piece $pieces {
            lassign $piece p q
            if {$q - $p < $pitch} continue
            if {$horizontal} {
                odb::dbObstruction_create $block $layer $p $c1 $q $c2
            } else {
                odb::dbObstruction_create $block $layer $c1 $p $c2 $q
            }
            incr guard_bands
            dict incr guard_by_layer $layer_name
        }
    }
}
set guard_text {}
foreach layer_name [lsort [dict keys $guard_by_layer]] {
    lappend guard_text "$layer_name [dict get $guard_by_layer $layer_name]"
}
if {$guard_on} {
    set guard_line "guard bands: $guard_bands ([join $guard_text {, }]) beside $guard_segments held segments of [dict size $guard_nets] nets, at least $::env(ECO_TAPPED_GUARD_UM) um long from $::env(ECO_TAPPED_GUARD_LOW) up in the tapped nets' guides; $guard_left_out cuts for the tapped nets' frozen wire"
} else {
    set guard_line "no guard bands"
}
puts "eco: $guard_line"
set guard_report [open $reports/eco_tapped_guard.txt w]
puts $guard_report "# guard bands of the tapped nets' run (generated by eco/scripts/eco_tapped_guard.tcl)"
puts $guard_report $guard_line
close $guard_report

# length (dbu) along which a segment runs beside each held segment of the
# table, with no full track between them, by held net
proc guard_beside {table_name layer x1 y1 x2 y2} {
    upvar $table_name table
    set pitch [$layer getPitch]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set found [guard_find guard_held [$layer getName] $x1 [expr {$y1 - $pitch}] $x2 [expr {$y2 + $pitch}]]
    } else {
        set found [guard_find guard_held [$layer getName] [expr {$x1 - $pitch}] $y1 [expr {$x2 + $pitch}] $y2]
    }
    foreach item $found {
        lassign $item h1 h2 h3 h4 held
        if {$horizontal} {
            set gap [expr {max($h2, $y1) - min($h4, $y2)}]
            set overlap [expr {min($h3, $x2) - max($h1, $x1)}]
        } else {
            set gap [expr {max($h1, $x1) - min($h3, $x2)}]
            set overlap [expr {min($h4, $y2) - max($h2, $y1)}]
        }
        if {$gap > 0 && $gap < $pitch && $overlap > 0} {
            dict incr table $held $overlap
        }
    }
}
proc guard_along {layer x1 y1 x2 y2} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [expr {$x2 - $x1 > $y2 - $y1}]
    }
    return [expr {$y2 - $y1 > $x2 - $x1}]
}

# After routing: each guided tapped net's new wire beside held segments of the
# table, against its frozen wire beside the same; a pair whose new length
# exceeds the frozen one by ECO_TAPPED_GUARD_UM or more is listed.
proc guard_adjacency {file_name} {
    global touched frozen_shapes tech itr path path_shape block
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$::env(ECO_TAPPED_GUARD_UM) * $dbu}]
    set out [open $file_name w]
    puts $out "# tapped nets' new wire beside held segments, from $::env(ECO_TAPPED_GUARD_LOW) up (generated by eco/scripts/eco_tapped_guard.tcl)"
    puts $out "# tapped net, held net: length beside it (um), new | frozen; listed where new exceeds frozen by $::env(ECO_TAPPED_GUARD_UM) um or more"
    set pairs 0
    set total 0
    dict for {name net} $touched {
        if {![dict exists $frozen_shapes $name]} continue
        set new {}
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {![guard_layer_ok $layer]} continue
                set box [$shape getBox]
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {![guard_along $layer {*}$coords]} continue
                guard_beside new $layer {*}$coords
            }
        }
        set frozen {}
        foreach shape [dict get $frozen_shapes $name] {
            lassign $shape kind layer_name x1 y1 x2 y2
            if {$kind ne "wire"} continue
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || ![guard_layer_ok $layer] || ![guard_along $layer $x1 $y1 $x2 $y2]} continue
            guard_beside frozen $layer $x1 $y1 $x2 $y2
        }
        foreach held [lsort [dict keys $new]] {
            set before [expr {[dict exists $frozen $held] ? [dict get $frozen $held] : 0}]
            set after [dict get $new $held]
            if {$after - $before >= $limit} {
                puts $out "$name $held: [format %.1f [expr {$after / double($dbu)}]] | [format %.1f [expr {$before / double($dbu)}]]"
                incr pairs
                set total [expr {$total + $after - $before}]
            }
        }
    }
    set line "tapped nets beside held segments where their frozen wire was not: $pairs pairs, [format %.1f [expr {$total / double($dbu)}]] um more"
    puts $out "# $line"
    close $out
    puts "eco: $line"
    return $pairs
}
