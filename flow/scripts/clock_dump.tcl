set input $::env(IMAGE_STAGE).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set parasitics $::env(FLOW_DIR)/$::env(IMAGE_STAGE).spef
if {[file exists $parasitics]} {
    read_spef -corner slow $parasitics
} else {
    estimate_parasitics -placement
}
set clock_report $::env(FLOW_DIR)/$::env(IMAGE_STAGE)_clock_image.rpt
source [file join [file dirname [info script]] clock_report.tcl]

# slow arrival at each sink, by database name
set sink_arrival [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set sink_arrival $name [dict get $arrival_of slow [get_full_name $pin]]
}

# tree edges from the clock port down
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CLOCK_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    }
}

set bterm [$block findBTerm core_clk]
lassign [$bterm getFirstPinLocation] found root_x root_y
set queue [list [list [$bterm getNet] [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net x y level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [$iterm getAvgXY] found load_x load_y
        set load_x [expr {$load_x / $dbu}]
        set load_y [expr {$load_y / $dbu}]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $sink_arrival $name] && ![string match ICG* [$master getName]]} {
            puts $out "sink $x $y $load_x $load_y [dict get $sink_arrival $name]"
            continue
        }
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set kind [expr {[string match ICG* [$master getName]] ? "gate" :
            [string match {HB*} [$master getName]] || [string match {clock_delay*} $name] || [string match {clock_trim*} $name] ? "delay" : "buffer"}]
        puts $out "$kind $x $y $load_x $load_y $level"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $load_x $load_y [expr {$level + 1}]]
            }
        }
    }
}
close $out
