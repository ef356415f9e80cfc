set corner $::env(VIEWS_CORNER)
switch $corner {
    ss { set libraries $::env(WC_NLDM_LIB_FILES) }
    tt { set libraries $::env(TC_NLDM_LIB_FILES) }
    ff { set libraries $::env(BC_NLDM_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}

# one corner a session
# With several corners loaded, a model written for the fast corner took the
# slow corner's clock-to-output.
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(VIEWS_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)} $messages]} {
    error "views: the constraints name objects that do not exist"
}

# The model counts from the edge at the core_clk pin, with the routed tree's
# insertion delay inside every arc.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# insertion delay the arcs contain
set arrival [mean_clock_arrival core_clk]
set report [open $::env(VIEWS_REPORT) w]
puts $report "corner $corner"
puts $report [format "mean_clock_arrival_ps %.1f" $arrival]
puts $report [format "setup_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts [format "views: %s mean clock arrival %.1f ps" $corner $arrival]

write_timing_model -library_name yucay_gemv_$corner -cell_name yucay_gemv $::env(VIEWS_LIB)
