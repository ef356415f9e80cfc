# routing of the ECO in a scratch design
# Detailed routing on the edited database does not keep the frozen wires: with
# the untouched nets' guides cleared or kept, the router reassigns or breaks
# nets that the patch never touched (runs/eco.rst). Here a scratch design is
# read from the edited DEF, every untouched signal net is made special with
# its wires as special wires, which the global and detailed routers hold as
# fixed shapes, and only the touched nets are routed. eco/scripts/eco_splice.py
# then puts the touched nets' new wiring into the edited DEF.
#
# With ECO_TAPPED_FROZEN set (eco/scripts/eco_tapped_frozen.tcl), the stage
# routes the tapped frozen nets again on a routed design: those nets are the
# ones routed, every other net is held, only the nets of ECO_TAPPED_RELEASE are released, and each tapped
# net's route guides are rebuilt from its frozen wire, on the frozen layers,
# with a branch on M2 and M3 to each pin that the patch gave it.
set eco_scripts [file dirname [file normalize [info script]]]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set tapped_mode [expr {[info exists ::env(ECO_TAPPED_FROZEN)] && $::env(ECO_TAPPED_FROZEN) ne ""}]
set routed_def $::env(FLOW_DIR)/eco_held_routed.def
set drc_report $reports/eco_route_drc.rpt
set touched {}
if {$tapped_mode} {
    set routed_def $::env(ECO_TAPPED_ROUTED)
    set drc_report $::env(ECO_TAPPED_DRC)
    # frozen pins and shapes of each tapped net
    set frozen_pins {}
    set frozen_shapes {}
    set list [open $::env(ECO_TAPPED_FROZEN)]
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        # split at blanks: names keep their escapes
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        set name [lindex $fields 1]
        switch -- $kind {
            pin {dict set frozen_pins $name "[lindex $fields 2]/[lindex $fields 3]" 1}
            wire - via {dict lappend frozen_shapes $name [concat $kind [lrange $fields 2 6]]}
            default {error "unparsed line of $::env(ECO_TAPPED_FROZEN): $line"}
        }
    }
    close $list
    foreach name [dict keys $frozen_shapes] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "tapped frozen net $name is not a signal net of the routed design"
        }
        dict set touched $name $net
    }
    # nets whose frozen routing eco/scripts/eco_tapped_keep.py put back
    # less those that an earlier run left in violations with held nets
    # (ECO_TAPPED_DEMOTE), which are routed in guides
    set demote {}
    if {[info exists ::env(ECO_TAPPED_DEMOTE)] && $::env(ECO_TAPPED_DEMOTE) ne "" && [file exists $::env(ECO_TAPPED_DEMOTE)]} {
        set list [open $::env(ECO_TAPPED_DEMOTE)]
        foreach name [split [string trim [read $list]] \n] {
            if {$name ne ""} {
                dict set demote $name 1
            }
        }
        close $list
    }
    set keep {}
    if {[info exists ::env(ECO_TAPPED_KEEP)] && $::env(ECO_TAPPED_KEEP) ne ""} {
        set list [open $::env(ECO_TAPPED_KEEP)]
        foreach name [split [string trim [read $list]] \n] {
            if {$name eq ""} continue
            if {![dict exists $touched $name]} {
                error "kept net $name is not a tapped net"
            }
            if {![dict exists $demote $name]} {
                dict set keep $name 1
            }
        }
        close $list
    }
    if {[dict size $demote] > 0} {
        puts "eco: [dict size $demote] tapped nets routed in guides, as listed in $::env(ECO_TAPPED_DEMOTE)"
    }
    # the others' present wires go; their new ones follow the frozen wire
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![dict exists $keep $name]} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] tapped frozen nets to route along their frozen wire"
} else {
    set list [open $reports/eco_touched.txt]
    foreach name [split [string trim [read $list]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "touched net $name is not in the edited design"
        }
        if {![$net isSpecial]} {
            dict set touched $name $net
        }
    }
    close $list
    puts "eco: [dict size $touched] touched signal nets"
}
if {[dict size $touched] == 0} {
    error "no net to route"
}

