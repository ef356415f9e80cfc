# leaf balancing
# The tree builder balances the tree down to its leaf buffers and clock gate
# clones, but a gate clone adds its own delay to its flops and the leaves far
# from the root come late. Each leaf whose flops are early against the latest
# leaf gets delay cells ahead of its driver, one a pass. An SRAM clock pin that
# is late against the flops' mean is moved one level up the tree, and one that
# is early gets delay cells like a leaf.
proc slow_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne "slow"} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc delay_ahead {inst index} {
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) \
        -load_pins [get_pins "[$inst getName]/[[$input getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$index \
        -net_name clock_delay_$index
}

set block [ord::get_db_block]
set cell_delay $::env(CTS_DELAY_PS)
set inserted 0
set raised 0
set delayed {}
for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # arrivals by leaf net and at each SRAM
    set leaves {}
    set srams {}
    set flop_sum 0.0
    set flop_count 0
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        set arrival [slow_arrival $pin]
        if {$arrival eq ""} { error "[get_full_name $pin] has no clock arrival" }
        if {[$master isBlock]} {
            lappend srams [list $inst $arrival]
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] $arrival
        set flop_sum [expr {$flop_sum + $arrival}]
        incr flop_count
    }
    set flop_mean [expr {$flop_sum / $flop_count}]
    set leaf_mean {}
    set latest 0
    set earliest inf
    dict for {net arrivals} $leaves {
        set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set leaf_mean $net $average
        set latest [expr {max($latest, $average)}]
        set earliest [expr {min($earliest, $average)}]
    }

    # The delay that one cell added in the last pass, measured on the leaves
    # that got cells, sets how many each early leaf gets now, so that no leaf
    # ends more than half a cell's delay from the latest.
    if {[dict size $delayed]} {
        set gained 0.0
        set cells 0
        dict for {net entry} $delayed {
            lassign $entry before count
            set gained [expr {$gained + [dict get $leaf_mean $net] - $before}]
            incr cells $count
        }
        set cell_delay [expr {max(5.0, $gained / $cells)}]
    }
    set delayed {}
    set changed 0
    dict for {net average} $leaf_mean {
        set count [expr {int(round(($latest - $average) / $cell_delay))}]
        if {$count < 1} continue
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        for {set n 0} {$n < $count} {incr n} {
            delay_ahead $driver [incr inserted]
        }
        dict set delayed $net [list $average $count]
        incr changed
    }

    # SRAMs against the flops' mean
    foreach sram $srams {
        lassign $sram inst arrival
        set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {$arrival - $flop_mean > $cell_delay} {
            set input [clock_input $buffer]
            set upper [[[[$input getNet] getFirstOutput] getInst] getName]
            set parent [[clock_input [$block findInst $upper]] getNet]
            $input disconnect
            $input connect $parent
            incr raised
            incr changed
        } elseif {$flop_mean - $arrival > $cell_delay} {
            set count [expr {int(round(($flop_mean - $arrival) / $cell_delay))}]
            for {set n 0} {$n < $count} {incr n} {
                delay_ahead $buffer [incr inserted]
            }
            incr changed
        }
    }
    puts [format "clock balance pass %d: flops mean %.1f ps, leaves from %.1f to %.1f ps, %.1f ps a cell, %d changes" \
        $pass $flop_mean $earliest $latest $cell_delay $changed]
    if {$changed == 0} break
}
puts "clock balance: $inserted delay cells, $raised SRAM clock buffers moved up"
