# latest rising arrival at one corner, in ps
proc late_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

sta::worst_slack_cmd max

# sinks by kind
# Clock gates pass the clock on and are not sinks.
set sinks [dict create flops {} srams {}]
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        dict lappend sinks srams $pin
    } elseif {![string match ICG* [$master getName]]} {
        dict lappend sinks flops $pin
    }
}

# insertion delay and skew
# Skew is taken over the late arrivals of one corner, so the derate spread of
# a single path does not count in it. The caller names the file in
# clock_report.
set lines {}
lappend lines [format "%-6s %-6s %6s %9s %9s %9s %9s" corner sinks count "min ps" "mean ps" "max ps" "skew ps"]
foreach corner {slow fast} {
    set all {}
    foreach kind {flops srams} {
        set arrivals {}
        foreach pin [dict get $sinks $kind] {
            set arrival [late_arrival $pin $corner]
            if {$arrival eq ""} {
                error "[get_full_name $pin] has no clock arrival at the $corner corner"
            }
            lappend arrivals $arrival
            dict set arrival_of $corner [get_full_name $pin] $arrival
        }
        lappend all {*}$arrivals
        dict set mean $corner $kind [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        lappend lines [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $corner $kind [llength $arrivals] \
            $low [dict get $mean $corner $kind] $high [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lappend lines [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $corner both [llength $all] \
        $low [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
}

# each SRAM against the flops' mean
lappend lines ""
lappend lines [format "%-45s %10s %10s" "SRAM clock pin" "slow ps" "fast ps"]
foreach pin [dict get $sinks srams] {
    set name [get_full_name $pin]
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [expr {[dict get $arrival_of $corner $name] - [dict get $mean $corner flops]}]
    }
    lappend lines [format "%-45s %+10.1f %+10.1f" $name {*}$offsets]
}

set text [join $lines \n]
puts $text
set channel [open $clock_report w]
puts $channel $text
close $channel
