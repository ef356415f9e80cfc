set input 3_1_global_place.odb
source [file join [file dirname [info script]] load.tcl]

# synthesis buffer chains
# ABC buffers a register's high fanout as a chain, each buffer driving ten
# loads and the next buffer. A chain of four or more is taken out and repair
# buffers the net again as a tree. On the fenced placement this took setup
# from -67.7 to -15.9 ps (the drain's half select had a chain of nine).
proc register_chains {block depth} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            set chain {}
            while {[llength $chain] <= 200} {
                set next ""
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && $next eq "" && [string match BUF* [[$cell getMaster] getName]] &&
                        [string match _* [$cell getName]] && ![$cell isDoNotTouch]} {
                        set next $cell
                    }
                }
                if {$next eq ""} break
                lappend chain [$next getName]
                set net [[$next findITerm Y] getNet]
            }
            if {[llength $chain] >= $depth} {
                lappend chains {*}$chain
            }
        }
    }
    return [lsort -unique $chains]
}
set chains [register_chains [ord::get_db_block] 4]
puts "chains: [llength $chains] buffers taken out"
if {[llength $chains]} {
    remove_buffers {*}$chains
}

# electrical repair
# Ports get buffers, and slew, capacitance and fanout are repaired on the
# placed wires. scan_en and the reset reach every flop, so they get trees here.
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair
# ABC buffers high-fanout nets as chains of about ten loads a buffer, which
# cost some 300 ps once placed. The unbuffer move takes them off the
# critical paths before sizing and new buffers.
repair_timing -setup -skip_last_gasp -max_passes 20 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect

# legalization
join_drain_fence [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
# A failed legalization leaves its cells in a report and the database as it
# stood, for the layout viewer.
if {[catch {detailed_placement -report_file_name $reports/3_2_legalization.json} result]} {
    write_db $::env(FLOW_DIR)/3_2_unlegalized.odb
    error $result
}
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net does not reach every supply pin"
    }
}

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/3_2_setup_slow.rpt
report_checks -path_delay min -corner fast -digits 1 > $reports/3_2_hold_fast.rpt

write_db $::env(FLOW_DIR)/3_2_detail_place.odb
