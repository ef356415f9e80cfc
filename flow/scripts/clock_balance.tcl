# leaf balancing
# The tree builder balances the tree down to its leaf buffers and clock gate
# clones, but a gate clone adds its own delay to its flops and the leaves far
# from the root come late. Each leaf whose flops are early against the latest
# leaf gets delay cells ahead of its driver, one round a pass. A lag worth at
# least one coarse cell (CTS_DELAY_CELL, about CTS_DELAY_PS) takes coarse
# cells, a smaller one fine cells (CTS_TRIM_CELL, about CTS_TRIM_DELAY_PS),
# and the count is rounded down, so that no leaf overshoots the latest and
# makes a new latest leaf for the others to chase. An SRAM clock pin that is
# late against the flops' mean is moved one level up the tree, and one that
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

proc delay_ahead {inst index master} {
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master \
        -load_pins [get_pins "[$inst getName]/[[$input getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$index \
        -net_name clock_delay_$index
}

set block [ord::get_db_block]
set coarse $::env(CTS_DELAY_CELL)
set fine $::env(CTS_TRIM_CELL)
set cell_delay [dict create $coarse $::env(CTS_DELAY_PS) $fine $::env(CTS_TRIM_DELAY_PS)]
set inserted 0
set used [dict create $coarse 0 $fine 0]
set raised 0
set delayed {}

# the cells that a lag takes: coarse cells while the lag is worth one, else
# fine ones, rounded down
proc delay_cells {lag} {
    upvar cell_delay cell_delay coarse coarse fine fine
    set count [expr {int($lag / [dict get $cell_delay $coarse])}]
    if {$count >= 1} { return [list $coarse $count] }
    return [list $fine [expr {int($lag / [dict get $cell_delay $fine])}]]
}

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

    # The delay that one cell of each kind added in the last pass, measured
    # on the leaves that got cells of that kind, is what the counts of this
    # pass assume.
    foreach kind [list $coarse $fine] {
        set gained 0.0
        set cells 0
        dict for {net entry} $delayed {
            lassign $entry before master count
            if {$master ne $kind} continue
            set gained [expr {$gained + [dict get $leaf_mean $net] - $before}]
            incr cells $count
        }
        if {$cells} {
            dict set cell_delay $kind [expr {max(5.0, $gained / $cells)}]
        }
    }
    set delayed {}
    set changed 0
    dict for {net average} $leaf_mean {
        lassign [delay_cells [expr {$latest - $average}]] master count
        if {$count < 1} continue
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        for {set n 0} {$n < $count} {incr n} {
            delay_ahead $driver [incr inserted] $master
        }
        dict incr used $master $count
        dict set delayed $net [list $average $master $count]
        incr changed
    }

    # SRAMs against the flops' mean
    foreach sram $srams {
        lassign $sram inst arrival
        set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {$arrival - $flop_mean > [dict get $cell_delay $fine]} {
            set input [clock_input $buffer]
            set upper [[[[$input getNet] getFirstOutput] getInst] getName]
            set parent [[clock_input [$block findInst $upper]] getNet]
            $input disconnect
            $input connect $parent
            incr raised
            incr changed
        } else {
            lassign [delay_cells [expr {$flop_mean - $arrival}]] master count
            for {set n 0} {$n < $count} {incr n} {
                delay_ahead $buffer [incr inserted] $master
            }
            if {$count > 0} {
                dict incr used $master $count
                incr changed
            }
        }
    }
    puts [format "clock balance pass %d: flops mean %.1f ps, leaves from %.1f to %.1f ps, %.1f ps a coarse cell, %.1f ps a fine cell, %d changes" \
        $pass $flop_mean $earliest $latest [dict get $cell_delay $coarse] [dict get $cell_delay $fine] $changed]
    if {$changed == 0} break
}
puts "clock balance: $inserted delay cells ([dict get $used $coarse] $coarse, [dict get $used $fine] $fine), $raised SRAM clock buffers moved up"
