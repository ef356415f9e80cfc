set input 4_1_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# test enables of the clock gates
# Repair leaves the nets to the gates' SE pins alone, and each clone hangs on
# its gate's net, so one buffer drove up to 23 SE pins across a unit (439 ps
# slew at the clock tree stage). The pins are split by location into groups
# of five within 20 um, each behind a buffer of its own.
proc split_pins {pins limit span} {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $limit && $width + $height <= $span} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]
    set half [expr {[llength $pins] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_pins [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
        dict set enable_nets [$net getName] $net
    }
}
set index 0
dict for {name net} $enable_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $y "[[$iterm getInst] getName]/SE"]
        }
    }
    if {[llength $pins] <= 5} continue
    foreach group [split_pins $pins 5 [expr {20 * $dbu}]] {
        set xs [lmap pin $group {lindex $pin 0}]
        set ys [lmap pin $group {lindex $pin 1}]
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [get_pins [lmap pin $group {lindex $pin 2}]] \
            -location [list $x $y] \
            -buffer_name test_enable_buffer_$index \
            -net_name test_enable_$index
        incr index
    }
}
puts "test enables: $index buffers on [dict size $enable_nets] nets"
global_connect
join_drain_fence $block
detailed_placement

# routing layers
# M8 and M9 carry only the power mesh. The clock keeps to M4 and above,
# where its wires are as low in resistance as the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 gives up half its capacity to pin access, because the ASAP7 cells'
# pins lie on M1 and every connection leaves them through M2. M3 to M7 keep
# 15% for the detailed router. At the platform's 25% the wires that cross
# the first column of accumulator banks to reach their pins overflowed M4
# and M6 by a track in 225 cells.
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_ADJUSTMENT)

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_congestion.rpt \
    -verbose

# repair on routed wires
# The incremental round opens before repair, since the router only tracks
# changes made after it opens. Opened after repair, as in the first full
# pass, setup went from -19 ps after repair to -149 ps on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes 10 \
    -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
    -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)
global_connect

# reroute what repair changed
join_drain_fence [ord::get_db_block]
detailed_placement
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $reports/5_1_congestion_incremental.rpt

# The ASAP7 technology LEF has no antenna rules and the platform no diode
# cell, so there is no antenna repair.

write_db $::env(FLOW_DIR)/5_1_global_route.odb

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_setup_slow.rpt
report_checks -path_delay max -corner fast -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_setup_fast.rpt
report_checks -path_delay min -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_hold_slow.rpt
report_checks -path_delay min -corner fast -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
set clock_report $reports/5_1_clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]
