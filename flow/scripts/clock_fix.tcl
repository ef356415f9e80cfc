# clock fixes on the final routing (stage 5_4_eco); clock_trim.tcl gives
# trim_arrival and trim_input
# parents whose leaves are late together
# A leaf whose lag comes from the delay chain above its parent buffer, shared
# with the parent's other leaves, has no cell of its own to lose. On the
# closure build's final database three such leaves under
# clkbuf_4_5__f_core_clk_regs stood 34 to 40 ps after the leaves' mean (the
# latest flops, at 473.8 ps against a mean of 433.1 ps at SS). Hanging them
# from the parent's input net, past the parent buffer, was tried first: the
# net is driven by a BUFx2 delay cell, which then drove four BUFx12 inputs
# over long wires, and the three leaves came out 16 to 22 ps later still
# (build of commit b98f15d). Now a parent buffer whose leaves lie on average
# later than the mean by more than the trim's bar loses the delay cell just
# ahead of it, as the trim does for a leaf; the leaf trim that follows adds
# fine cells ahead of those of its leaves that then come early. The nets that
# change are returned.
proc trim_clock_parents {} {
    set step [dict create $::env(CTS_DELAY_CELL) $::env(CTS_DELAY_PS) $::env(CTS_TRIM_CELL) $::env(CTS_TRIM_DELAY_PS)]
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] [trim_arrival $pin slow]
    }
    set sum 0.0
    set parents {}
    dict for {net arrivals} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set sum [expr {$sum + $mean}]
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { error "clock net [$net getName] has no driver" }
        set upper [[trim_input [$output getInst]] getNet]
        set source [$upper getFirstOutput]
        if {$source eq "NULL"} continue
        set parent [$source getInst]
        if {![string match clkbuf_* [$parent getName]]} continue
        dict lappend parents [$parent getName] $mean
    }
    set centre [expr {$sum / [dict size $leaves]}]
    set block [ord::get_db_block]
    set touched {}
    set removed 0
    dict for {name means} $parents {
        set offset [expr {[tcl::mathop::+ {*}$means] / [llength $means] - $centre}]
        if {$offset <= $::env(CLOCK_TRIM_PS)} continue
        puts [format "clock parent: %s, %d leaves %+.1f ps from the mean on average" $name [llength $means] $offset]
        set parent [$block findInst $name]
        set input [$parent findITerm A]
        set above [$input getNet]
        set source [$above getFirstOutput]
        if {$source eq "NULL"} continue
        set cell [$source getInst]
        if {![string match clock_delay_* [$cell getName]] || [llength [$above getITerms]] != 2} continue
        set master [[$cell getMaster] getName]
        if {![dict exists $step $master] || [dict get $step $master] > $offset + 0.5 * $::env(CTS_TRIM_DELAY_PS)} continue
        set upper [[$cell findITerm A] getNet]
        $input disconnect
        [$cell findITerm A] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $above
        $input connect $upper
        dict set touched [$upper getName] 1
        incr removed
        puts [format "clock parent: %s, %d leaves %+.1f ps from the mean on average, loses %s" $name [llength $means] $offset $master]
    }
    puts [format "clock parent: leaves' mean %.1f ps, %d delay cells removed above parents" $centre $removed]
    return [dict keys $touched]
}

# leaves that reach far
# A leaf buffer whose sinks lie in two groups far apart drives a long wire:
# clknet_leaf_11_core_clk_regs reached 20 flops over 32 x 23 um and gave
# 65.4 ps of clock-pin slew at TT on its far group (the limit is 60 ps). The
# flops further than CLOCK_SPLIT_UM from the leaf buffer get a buffer of the
# same cell, driven from the leaf buffer's input net, so that they stand at
# the same level of the tree and the long wire carries their load only. It
# stands halfway between the leaf buffer and the far flops' centre: at their
# centre (build of commit b98f15d) it fixed the slew but hung a long wire on
# the input net, which a BUFx2 delay cell drives, and its flops came out up
# to 80 ps late; beside the leaf buffer it would leave the whole long wire on
# its output. The leaf trim that follows sees the new arrivals. Leaves driven
# by clock gates are listed, not split. The nets that change are returned.
proc split_far_leaves {} {
    set block [ord::get_db_block]
    set limit [expr {$::env(CLOCK_SPLIT_UM) * [$block getDbUnitsPerMicron]}]
    set touched {}
    set split 0
    set index 0
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm CLK] getNet]
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { error "clock net $name has no driver" }
        set driver [$output getInst]
        lassign [$driver getLocation] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far $iterm }
        }
        if {![llength $far]} continue
        if {![string match BUF* [[$driver getMaster] getName]]} {
            puts "clock split: [$driver getName] drives [llength $far] sinks further than $::env(CLOCK_SPLIT_UM) um, not split (not a buffer)"
            continue
        }
        set cell [odb::dbInst_create $block [$driver getMaster] clock_split_[incr index]]
        set new [odb::dbNet_create $block clock_split_net_$index]
        $new setSigType CLOCK
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $new
        }
        set upper [[trim_input $driver] getNet]
        [$cell findITerm A] connect $upper
        [$cell findITerm Y] connect $new
        set sx 0
        set sy 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $far]}]
        set cy [expr {$sy / [llength $far]}]
        $cell setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
        $cell setPlacementStatus PLACED
        dict set touched $name 1
        dict set touched [$upper getName] 1
        dict set touched [$new getName] 1
        incr split
        puts "clock split: [llength $far] of the sinks of [$driver getName] moved to [$cell getName]"
    }
    puts "clock split: $split leaves split"
    return [dict keys $touched]
}

# Every register's clock net has a driver after the edits above.
proc check_clock_drivers {} {
    set missing 0
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            puts "clock: [$inst getName] has a clock net without a driver ([expr {$net eq "NULL" ? "none" : [$net getName]}])"
            incr missing
        }
    }
    if {$missing} { error "$missing clock pins without a driven net" }
}

# flop skew at SS on the parasitics loaded now, for the stage log
proc report_flop_skew {tag} {
    sta::worst_slack_cmd max
    set arrivals {}
    set missing 0
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} continue
        set arrival [trim_arrival $pin slow]
        if {$arrival eq ""} { incr missing; continue }
        lappend arrivals $arrival
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock %s: %d flops from %.1f to %.1f ps at SS, skew %.1f ps; %d without an arrival" \
        $tag [llength $arrivals] $low $high [expr {$high - $low}] $missing]
}
