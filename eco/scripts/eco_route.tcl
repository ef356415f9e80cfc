# routing of the ECO
# A fresh process on the edited design that eco/scripts/eco_layout.tcl wrote.
# The global router routes every net again, and only the touched nets keep
# their guides, so that every other net keeps the wires of the frozen layout.
read_db $::env(FLOW_DIR)/eco_edit.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set touched {}
set list [open $reports/eco_touched.txt]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the edited design"
    }
    dict set touched $name $net
}
close $list

# pins without access
# The router stops with DRT-1231 on a pin without an access point, also on
# nets that the patch never touched (a scan enable net far from the strip).
# Such a net's wires are removed and it is routed with the touched nets in a
# fresh run, since the stopped run leaves its markers in the session.
set access_file $reports/eco_access.txt
if {[file exists $access_file]} {
    set list [open $access_file]
    foreach name [split [string trim [read $list]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $touched $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name $net
        puts "eco: net $name routed again for pin access"
    }
    close $list
}
puts "eco: [dict size $touched] touched nets"

# global routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt
set cleared 0
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net clearGuides
        incr cleared
    }
}
puts "eco: guides of $cleared untouched nets cleared"

# detailed routes
set_thread_count $::env(DETAILED_ROUTE_THREADS)
if {[catch {detailed_route -output_drc $reports/eco_route_drc.rpt \
               -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    # the error names only its code; the pins stand in the stage's log
    set log [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
    set text [read $log]
    close $log
    set list [open $access_file a]
    foreach {all inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        puts $list [[$iterm getNet] getName]
        puts "eco: pin $inst_name/$pin_name without access, net [[$iterm getNet] getName]"
    }
    close $list
    error $message
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# fill
# The placer keeps its picture of the rows from its last run, from before the
# fillers came back, so a locked run renews it ahead of filling the gaps.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# hand-off views
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final_pg.v