# guard bands beside held wires (eco/scripts/eco_tapped_guard.tcl), with
# ECO_TAPPED_GUARD = 1: the held segments that may get them are listed as the
# held wires are made. The tapped nets' run lists them in any case, to report
# where a tapped net's new wire runs beside one.
set guard_on [expr {$tapped_mode && [info exists ::env(ECO_TAPPED_GUARD)] && $::env(ECO_TAPPED_GUARD) == 1}]
set guard_list [expr {$tapped_mode && [info exists ::env(ECO_TAPPED_GUARD_UM)] && $::env(ECO_TAPPED_GUARD_UM) > 0}]
if {$guard_on && !$guard_list} {
    error "guard bands need ECO_TAPPED_GUARD_UM above zero"
}
set guard_candidates {}
if {$guard_list} {
    set guard_tech [[ord::get_db] getTech]
    set guard_low [$guard_tech findLayer $::env(ECO_TAPPED_GUARD_LOW)]
    set guard_high [$guard_tech findLayer $::env(MAX_ROUTING_LAYER)]
    if {$guard_low eq "NULL" || [$guard_low getType] ne "ROUTING"} {
        error "ECO_TAPPED_GUARD_LOW $::env(ECO_TAPPED_GUARD_LOW) is no routing layer"
    }
    set guard_min [expr {round($::env(ECO_TAPPED_GUARD_UM) * [$block getDbUnitsPerMicron])}]
}
proc guard_layer_ok {layer} {
    global guard_low guard_high
    return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$guard_low getRoutingLevel]
                  && [$layer getRoutingLevel] <= [$guard_high getRoutingLevel]}]
}
# a held segment along its layer's direction and at least guard_min long
proc guard_candidate {layer x1 y1 x2 y2} {
    global guard_min
    if {![guard_layer_ok $layer]} {
        return 0
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [expr {$x2 - $x1 >= $guard_min && $x2 - $x1 > $y2 - $y1}]
    }
    return [expr {$y2 - $y1 >= $guard_min && $y2 - $y1 > $x2 - $x1}]
}

# cells of the patch
# The new cells stand where fillers were, under wires that crossed the fillers,
# and the spares taken get pins that had no wire. A held wire on M1 or V1 over
# such a cell, or on M2 over one of its signal pins, can take the access that
# the pin needs, so the nets with such wires are routed again with the
# touched nets (released).
set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets {M1 {} M2 {}}
proc add_box {layer x1 y1 x2 y2} {
    global buckets bucket
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            dict lappend buckets $layer "$i,$j" [list $x1 $y1 $x2 $y2]
        }
    }
}
set cells 0
set summary [open $reports/eco_summary.txt]
foreach line [split [read $summary] \n] {
    if {![regexp {^(reused|added) (\S+) } $line all kind name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name of the summary is not in the edited DEF"
    }
    set box [$inst getBBox]
    add_box M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        add_box M2 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
    }
    incr cells
}
close $summary
if {$cells == 0} {
    error "no cell of the patch in reports/eco_summary.txt"
}
puts "eco: $cells cells of the patch"

proc over_patch {layer x1 y1 x2 y2} {
    global tapped_mode
    # On a routed design every wire already clears the patch's cells.
    if {$tapped_mode} {
        return 0
    }
    return [patch_hit $layer $x1 $y1 $x2 $y2]
}
proc patch_hit {layer x1 y1 x2 y2} {
    global buckets bucket
    switch -- $layer {
        M1 - V1 {set kind M1}
        M2 {set kind M2}
        default {return 0}
    }
    set table [dict get $buckets $kind]
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            if {![dict exists $table "$i,$j"]} continue
            foreach box [dict get $table "$i,$j"] {
                lassign $box bx1 by1 bx2 by2
                if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
                    return 1
                }
            }
        }
    }
    return 0
}

set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# a box less the part of it across the cut (the cut spans the segment's width)
proc cut_box {cut layer_name x1 y1 x2 y2} {
    lassign $cut cut_layer u1 v1 u2 v2
    if {$cut_layer ne $layer_name || $x1 >= $u2 || $x2 <= $u1 || $y1 >= $v2 || $y2 <= $v1} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set pieces {}
    if {$x2 - $x1 > $y2 - $y1} {
        if {$x1 < $u1} {lappend pieces [list $x1 $y1 $u1 $y2]}
        if {$x2 > $u2} {lappend pieces [list $u2 $y1 $x2 $y2]}
    } else {
        if {$y1 < $v1} {lappend pieces [list $x1 $y1 $x2 $v1]}
        if {$y2 > $v2} {lappend pieces [list $x1 $v2 $x2 $y2]}
    }
    return $pieces
}

