set input 5_1_global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# detailed routing, on its own thread count
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 10 \
    -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_db $::env(FLOW_DIR)/5_2_detail_route.odb

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
