# clock leaf trim on extracted wires
# Legalization after the tree spreads the chains of delay cells, whose delay
# then grows with their wires: at global route the flop skew at SS was
# 128.6 ps against 54.0 ps at the tree stage. Each leaf whose extracted
# arrival is off the leaves' mean by more than CLOCK_TRIM_PS loses or gains
# whole delay cells, as many as its offset is worth: a late leaf loses the
# cells just ahead of its driver while each one's delay (CTS_DELAY_PS for a
# coarse cell, CTS_TRIM_DELAY_PS for a fine one) is at most the offset left
# and half a cell, and an early leaf gains fine cells. The nets of the cells
# that go or come are returned for routing again.
proc trim_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

proc trim_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc trim_clock_leaves {} {
    set block [ord::get_db_block]
    set step [dict create $::env(CTS_DELAY_CELL) $::env(CTS_DELAY_PS) $::env(CTS_TRIM_CELL) $::env(CTS_TRIM_DELAY_PS)]
    set fine_step $::env(CTS_TRIM_DELAY_PS)
    sta::worst_slack_cmd max

    # leaf means at the slow corner
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} continue
        set arrival [trim_arrival $pin slow]
        if {$arrival eq ""} { error "[get_full_name $pin] has no clock arrival" }
        dict lappend leaves [[$inst findITerm CLK] getNet] $arrival
    }
    set sum 0.0
    dict for {net arrivals} $leaves {
        dict set average $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set sum [expr {$sum + [dict get $average $net]}]
    }
    set centre [expr {$sum / [dict size $average]}]

    set touched {}
    set removed 0
    set added 0
    set index 0
    dict for {net mean} $average {
        set offset [expr {$mean - $centre}]
        if {abs($offset) <= $::env(CLOCK_TRIM_PS)} continue
        set left [expr {abs($offset)}]
        set count [expr {$offset > 0 ? 1000 : int(round($left / $fine_step))}]
        set driver [[$net getFirstOutput] getInst]
        for {set n 0} {$n < $count} {incr n} {
            set input [trim_input $driver]
            set parent [$input getNet]
            if {$offset > 0} {
                # the delay cell just ahead of the driver goes, if there is one
                # and its delay is worth the offset left
                set source [$parent getFirstOutput]
                if {$source eq "NULL"} break
                set cell [$source getInst]
                if {![string match clock_delay_* [$cell getName]] || [llength [$parent getITerms]] != 2} break
                set master [[$cell getMaster] getName]
                if {![dict exists $step $master]} break
                if {[dict get $step $master] > $left + 0.5 * $fine_step} break
                set left [expr {$left - [dict get $step $master]}]
                set upper [[$cell findITerm A] getNet]
                $input disconnect
                [$cell findITerm A] disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $parent
                $input connect $upper
                dict set touched [$upper getName] 1
                incr removed
            } else {
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRIM_CELL)] clock_trim_[incr index]]
                # A net named like its cell breaks the written netlist (Yosys
                # cannot add the cell beside a signal of the same name) and
                # the sign-off parasitics check missed 146 such nets.
                set new [odb::dbNet_create $block clock_trim_net_$index]
                $new setSigType CLOCK
                $input disconnect
                $input connect $new
                [$cell findITerm A] connect $parent
                [$cell findITerm Y] connect $new
                $cell setLocation {*}[$driver getLocation]
                $cell setPlacementStatus PLACED
                dict set touched [$parent getName] 1
                dict set touched [$new getName] 1
                incr added
            }
        }
    }
    puts [format "clock trim: leaves' mean %.1f ps, %d delay cells removed, %d added" $centre $removed $added]
    return [dict keys $touched]
}
