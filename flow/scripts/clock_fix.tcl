# clock fixes on the final routing (stage 5_4_eco); clock_trim.tcl gives
# trim_arrival and trim_input
# late leaves with no delay cell of their own
# A leaf whose lag comes from the delay chain above its parent buffer, shared
# with the parent's other leaves, has no cell of its own to lose. On the
# closure build's final database three such leaves stood 34 to 40 ps after
# the leaves' mean (the latest flops, at 473.8 ps against a mean of 433.1 ps
# at SS). Such a leaf is hung from its parent's input net, which skips the
# parent buffer (about 35 ps at SS); leaves closer to the mean than the
# parent buffer's delay stay. The nets that change are returned.
proc raise_late_leaves {} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] [trim_arrival $pin slow]
    }
    set sum 0.0
    dict for {net arrivals} $leaves {
        dict set average $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set sum [expr {$sum + [dict get $average $net]}]
    }
    set centre [expr {$sum / [dict size $average]}]
    set touched {}
    set raised 0
    dict for {net mean} $average {
        set offset [expr {$mean - $centre}]
        if {$offset <= $::env(CLOCK_TRIM_PS)} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { error "clock net [$net getName] has no driver" }
        set driver [$output getInst]
        set input [trim_input $driver]
        set parent_net [$input getNet]
        set source [$parent_net getFirstOutput]
        if {$source eq "NULL"} continue
        set parent [$source getInst]
        if {[string match clock_delay_* [$parent getName]] || [string match clock_trim_* [$parent getName]]} continue
        if {![string match BUF* [[$parent getMaster] getName]]} continue
        set parent_input [$parent findITerm A]
        set upper [$parent_input getNet]
        # the parent buffer's own delay at SS
        set skipped [expr {[trim_arrival [get_pins [$parent getName]/Y] slow] - [trim_arrival [get_pins [$parent getName]/A] slow]}]
        if {$offset < 0.75 * $skipped} continue
        $input disconnect
        $input connect $upper
        dict set touched [$parent_net getName] 1
        dict set touched [$upper getName] 1
        incr raised
        puts [format "clock raise: %s %+.1f ps from the mean, hung above %s (%.1f ps)" [$driver getName] $offset [$parent getName] $skipped]
    }
    puts [format "clock raise: leaves' mean %.1f ps, %d leaves raised" $centre $raised]
    return [dict keys $touched]
}

# leaves that reach far
# A leaf buffer whose sinks lie in two groups far apart drives a long wire:
# clknet_leaf_11_core_clk_regs reached 20 flops over 32 x 23 um and gave
# 65.4 ps of clock-pin slew at TT on its far group (the limit is 60 ps). The
# sinks further than CLOCK_SPLIT_UM from the leaf buffer get a buffer of the
# same cell at their centre, driven from the leaf buffer's input net, so that
# they stand at the same level of the tree. Leaves driven by clock gates are
# listed, not split. The nets that change are returned.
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
        set sx 0; set sy 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x; incr sy $y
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
        $cell setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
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