# kept tapped nets: frozen wire held, a branch to the new pins
# A kept net's frozen wire is held like any other, unless it lies over a cell
# of the patch as above, and then the net is routed in guides like the other
# tapped nets. Its new pins go to a branch net of their own, whose other pin
# is drawn on a segment of the frozen wire (on a routing layer, the one nearest
# the new pins) over ECO_BRANCH_PIN_NM along the track. The held wire is cut
# there and ECO_BRANCH_GAP_NM beyond each end of the pin, so that the branch's
# via can land anywhere on the pin clear of the held wire, and no via, patch or
# other segment of the net lies within ECO_BRANCH_CLEAR_NM of the cut.
# eco/scripts/eco_tapped_merge.py joins each branch's routing to the net's
# frozen routing afterwards.
set branches {}
set cuts {}
if {$tapped_mode && [dict size $keep] > 0} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set pin_half [expr {round($::env(ECO_BRANCH_PIN_NM) * $dbu / 2000.0)}]
    set clear [expr {round($::env(ECO_BRANCH_CLEAR_NM) * $dbu / 1000.0)}]
    set gap [expr {round($::env(ECO_BRANCH_GAP_NM) * $dbu / 1000.0)}]
    set keep_patches {}
    set list [open $::env(ECO_HELD_PATCHES)]
    while {[gets $list line] >= 0} {
        lassign $line name layer_name x1 y1 x2 y2
        dict lappend keep_patches $name [list $layer_name $x1 $y1 $x2 $y2]
    }
    close $list
    # the routing layers
    set pin_layers {}
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            lappend pin_layers [$layer getName]
        }
    }
    set demoted 0
    set k 0
    foreach name [dict keys $keep] {
        set net [dict get $touched $name]
        set segments {}
        set via_boxes {}
        set hit 0
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend via_boxes [concat [$layer getName] $coords]
                        if {[patch_hit [$layer getName] {*}$coords]} {
                            set hit 1
                        }
                    }
                } else {
                    set layer [$shape getTechLayer]
                    lappend segments [concat [$layer getName] $coords]
                    if {[patch_hit [$layer getName] {*}$coords]} {
                        set hit 1
                    }
                }
            }
        }
        set new_pins {}
        set cx 0
        set cy 0
        foreach iterm [$net getITerms] {
            if {[dict exists $frozen_pins $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
            lappend new_pins $iterm
            set box [$iterm getBBox]
            set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $new_pins] == 0} {
            error "kept net $name has no new pin"
        }
        set cx [expr {$cx / [llength $new_pins]}]
        set cy [expr {$cy / [llength $new_pins]}]
        set others [concat $via_boxes [expr {[dict exists $keep_patches [string map {\\ {}} $name]] ? [dict get $keep_patches [string map {\\ {}} $name]] : {}}]]
        set best {}
        set best_distance {}
        if {!$hit} {
            foreach segment $segments {
                lassign $segment layer_name x1 y1 x2 y2
                if {[lsearch -exact $pin_layers $layer_name] < 0} continue
                set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
                if {$horizontal} {
                    lassign [list $x1 $x2 $cx $y1 $y2 $cy] a1 a2 ca b1 b2 cb
                } else {
                    lassign [list $y1 $y2 $cy $x1 $x2 $cx] a1 a2 ca b1 b2 cb
                }
                set low [expr {$a1 + $pin_half + $gap + $clear}]
                set high [expr {$a2 - $pin_half - $gap - $clear}]
                if {$low > $high} continue
                # the point nearest the new pins, or the nearest one clear of the
                # net's vias, patches and other segments there, in steps of the pin
                set start [expr {min(max($ca, $low), $high)}]
                set step [expr {2 * $pin_half}]
                set tries {}
                for {set i 0} {$start - $i * $step >= $low || $start + $i * $step <= $high} {incr i} {
                    foreach p [list [expr {$start - $i * $step}] [expr {$start + $i * $step}]] {
                        if {$p >= $low && $p <= $high && [lsearch -exact $tries $p] < 0} {
                            lappend tries $p
                        }
                    }
                }
                foreach p $tries {
                    set distance [expr {abs($p - $ca) + abs(($b1 + $b2) / 2 - $cb)}]
                    if {$best_distance ne "" && $distance >= $best_distance} break
                    if {$horizontal} {
                        set pin [list [expr {$p - $pin_half}] $y1 [expr {$p + $pin_half}] $y2]
                        set cut [list [expr {$p - $pin_half - $gap}] $y1 [expr {$p + $pin_half + $gap}] $y2]
                    } else {
                        set pin [list $x1 [expr {$p - $pin_half}] $x2 [expr {$p + $pin_half}]]
                        set cut [list $x1 [expr {$p - $pin_half - $gap}] $x2 [expr {$p + $pin_half + $gap}]]
                    }
                    lassign $cut u1 v1 u2 v2
                    set free 1
                    foreach other [concat $others $segments] {
                        lassign $other other_layer o1 o2 o3 o4
                        if {$other_layer ne $layer_name || $other eq $segment} continue
                        if {$o1 < $u2 + $clear && $o3 > $u1 - $clear && $o2 < $v2 + $clear && $o4 > $v1 - $clear} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $layer_name $pin $cut]
                        set best_distance $distance
                        break
                    }
                }
            }
        }
        if {$best eq ""} {
            # routed in guides from the frozen wire, as the other tapped nets
            odb::dbWire_destroy [$net getWire]
            dict unset keep $name
            incr demoted
            puts "eco: kept net $name is routed in guides: [expr {$hit ? {its frozen wire lies over a cell of the patch} : {no segment on a routing layer has room for the branch pin}}]"
            continue
        }
        set branch "eco_branch_$k"
        incr k
        if {[$block findNet $branch] ne "NULL"} {
            error "the design already has a net $branch"
        }
        set branch_net [odb::dbNet_create $block $branch]
        $branch_net setSigType SIGNAL
        set bterm [odb::dbBTerm_create $branch_net $branch]
        $bterm setIoType INPUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        lassign $best layer_name pin cut
        odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$pin
        $bpin setPlacementStatus PLACED
        foreach iterm $new_pins {
            $iterm disconnect
            $iterm connect $branch_net
        }
        dict unset touched $name
        dict set touched $branch $branch_net
        dict set cuts $name [list $layer_name {*}$cut]
        lappend branches [list $name $branch]
    }
    puts "eco: [llength $branches] kept tapped nets hold their frozen wire and gain a branch; $demoted routed in guides"
}

