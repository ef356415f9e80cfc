# clock fixes on the final routing (stage 5_4_eco); clock_trim.tcl gives
# trim_arrival and trim_input
# delay chains on the final routing
# Taking a delay cell out can make its leaf later, not earlier: the BUFx2
# just ahead of clkbuf_4_5__f_core_clk_regs drove the wire to it, and with
# the BUFx2 gone the HB4xp67 before it drove that wire, so the parent's three
# leaves came out 10 to 17 ps later (483.5 to 487.7 ps at SS, against a
# flops' mean of 435.0 ps; build of commit 61e1309). A late leaf, or a parent
# buffer whose leaves are late together, therefore keeps its drivers: the
# HB4xp67 nearest to it in the chain of single-load delay cells above it is
# swapped for the trim cell when the delay so saved, measured on the loaded
# parasitics less the trim cell's nominal delay, is at most its lag and half
# a trim cell; failing that, a trim cell just ahead of it goes when the cell
# before that is not an HB4xp67 and its lag covers it. An early leaf gains
# trim cells ahead of its driver, as many as its lead is worth.

# measured delay of a cell at the slow corner, in ps
proc cell_delay {inst} {
    set name [$inst getName]
    return [expr {[trim_arrival [get_pins $name/Y] slow] - [trim_arrival [get_pins $name/A] slow]}]
}

# the cell that drives an input through a net with no other load, if it is
# a delay or trim cell
proc chain_cell_ahead {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { return "" }
    set cell [$source getInst]
    if {![string match clock_delay_* [$cell getName]] && ![string match clock_trim_* [$cell getName]]} { return "" }
    return $cell
}

# make a driver earlier by up to offset ps; returns the nets that change
proc speed_up_driver {driver offset label} {
    set fine $::env(CTS_TRIM_DELAY_PS)
    set db [ord::get_db]
    # nearest HB4xp67 in the chain above
    set cell [chain_cell_ahead [trim_input $driver]]
    set first $cell
    while {$cell ne "" && [[$cell getMaster] getName] ne $::env(CTS_DELAY_CELL)} {
        set cell [chain_cell_ahead [$cell findITerm A]]
    }
    if {$cell ne ""} {
        set saving [expr {[cell_delay $cell] - $fine}]
        if {$saving <= $offset + 0.5 * $fine} {
            $cell swapMaster [$db findMaster $::env(CTS_TRIM_CELL)]
            puts [format "clock final: %s %+.1f ps, %s swapped for %s (%.1f ps saved)" $label $offset [$cell getName] $::env(CTS_TRIM_CELL) $saving]
            return [list [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]]
        }
    }
    # a trim cell just ahead, not behind an HB4xp67
    if {$first ne "" && [[$first getMaster] getName] eq $::env(CTS_TRIM_CELL) && $fine <= $offset + 0.5 * $fine} {
        set before [chain_cell_ahead [$first findITerm A]]
        if {$before eq "" || [[$before getMaster] getName] ne $::env(CTS_DELAY_CELL)} {
            set input [trim_input $driver]
            set lower [$input getNet]
            set upper [[$first findITerm A] getNet]
            $input disconnect
            [$first findITerm A] disconnect
            puts [format "clock final: %s %+.1f ps, %s taken out" $label $offset [$first getName]]
            odb::dbInst_destroy $first
            odb::dbNet_destroy $lower
            $input connect $upper
            return [list $upper]
        }
    }
    puts [format "clock final: %s %+.1f ps, left" $label $offset]
    return {}
}

# leaf means at SS: dict of leaf net -> mean, and the centre
proc leaf_means {} {
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} continue
        set arrival [trim_arrival $pin slow]
        if {$arrival eq ""} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] $arrival
    }
    set means {}
    set sum 0.0
    dict for {net arrivals} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $net $mean
        set sum [expr {$sum + $mean}]
    }
    return [list $means [expr {$sum / [dict size $means]}]]
}

# parents whose leaves are late together
proc trim_final_parents {} {
    lassign [leaf_means] means centre
    set parents {}
    dict for {net mean} $means {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { error "clock net [$net getName] has no driver" }
        set source [[[trim_input [$output getInst]] getNet] getFirstOutput]
        if {$source eq "NULL"} continue
        set parent [$source getInst]
        if {![string match clkbuf_* [$parent getName]]} continue
        dict lappend parents [$parent getName] $mean
    }
    set block [ord::get_db_block]
    set touched {}
    dict for {name list} $parents {
        set offset [expr {[tcl::mathop::+ {*}$list] / [llength $list] - $centre}]
        if {$offset <= $::env(ECO_FINAL_TRIM_PS)} continue
        foreach net [speed_up_driver [$block findInst $name] $offset "parent $name ([llength $list] leaves)"] {
            dict set touched [$net getName] 1
        }
    }
    puts [format "clock final: leaves' mean %.1f ps before the parents' trim" $centre]
    return [dict keys $touched]
}

# leaves
proc trim_final_leaves {} {
    lassign [leaf_means] means centre
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fine $::env(CTS_TRIM_DELAY_PS)
    set touched {}
    set added 0
    set index 0
    dict for {net mean} $means {
        set offset [expr {$mean - $centre}]
        if {abs($offset) <= $::env(ECO_FINAL_TRIM_PS)} continue
        set driver [[$net getFirstOutput] getInst]
        if {$offset > 0} {
            foreach changed [speed_up_driver $driver $offset "leaf [$driver getName]"] {
                dict set touched [$changed getName] 1
            }
            continue
        }
        set count [expr {int(round(-$offset / $fine))}]
        # A net that drives clock buffers too, as a parent buffer's own
        # flops, gets the trim cells ahead of its flops only: ahead of the
        # driver they would delay the leaves below it as well.
        set flops {}
        set mixed 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isSequential]} {
                lappend flops $iterm
            } else {
                set mixed 1
            }
        }
        if {$mixed && $count > 0} {
            set upper $net
            for {set n 0} {$n < $count} {incr n} {
                set cell [odb::dbInst_create $block [$db findMaster $::env(CTS_TRIM_CELL)] clock_trim_final_[incr index]]
                set new [odb::dbNet_create $block clock_trim_final_net_$index]
                $new setSigType CLOCK
                [$cell findITerm A] connect $upper
                [$cell findITerm Y] connect $new
                $cell setLocation {*}[[[lindex $flops 0] getInst] getLocation]
                $cell setPlacementStatus PLACED
                dict set touched [$upper getName] 1
                dict set touched [$new getName] 1
                set upper $new
                incr added
            }
            foreach iterm $flops {
                $iterm disconnect
                $iterm connect $upper
            }
            continue
        }
        for {set n 0} {$n < $count} {incr n} {
            set input [trim_input $driver]
            set parent [$input getNet]
            set cell [odb::dbInst_create $block [$db findMaster $::env(CTS_TRIM_CELL)] clock_trim_final_[incr index]]
            set new [odb::dbNet_create $block clock_trim_final_net_$index]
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
    puts [format "clock final: leaves' mean %.1f ps, %d trim cells added ahead of early leaves" $centre $added]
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
