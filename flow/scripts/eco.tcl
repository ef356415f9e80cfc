set input 5_2_detail_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/5_3_eco_before.spef
read_spef -corner slow $reports/5_3_eco_before.spef
read_spef -corner fast $reports/5_3_eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells before the round
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on extracted wires
# Extraction gives the wires more resistance than the flow's estimates did
# (480 ps slews against the 320 ps limit), so slew and capacitance are
# repaired first. Only the cells that repair adds or resizes move in
# legalization, so that the routed neighbourhood stays as it is.
global_route -start_incremental
source [file join [file dirname [info script]] clock_trim.tcl]
set trimmed [trim_clock_leaves]
# Repair after the trim's removals stops on EST-0104 (inconsistent parasitics
# state, seen on the global route database) unless parasitics are estimated
# again; the extracted ones are then read over them for every net that is
# still there, and the trimmed nets keep their placement estimates.
if {[llength $trimmed]} {
    estimate_parasitics -placement
    read_spef -corner slow $reports/5_3_eco_before.spef
    read_spef -corner fast $reports/5_3_eco_before.spef
}
repair_design
repair_timing -setup -skip_last_gasp -max_passes 10 \
    -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
    -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
global_connect
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_drain_fence [ord::get_db_block]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# Every net on a cell that is new, moved or resized loses its wires, and
# the router draws them again around the rest.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $trimmed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# With only the changed nets' wires taken away, the router of this version
# assigned tracks to every net again and counted 1,392,980 violations at 30%
# of its first iteration, at 40 GB (build of commit c3b871a). Every signal
# wire is therefore taken away and the whole design routed again from the
# guides, which the global router keeps for the unchanged nets.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets taken away for routing again"

set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route \
    -output_drc $reports/5_3_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_db $::env(FLOW_DIR)/5_3_eco.odb