# Nets that an earlier run of this stage left in violations with a touched net
# (eco/scripts/eco_release.py) are released too.
# In the tapped nets' run, the held nets of ECO_TAPPED_RELEASE (the corner
# markers that the corner fix left; eco/scripts/eco_tapped_release.py) are
# routed with them.
set released {}
set tapped_listed {}
set release_file $reports/eco_release.txt
if {$tapped_mode} {
    set release_file {}
    if {[info exists ::env(ECO_TAPPED_RELEASE)] && $::env(ECO_TAPPED_RELEASE) ne ""} {
        set release_file $::env(ECO_TAPPED_RELEASE)
    }
}
if {$release_file ne "" && [file exists $release_file]} {
    set list [open $release_file]
    foreach name [split [string trim [read $list]] \n] {
        if {$name ne ""} {
            dict set released $name listed
            dict set tapped_listed $name 1
        }
    }
    close $list
}

# held nets
# Each shape of the net's wire becomes a special box: segments as rectangles
# with their end extensions, vias as vias at their points; a kept net's
# segment is cut at its branch pin.
set held 0
set held_wires {}
set shapes 0
set vias 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
        continue
    }
    set wire [$net getWire]
    set items {}
    set net_candidates {}
    set release [dict exists $released [string map {\\ {}} $name]]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$via eq "NULL"} {
                        error "net $name: a via shape without a via"
                    }
                    if {[over_patch [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        set release 1
                    }
                    lappend items [list via $via [$point getX] [$point getY]]
                } else {
                    set layer [$shape getTechLayer]
                    if {[over_patch [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        set release 1
                    }
                    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                    if {[dict exists $cuts $name]} {
                        set pieces [cut_box [dict get $cuts $name] [$layer getName] {*}[lindex $pieces 0]]
                    }
                    foreach piece $pieces {
                        lappend items [list box $layer {*}$piece]
                        if {$guard_list && [guard_candidate $layer {*}$piece]} {
                            lappend net_candidates [list $name $layer {*}$piece]
                        }
                    }
                }
            }
        }
    }
    if {$release} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name $net
        dict set released [string map {\\ {}} $name] routed
        continue
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item $items {
            if {[lindex $item 0] eq "via"} {
                lassign $item kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
                incr vias
            } else {
                lassign $item kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
        dict set held_wires [string map {\\ {}} $name] $swire
        lappend guard_candidates {*}$net_candidates
    }
    $net setSpecial
    incr held
}
dict for {name state} $released {
    if {$state eq "listed" && [$block findNet $name] eq "NULL"} {
        error "released net $name is not in the edited DEF"
    }
}
set routed_again [dict keys [dict filter $released value routed]]
puts "eco: [llength $routed_again] untouched nets released and routed again"
if {$tapped_mode} {
    foreach name $routed_again {
        if {![dict exists $tapped_listed $name]} {
            error "the tapped nets' run released a net that ECO_TAPPED_RELEASE does not list: $name"
        }
    }
    set list [open $reports/eco_tapped_released.txt w]
    foreach name [lsort $routed_again] {
        puts $list $name
    }
    close $list
} else {
    set list [open $reports/eco_released.txt w]
    foreach name [lsort $routed_again] {
        puts $list $name
    }
    close $list
}

