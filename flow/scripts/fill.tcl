set input 5_4_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# filler cells
# Every row is filled, so that the wells and implants run without a break
# from tap to tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net does not reach every supply pin"
    }
}

write_db $::env(FLOW_DIR)/6_1_fill.odb
