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

# clock gate cloning
# A gate whose flops number more than CTS_GATE_FANOUT or spread over more than
# the cluster diameter (half-perimeter) is split by location into clones, each
# beside its own share of the flops and driving them directly. Every gated
# flop then stands one gate below the tree, as the ungated flops stand one
# leaf buffer below it, and the tree no longer delays the register tree to
# match deep subtrees under a few large gates. All gates take the same cell,
# so that their delays differ only by load.
proc split_sinks {sinks limit span} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
    if {$parts <= 1} {
        if {[llength $sinks] < 2 || $width + $height <= $span} {
            return [list $sinks]
        }
        set parts 2
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set first [expr {round(double([llength $sinks]) * ($parts / 2) / $parts)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $first end] $limit $span]]
}

proc centre {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    return [list [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set span [expr {round($::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron])}]
set clones 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    set parts [split_sinks $sinks $::env(CTS_GATE_FANOUT) $span]
    $gate swapMaster $gate_master
    $gate setLocation {*}[centre [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
        [$clone findITerm GCLK] connect $net
        foreach sink $part {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centre $part]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
global_connect
join_drain_fence [ord::get_db_block]
detailed_placement
puts "cts: [llength $gates] clock gates, $clones clones added"

# clock tree
# On the routed layout of the first full pass, clock wires lay 28% on M2,
# 37% on M3, 18% on M4, 12% on M5 and 4% on M6, 33 ohm/um and 0.172 fF/um
# in the mix, against the 19 ohm/um of M5 that the tree was built for.
# Only core_clk gets a tree. The gates' own nets are left as they are, since
# each clone already drives its flops from beside them, and the gates are
# clustered like the flops.
set_wire_rc -clock -resistance $::env(CTS_WIRE_RESISTANCE) -capacitance $::env(CTS_WIRE_CAPACITANCE)
clock_tree_synthesis \
    -clk_nets core_clk \
    -buf_list $::env(CTS_BUFFER) \
    -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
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
join_drain_fence [ord::get_db_block]
detailed_placement

# scan chains in tree order
# Chains stitched by location pass between branches of the tree, and the
# skew between branches lands on the SI pins as hold misses. The flops are
# now taken leaf by leaf, with the leaves in serpentine order, so that most
# SI pins are fed from a flop on the same leaf.
source [file join [file dirname [info script]] scan_chains.tcl]
set leaves {}
set members {}
foreach inst [scan_flops] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $members $leaf]} {
        set driver [$leaf getFirstOutput]
        set location [expr {$driver eq "NULL" ? [$inst getLocation] : [[$driver getInst] getLocation]}]
        lappend leaves [list {*}$location $leaf]
    }
    dict lappend members $leaf [list {*}[$inst getLocation] $inst]
}
set flops {}
foreach leaf [serpentine_order $leaves [expr {2 * $::env(SCAN_CHAINS)}]] {
    lappend flops {*}[serpentine_order [dict get $members $leaf] 1]
}
stitch_chains $flops $::env(SCAN_CHAINS)

# constraints on the built tree
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/yucay_gemv.sdc

source [file join [file dirname [info script]] clock_balance.tcl]

# The register nearest the mean, which port delays count from, has moved.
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
join_drain_fence [ord::get_db_block]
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