# The path iterator leaves out the wires' patches, which
# eco/scripts/eco_patches.py lists from the DEF.
set tech [[ord::get_db] getTech]
set routed_names {}
foreach name [dict keys $touched] {
    dict set routed_names [string map {\\ {}} $name] 1
}
set patches 0
set list [open $::env(ECO_HELD_PATCHES)]
while {[gets $list line] >= 0} {
    lassign $line name layer_name x1 y1 x2 y2
    if {[dict exists $released $name] || [dict exists $routed_names $name]} continue
    if {![dict exists $held_wires $name]} {
        error "patch of net $name, which holds no wire"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "patch of net $name on an unknown layer $layer_name"
    }
    odb::dbSBox_create [dict get $held_wires $name] $layer $x1 $y1 $x2 $y2 NONE
    incr patches
}
close $list
puts "eco: $held nets held as special wires ($shapes segments, $vias vias, $patches patches)"
if {$held == 0 || $shapes == 0 || $patches == 0} {
    error "no held wires or patches: the edited DEF has no routing"
}

# global routes of the touched nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt
if {$tapped_mode} {
    source [file join $eco_scripts eco_tapped_guides.tcl]
}
if {$guard_list} {
    source [file join $eco_scripts eco_tapped_guard.tcl]
}

# detailed routes
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $drc_report -drc_report_iter_step 4 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco: touched net $name has no wire"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted touched nets are left unrouted"
}
write_def $routed_def
if {$guard_list} {
    guard_adjacency $reports/eco_tapped_adjacent.txt
}

