# Extraction and timing reports of the ECO layout
# A process of its own, started after eco/scripts/eco_fill.tcl has written
# the final database, so that no routing session holds parasitics.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/yucay_gemv.sdc
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/final.spef
read_spef -corner slow $::env(FLOW_DIR)/final.spef
read_spef -corner fast $::env(FLOW_DIR)/final.spef

puts "eco: eco layout"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup_slow.rpt
report_checks -path_delay min -corner fast -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_hold_fast.rpt

# paths through the patch: the outputs of the spares taken and the new cells,
# as the layout stage's summary lists them
set eco_pins {}
set summary [open $reports/eco_summary.txt]
foreach line [split [read $summary] \n] {
    if {![regexp {^(reused|added) (\S+) } $line all kind name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name of the summary is not in the ECO layout"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend eco_pins {*}[get_pins "$name/[[$iterm getMTerm] getName]"]
        }
    }
}
close $summary
if {![llength $eco_pins]} {
    error "no pin of the patch was found in the summary"
}
puts "eco: [llength $eco_pins] output pins of the patch"
report_checks -path_delay max -corner slow -through $eco_pins -fields {slew cap fanout} -digits 1 > $reports/eco_setup_through_patch.rpt
report_checks -path_delay min -corner fast -through $eco_pins -fields {slew cap fanout} -digits 1 > $reports/eco_hold_through_patch.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
