# leaf balancing
# The tree builder balances the tree down to its leaf buffers and clock gate
# clones, but a gate clone adds its own delay to its flops and the leaves far
# from the root come late. Each leaf whose flops are early against a target
# gets delay cells ahead of its driver, one round a pass. The target is the
# latest leaf of the first pass. A lag worth at least one coarse cell
# (CTS_DELAY_CELL, about CTS_DELAY_PS) takes coarse cells, a smaller one fine
# cells (CTS_TRIM_CELL, about CTS_TRIM_DELAY_PS), and the count is rounded
# down. A leaf that still comes out later than the target loses a cell, and
# each leaf's counts follow what its own cells added. An SRAM clock pin that
# is late against the target is moved one level up the tree, and one that is
# early gets delay cells ahead of its buffer.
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
    foreach name {A CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc delay_ahead {inst index master} {
    delay_at_pin [clock_input $inst] $index $master
}

# A delay cell that drives one clock pin alone, placed at the pin.
proc delay_at_pin {iterm index master} {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master \
        -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$index \
        -net_name clock_delay_$index
}

set block [ord::get_db_block]
set coarse $::env(CTS_DELAY_CELL)
set fine $::env(CTS_TRIM_CELL)
set cell_delay [dict create $coarse $::env(CTS_DELAY_PS) $fine $::env(CTS_TRIM_DELAY_PS)]
set nominal_delay $cell_delay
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

# A delay cell just ahead of a leaf's driver, with no other load, is taken
# out; 1 if there was one.
proc remove_delay_ahead {inst} {
    set input [clock_input $inst]
    set net [$input getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { return 0 }
    set cell [$source getInst]
    if {![string match clock_delay_* [$cell getName]] || [llength [$net getITerms]] != 2} { return 0 }
    # through the timer's network edits, which keep the parasitics that
    # repair and insert_buffer update in step (EST-0104 otherwise)
    set upper [get_nets [[[clock_input $cell] getNet] getName]]
    set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
    set cell_pin [get_pins "[$cell getName]/[[[clock_input $cell] getMTerm] getName]"]
    set lower [get_nets [$net getName]]
    disconnect_pin $lower $pin
    disconnect_pin $upper $cell_pin
    connect_pin $upper $pin
    delete_instance [get_cells [$cell getName]]
    delete_net $lower
    return 1
}

# The target is the latest leaf of the first pass, which takes no cells; it
# moves only as the tree above it moves. A leaf's cells are counted with the
# delay that its own cells added in the last pass, where it had any, since a
# weak delay cell ahead of a strong driver adds far more than its average.
# A leaf that comes out later than the target by more than a fine cell loses
# the cell next to its driver, so that an overshoot is undone and not chased
# by every other leaf (the latest leaf moved later with every pass before).
set target_net ""
set leaf_scale {}
set raised_srams {}
set removed 0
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
        if {$average > $latest} {
            set latest $average
            set latest_net $net
        }
        set earliest [expr {min($earliest, $average)}]
    }
    if {$target_net eq ""} {
        set target_net $latest_net
        set last_reference [dict get $leaf_mean $target_net]
    }
    set reference [dict get $leaf_mean $target_net]
    # what the tree above moved all leaves by since the last pass
    set shift [expr {$reference - $last_reference}]
    set last_reference $reference
    set target $reference

    # The delay that one cell of each kind added in the last pass, measured
    # on the leaves that got cells of that kind, is what the counts of this
    # pass assume; each such leaf also keeps the ratio of what its cells
    # added to that average.
    foreach kind [list $coarse $fine] {
        set gained 0.0
        set cells 0
        dict for {net entry} $delayed {
            lassign $entry before master count
            if {$master ne $kind} continue
            set gained [expr {$gained + [dict get $leaf_mean $net] - $before - $shift}]
            incr cells $count
        }
        # A measurement far from the cell's table delay is noise from the
        # leaves' own changes (5 ps once), so it is held within 0.75 and 2
        # times the configured delay.
        if {$cells} {
            set nominal [dict get $nominal_delay $kind]
            dict set cell_delay $kind [expr {min(2.0 * $nominal, max(0.75 * $nominal, $gained / $cells))}]
        }
    }
    dict for {net entry} $delayed {
        lassign $entry before master count
        set gained [expr {[dict get $leaf_mean $net] - $before - $shift}]
        dict set leaf_scale $net [expr {min(3.0, max(0.5, $gained / ($count * [dict get $cell_delay $master])))}]
    }
    set delayed {}
    set changed 0
    set trimmed 0
    set additions {}
    dict for {net average} $leaf_mean {
        set scale [expr {[dict exists $leaf_scale $net] ? [dict get $leaf_scale $net] : 1.0}]
        set lag [expr {($target - $average) / $scale}]
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        if {$lag < -[dict get $cell_delay $fine]} {
            # cells next to the driver go while the overshoot is worth them
            set over [expr {-$lag}]
            while {$over > [dict get $cell_delay $fine]} {
                set ahead [[[clock_input $driver] getNet] getFirstOutput]
                if {$ahead eq "NULL"} break
                set kind [[[$ahead getInst] getMaster] getName]
                if {![dict exists $cell_delay $kind] || ![remove_delay_ahead $driver]} break
                set over [expr {$over - [dict get $cell_delay $kind]}]
                incr removed
                incr trimmed
            }
            incr changed
            continue
        }
        lassign [delay_cells $lag] master count
        if {$count < 1} continue
        lappend additions [list $net $driver $average $master $count]
    }

    # SRAMs against the target, where the flops end up. A late bank loses a
    # delay cell ahead of its buffer if it has one, else its buffer is moved
    # one level up the tree, once only: each move hangs the buffer and its
    # wire on a net above other leaves and slows them all. An early bank gets
    # delay cells ahead of its buffer, which drives the 25 fF clock pin (one
    # HB4xp67 at the pin itself added 150 ps or more).
    set sram_additions {}
    set sram_low inf
    set sram_high -inf
    foreach sram $srams {
        lassign $sram inst arrival
        set sram_low [expr {min($sram_low, $arrival - $target)}]
        set sram_high [expr {max($sram_high, $arrival - $target)}]
        set name [$inst getName]
        set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {$arrival - $target > [dict get $cell_delay $fine]} {
            if {[remove_delay_ahead $buffer]} {
                incr removed
                incr trimmed
                incr changed
            } elseif {![dict exists $raised_srams $name]} {
                set input [clock_input $buffer]
                set upper [[[[$input getNet] getFirstOutput] getInst] getName]
                set parent [[clock_input [$block findInst $upper]] getNet]
                $input disconnect
                $input connect $parent
                dict set raised_srams $name 1
                incr raised
                incr changed
            }
        } else {
            lassign [delay_cells [expr {$target - $arrival}]] master count
            if {$count > 0} {
                lappend sram_additions [list $inst $master $count]
            }
        }
    }

    # Cells are inserted only on parasitics estimated after the removals.
    if {$trimmed || $raised} { estimate_parasitics -placement }
    foreach addition $additions {
        lassign $addition net driver average master count
        for {set n 0} {$n < $count} {incr n} {
            delay_ahead $driver [incr inserted] $master
        }
        dict incr used $master $count
        dict set delayed $net [list $average $master $count]
        incr changed
    }
    foreach addition $sram_additions {
        lassign $addition inst master count
        set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        for {set n 0} {$n < $count} {incr n} {
            delay_ahead $buffer [incr inserted] $master
        }
        dict incr used $master $count
        incr changed
    }
    puts [format "clock balance pass %d: flops mean %.1f ps, leaves from %.1f to %.1f ps, target %.1f ps, SRAMs %+.1f to %+.1f ps of it, %.1f ps a coarse cell, %.1f ps a fine cell, %d changes, %d cells taken out" \
        $pass $flop_mean $earliest $latest $target $sram_low $sram_high [dict get $cell_delay $coarse] [dict get $cell_delay $fine] $changed $trimmed]
    if {$changed == 0} break
}
puts "clock balance: $inserted delay cells inserted ([dict get $used $coarse] $coarse, [dict get $used $fine] $fine), $removed taken out again, $raised SRAM clock buffers moved up"
