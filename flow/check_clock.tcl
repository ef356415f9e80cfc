set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/final.odb"}]
set parasitics [file rootname $database].spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        puts "clock: FAIL no file $file"
        exit 1
    }
}
set input [file tail $database]
set ::env(FLOW_DIR) [file dirname $database]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scripts load.tcl]
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics

set clock_report [file rootname $database]_clock_check.rpt
source [file join [file dirname [info script]] scripts clock_report.tcl]

# limits
# An SRAM clocked apart from the flops around it takes its hold or setup
# margin from the paths to and from its pins, so each must stand within 5%
# of the period of the flops' mean, the window that sign-off allows
# registers on port paths. Skew across the flops is held to the same 5%, and
# the mean insertion delay to 50% of the period.
set period [expr {[get_property [get_clocks core_clk] period] * 1.0}]
set failures 0
proc check {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        puts "clock: FAIL $message"
        incr failures
    }
}
foreach corner {slow fast} {
    set arrivals {}
    foreach pin [dict get $sinks flops] {
        lappend arrivals [dict get $arrival_of $corner [get_full_name $pin]]
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set flops_mean [dict get $mean $corner flops]
    check {$skew <= 0.05 * $period} [format "flop skew %.1f ps at the %s corner" $skew $corner]
    check {$flops_mean <= 0.50 * $period} [format "mean insertion delay %.1f ps at the %s corner" $flops_mean $corner]
    foreach pin [dict get $sinks srams] {
        set name [get_full_name $pin]
        set offset [expr {[dict get $arrival_of $corner $name] - $flops_mean}]
        check {abs($offset) <= 0.05 * $period} [format "%s is %+.1f ps from the flops' mean at the %s corner" $name $offset $corner]
    }
}

if {$failures} {
    puts "clock: FAIL $failures limits missed in $database"
    exit 1
}
puts "clock: PASS [llength [dict get $sinks flops]] flops and [llength [dict get $sinks srams]] SRAM clock pins in $database"
