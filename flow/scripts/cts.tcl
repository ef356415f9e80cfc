set input 3_2_detail_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder gives macros a tree of their own, balanced apart from the
# registers, which can clock an SRAM well ahead of the flops around it. The
# banks' clock pins are taken off core_clk while the tree is built and are
# hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off core_clk"

# clock tree
# The tree is routed on M4 to M7, so its wires are estimated as M5 rather
# than with the platform's clock figure of 51 ohm/um.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFER) \
    -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -balance_levels \
    -repair_clock_nets

# register tree leaves
# Leaves are the buffers that drive flops and are reached from the port
# without passing a clock gate, so that no bank is clocked through a gate.
# The dummy loads that balance the tree are buffers with no output net.
set leaves {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend nets $output
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
puts "cts: [llength $leaves] leaf buffers on the ungated tree"

# SRAMs on the register tree
# Each bank gets a buffer of its own beside its clock pin, driven from the
# same net as the nearest leaf buffer, so that it stands at the leaves' level
# and its 25 fF pin does not slow that leaf's flops.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    set pin_name "[[$pin getInst] getName]/clk"
    insert_buffer -buffer_cell $::env(CTS_BUFFER) \
        -load_pins [get_pins $pin_name] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clock_buffer_$index \
        -net_name sram_clock_$index
    puts [format "cts: %s beside leaf %s, %.1f um apart" $pin_name [$nearest getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
detailed_placement

# constraints on the built tree
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/yucay_gemv.sdc

# setup repair
repair_design
repair_timing -setup -skip_last_gasp -max_passes 20 \
    -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
    -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# hold repair at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_DIR)/4_1_cts.odb

# reports
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/4_1_setup_slow.rpt
report_checks -path_delay max -corner fast -fields {slew cap input_pins fanout} -digits 1 > $reports/4_1_setup_fast.rpt
report_checks -path_delay min -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/4_1_hold_slow.rpt
report_checks -path_delay min -corner fast -fields {slew cap input_pins fanout} -digits 1 > $reports/4_1_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
set clock_report $reports/4_1_clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]