# wire length by layer of each tapped net, frozen and new
# A segment counts its longer side less its width (its end extensions).
if {$tapped_mode} {
    proc add_length {table layer x1 y1 x2 y2} {
        upvar $table lengths
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set length [expr {max($x2 - $x1, $y2 - $y1) - $width}]
        dict incr lengths $layer $length
    }
    proc layer_text {table} {
        set text {}
        foreach layer [lsort [dict keys $table]] {
            lappend text "$layer [format %.1f [expr {[dict get $table $layer] / 1000.0}]]"
        }
        return [join $text ", "]
    }
    set list [open $reports/eco_tapped_nets.txt w]
    set report [open $reports/eco_tapped.txt w]
    puts $report "# tapped frozen nets routed again along their frozen wire (generated by eco/scripts/eco_route_held.tcl)"
    puts $report "# net: frozen wire length by layer (um) | new wire length by layer (um)"
    puts $report "# a kept net: frozen wire length by layer | its frozen wire length plus its branch's"
    set frozen_total {}
    set new_total {}
    set kept_as {}
    foreach pair $branches {
        dict set kept_as [lindex $pair 1] [lindex $pair 0]
    }
    dict for {routed_name net} $touched {
        set name $routed_name
        # a released held net is listed in reports/eco_tapped_released.txt
        if {![dict exists $kept_as $routed_name] && ![dict exists $frozen_shapes $routed_name]} continue
        if {[dict exists $kept_as $routed_name]} {
            set name [dict get $kept_as $routed_name]
        } else {
            puts $list $name
        }
        set frozen {}
        foreach shape [dict get $frozen_shapes $name] {
            lassign $shape kind layer x1 y1 x2 y2
            if {$kind eq "wire"} {
                add_length frozen $layer $x1 $y1 $x2 $y2
            }
        }
        set new {}
        if {$name ne $routed_name} {
            set new $frozen
        }
        set wire [$net getWire]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set box [$shape getBox]
                add_length new [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict for {layer length} $frozen {dict incr frozen_total $layer $length}
        dict for {layer length} $new {dict incr new_total $layer $length}
        if {$name ne $routed_name} {
            puts $report "$name (kept, branch $routed_name): [layer_text $frozen] | [layer_text $new]"
        } else {
            puts $report "$name: [layer_text $frozen] | [layer_text $new]"
        }
    }
    puts $report "all: [layer_text $frozen_total] | [layer_text $new_total]"
    close $report
    close $list
    set list [open $::env(ECO_TAPPED_BRANCHES) w]
    foreach pair $branches {
        puts $list [join $pair " "]
    }
    close $list
}

# The router's checker on the scratch design itself, where the held nets are
# special wires, shows which of the spliced design's markers the router could
# see (make eco-example; off on the design, where it costs a check of the die).
if {[info exists ::env(ECO_SCRATCH_CHECK)] && $::env(ECO_SCRATCH_CHECK) ne ""} {
    file delete -force $::env(ECO_SCRATCH_CHECK)
    drt::check_drc -output_file $::env(ECO_SCRATCH_CHECK)
    if {![file exists $::env(ECO_SCRATCH_CHECK)]} {
        error "the router's checker wrote no report $::env(ECO_SCRATCH_CHECK)"
    }
    set file [open $::env(ECO_SCRATCH_CHECK)]
    puts "eco: the router's checker left [regexp -all -line {^\s*violation type:} [read $file]] markers on the scratch design"
    close $file
}

# The router's report lists each violation that it left, held wires included.
# One between a kept net's held wire and its own branch is between two parts
# of one net once they are joined, and the checker judges the joined design:
# such violations are counted apart.
set report [open $drc_report]
set text [read $report]
close $report
set own_pairs {}
set kept_of {}
foreach pair $branches {
    lassign $pair kept branch
    dict set own_pairs [lsort [list [string map {\\ {}} $kept] $branch]] 1
    dict set kept_of $branch $kept
}
set violations 0
set own 0
set offenders {}
foreach {all kind sources} [regexp -all -inline -line {^\s*violation type: (.*)\n\s*srcs: (.*)$} $text] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets [string map {\\ {}} $name]
    }
    if {[dict exists $own_pairs [lsort -unique $nets]]} {
        incr own
    } else {
        incr violations
        foreach name $nets {
            if {[dict exists $kept_of $name]} {
                dict set offenders [dict get $kept_of $name] 1
            }
        }
    }
}
# kept nets whose branch is in a violation with another net, for the next run
if {$tapped_mode && [info exists ::env(ECO_TAPPED_OFFENDERS)] && $::env(ECO_TAPPED_OFFENDERS) ne ""} {
    set list [open $::env(ECO_TAPPED_OFFENDERS) w]
    foreach name [dict keys $offenders] {
        puts $list $name
    }
    close $list
}
if {$violations + $own != [regexp -all -line {^\s*violation type:} $text]} {
    error "the router's report $drc_report could not be read"
}
puts "eco: $violations routing violations left, and $own between a kept net and its own branch"
if {$violations > 0} {
    error "$violations routing violations left in the scratch design"
}
