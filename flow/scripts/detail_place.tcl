set input 3_1_global_place.odb
source [file join [file dirname [info script]] load.tcl]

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
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net does not reach every supply pin"
    }
}

# reports
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/3_2_setup_slow.rpt
report_checks -path_delay min -corner fast -digits 1 > $reports/3_2_hold_fast.rpt

write_db $::env(FLOW_DIR)/3_2_detail_place.odb
