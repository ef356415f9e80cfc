set input 5_3_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# second repair round, on the extraction of the rerouted design
# The first round (5_3_eco) repairs on the extraction of the first detailed
# route and then routes the whole design again, which moves every wire: on
# the closure build of commit b341c14 its +0.35 ps became -17.0 ps. This
# round repairs on the extraction of that final routing and routes the whole
# design again with margins on setup, hold and slew.
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/5_4_eco_before.spef
read_spef -corner slow $reports/5_4_eco_before.spef
read_spef -corner fast $reports/5_4_eco_before.spef
puts "eco final: before"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# clock: parents whose leaves are late together, far flops, and the
# leaves' offsets from their mean
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_fix.tcl]
report_flop_skew "before"
set clock_nets [trim_final_parents]
estimate_parasitics -placement
read_spef -corner slow $reports/5_4_eco_before.spef
read_spef -corner fast $reports/5_4_eco_before.spef
lappend clock_nets {*}[split_far_leaves]
estimate_parasitics -placement
read_spef -corner slow $reports/5_4_eco_before.spef
read_spef -corner fast $reports/5_4_eco_before.spef
check_clock_drivers
lappend clock_nets {*}[trim_final_leaves]
# Parasitics are estimated again after the clock edits (EST-0104 otherwise);
# the extracted ones are read over them for every net that is still there.
estimate_parasitics -placement
read_spef -corner slow $reports/5_4_eco_before.spef
read_spef -corner fast $reports/5_4_eco_before.spef
report_flop_skew "after the edits, edited nets estimated"

# data: slew and capacitance with margin, then setup and hold
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -skip_last_gasp -max_passes 10 \
    -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -sequence "sizeup,swap,buffer,vt_swap"
# The SRAMs' data pins lost up to 14 ps of hold through the new routing in
# the build of commit b98f15d (-3.8 ps at FF after a repair to +10 ps), more
# than flop inputs did; a margin of 18 ps for every endpoint then found 8,877
# endpoints to repair, most of them scan paths between flops. The SRAM clock
# pins therefore get ECO_SRAM_HOLD_MARGIN_PS of hold uncertainty on top of
# the common margin during the repair only.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clocks [get_pins "[$inst getName]/clk"]
    }
}
# An uncertainty set on a pin replaces the clock's own (8 ps for hold in
# constraints/common.sdc), so the pins get both.
set_clock_uncertainty -hold [expr {8 + $::env(ECO_SRAM_HOLD_MARGIN_PS)}] $sram_clocks
repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_MARGIN_PS)
unset_clock_uncertainty -hold $sram_clocks
global_connect

# Only cells that are new or resized move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_drain_fence $block
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets on cells that are new, moved or resized, and the clock nets that
# the edits changed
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
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
puts "eco final: [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

# With only the changed nets' wires taken away, this version's router counted
# 1,389,239 violations at 30% of its first iteration and 3,053,002 at 90%,
# at 43 GB, also with the guides of the 98,071 nets that kept their wires
# cleared, so that track assignment touched only the changed nets (4,472 and
# 3,502 wires against 448,297 and 332,523 with every guide kept). The
# violations thus lie in the kept routes as the router reads them back, not
# in the new ones. As in the first round, every signal wire is taken away and
# the whole design is routed again from its guides; the margins of this
# round's repair are there to cover what that moves.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco final: wires of $destroyed nets taken away for routing again"

set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route \
    -output_drc $reports/5_4_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_db $::env(FLOW_DIR)/5_4_eco.odb
