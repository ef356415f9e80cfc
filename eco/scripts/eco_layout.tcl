define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/yucay_gemv.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
interp recursionlimit {} 20000

# The frozen layout's figures come from its own sign-off run. This session
# estimates parasitics from placement only for the repair of the patch, and
# routing runs in processes of their own.

# drop stage strip
# The same box as the placement stage's low-density strip, left of the
# accumulator banks.
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set acc_left [[$block getDieArea] xMax]
set acc_bottom [[$block getDieArea] yMax]
set acc_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_acc_banks* [$inst getName]]} continue
    set box [$inst getBBox]
    set acc_left [expr {min($acc_left, [$box xMin])}]
    set acc_bottom [expr {min($acc_bottom, [$box yMin])}]
    set acc_top [expr {max($acc_top, [$box yMax])}]
}
set strip_right [expr {$acc_left - $halo}]
set strip_left [expr {$strip_right - round($::env(DROP_STAGE_WIDTH_UM) * $dbu)}]
set strip [list $strip_left $acc_bottom $strip_right $acc_top]

# structural signatures
# A net's signature names the function of its cone down to registers, macros,
# ports and constants. Buffers and inverter pairs are looked through, drive
# strength and Vt are ignored, and the inputs of commutative cells are sorted,
# so that the sizing, buffering and pin swaps of the frozen layout's repair
# rounds leave a signature as synthesis made it.
set signatures {}
set inverted {}

proc intern {text} {
    if {![dict exists $::signatures $text]} {
        dict set ::signatures $text [dict size $::signatures]
    }
    return [dict get $::signatures $text]
}

proc cell_function {master} {
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}

proc gate_signature {function pin inputs} {
    if {$function eq "INV"} {
        set input [lindex $inputs 0 1]
        if {[dict exists $::inverted $input]} {
            return [dict get $::inverted $input]
        }
        set id [intern "INV($input)"]
        dict set ::inverted $id $input
        return $id
    }
    if {[regexp {^(N?AND|N?OR|XN?OR|MAJ)[0-9]*$} $function]} {
        set groups [list [lsort -integer [lmap item $inputs {lindex $item 1}]]]
    } elseif {[regexp {^(AOI?|OAI?)[0-9]+$} $function]} {
        set grouped {}
        foreach item [lsort -index 0 $inputs] {
            regsub {[0-9]+$} [lindex $item 0] {} group
            dict lappend grouped $group [lindex $item 1]
        }
        set groups [lsort [lmap members [dict values $grouped] {lsort -integer $members}]]
    } else {
        set groups [lmap item [lsort -index 0 $inputs] {lindex $item 1}]
    }
    return [intern "$function.$pin\($groups\)"]
}

proc is_buffer {function} {
    return [regexp {^(BUF|HB[0-9])} $function]
}

# Registers and clock gates are told by name, since a master's sequential
# flag depends on how its library was read.
proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# frozen database
proc db_signature {net} {
    set id [$net getId]
    if {[dict exists $::db_signature $id]} {
        return [dict get $::db_signature $id]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set text "U:[$net getName]"
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set text "P:[$bterm getName]"
            }
        }
        set signature [intern $text]
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set function [cell_function [$master getName]]
        set pin [[$driver getMTerm] getName]
        if {[is_register $master]} {
            set signature [intern "R:[$inst getName]:$pin"]
        } elseif {$function eq "TIELO"} {
            set signature [intern 0]
        } elseif {$function eq "TIEHI"} {
            set signature [intern 1]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set input [$iterm getNet]
                if {$input eq "NULL"} {
                    lappend inputs [list [[$iterm getMTerm] getName] [intern "U:[$inst getName]"]]
                } else {
                    lappend inputs [list [[$iterm getMTerm] getName] [db_signature $input]]
                }
            }
            if {[is_buffer $function]} {
                set signature [lindex $inputs 0 1]
            } else {
                set signature [gate_signature $function $pin $inputs]
            }
        }
    }
    dict set ::db_signature $id $signature
    return $signature
}

set db_signature {}
set db_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    dict lappend db_nets [db_signature $net] $net
}
puts "eco: [dict size $db_nets] distinct signatures over the frozen database"

# new netlist
# Instances are read from the synthesis netlist as master, name and pin
# connections. Escaped names take the database's form.
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
    }
    return $name
}

set new_master {}
set new_pins {}
set new_driver {}
set new_ports {}
set port_alias {}
set file [open $::env(ECO_NETLIST)]
set inst ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction - high low name]} {
        if {$high eq ""} {
            dict set new_ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set new_ports "$name\[$bit\]" $direction
            }
            if {$high == $low} {
                dict set port_alias $name "$name\[$low\]"
            }
        }
    } elseif {[regexp {^  (\w+) (\\\S+|\w+)\s+\($} $line -> master name]} {
        set inst [db_name $name]
        dict set new_master $inst $master
        dict set new_pins $inst {}
    } elseif {$inst ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin connection]} {
        set connection [string trim $connection]
        if {[string index $connection 0] eq "\{"} {
            set bits [lmap bit [split [string trim $connection "{} "] ,] {string trim $bit}]
            set index [llength $bits]
            foreach bit $bits {
                dict set new_pins $inst "$pin\[[incr index -1]\]" $bit
            }
        } else {
            dict set new_pins $inst $pin $connection
        }
    } elseif {[string match "  );" $line]} {
        set inst ""
    }
}
close $file

dict for {inst pins} $new_pins {
    set master [$db findMaster [dict get $new_master $inst]]
    if {$master eq "NULL"} {
        error "no master [dict get $new_master $inst] for $inst"
    }
    dict for {pin net} $pins {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "no pin $pin on [$master getName]"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set new_driver $net [list $inst $pin]
        }
    }
}
puts "eco: [dict size $new_master] instances in the new netlist"

proc new_signature {net} {
    if {[dict exists $::new_signature $net]} {
        return [dict get $::new_signature $net]
    }
    if {[regexp {^1'[bh]([01])$} $net -> value]} {
        set signature [intern $value]
    } elseif {![dict exists $::new_driver $net]} {
        if {[dict exists $::port_alias $net]} {
            set net [dict get $::port_alias $net]
        }
        if {[dict exists $::new_ports $net] && [dict get $::new_ports $net] eq "input"} {
            set signature [intern "P:$net"]
        } else {
            set signature [intern "U:$net"]
        }
    } else {
        lassign [dict get $::new_driver $net] inst pin
        set master [$::db findMaster [dict get $::new_master $inst]]
        set function [cell_function [$master getName]]
        if {[is_register $master]} {
            set signature [intern "R:$inst:$pin"]
        } elseif {$function eq "TIELO"} {
            set signature [intern 0]
        } elseif {$function eq "TIEHI"} {
            set signature [intern 1]
        } else {
            set inputs {}
            dict for {input_pin input} [dict get $::new_pins $inst] {
                if {[[$master findMTerm $input_pin] getIoType] ne "INPUT"} continue
                lappend inputs [list $input_pin [new_signature $input]]
            }
            if {[is_buffer $function]} {
                set signature [lindex $inputs 0 1]
            } else {
                set signature [gate_signature $function $pin $inputs]
            }
        }
    }
    dict set ::new_signature $net $signature
    return $signature
}
set new_signature {}

# changed registers and ports
# Every data input of a register or macro and every output port is compared
# by signature with its namesake in the database. A clock pin is compared by
# the port that feeds it, since the tree lies between. Synthesis restructures
# logic far from the patch, so a flop whose signature differs counts as
# changed only if the RTL proof lists it, and a macro or clock gate pin only
# if the proof left any such pin unproven.
proc is_clock_pin {mterm} {
    return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}]
}

proc register_key {name} {
    regsub {\$.*$} [string map {\\[ [ \\] ]} $name] {} key
    return $key
}

set proved_changed {}
set signals_changed {}
set file [open $::env(ECO_CHANGED)]
foreach line [split [read $file] \n] {
    if {[regexp {^register (\S+)$} $line -> name]} {
        dict set proved_changed $name 1
    } elseif {[regexp {^signal (\S+)$} $line -> name]} {
        dict set signals_changed $name 1
    }
}
close $file
puts "eco: the RTL proof lists [dict size $proved_changed] registers and [dict size $signals_changed] other signals"

# Registers that synthesis left unnamed are paired in order with the
# unnamed registers of the database that the new netlist lacks.
set unnamed_new {}
dict for {inst master} $new_master {
    # Gate names are free, so such a name may be a gate's in the database.
    set same [$block findInst $inst]
    if {[regexp {^_[0-9]+_$} $inst] && [is_register [$db findMaster $master]] &&
        ($same eq "NULL" || ![is_register [$same getMaster]])} {
        lappend unnamed_new $inst
    }
}
set unnamed_frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^_[0-9]+_$} $name] || ![is_register [$inst getMaster]]} continue
    if {![dict exists $new_master $name] || ![is_register [$db findMaster [dict get $new_master $name]]]} {
        lappend unnamed_frozen $name
    }
}

# Gate names are free to change, so a gate of the new netlist that holds the
# name of a paired register is renamed first.
proc rename_new {from to} {
    dict set ::new_master $to [dict get $::new_master $from]
    dict set ::new_pins $to [dict get $::new_pins $from]
    dict unset ::new_master $from
    dict unset ::new_pins $from
    dict for {net driver} $::new_driver {
        if {[lindex $driver 0] eq $from} {
            dict set ::new_driver $net [list $to [lindex $driver 1]]
        }
    }
}
set register_alias {}
if {[llength $unnamed_new] == [llength $unnamed_frozen]} {
    foreach new [lsort $unnamed_new] frozen [lsort $unnamed_frozen] {
        dict set register_alias $new $frozen
        puts "eco: unnamed register $new of the new netlist taken as $frozen"
    }
} elseif {[llength $unnamed_new]} {
    error "unnamed registers [lsort $unnamed_new] cannot be paired with [lsort $unnamed_frozen]"
}
dict for {new frozen} $register_alias {
    if {[dict exists $new_master $frozen]} {
        rename_new $frozen ${frozen}_gate
    }
    rename_new $new $frozen
}
# Any other register of the new netlist that bears a gate's name in the
# database is an error: only a register of the database counts as frozen.

set changed {}
set new_registers {}
set checked 0
set restructured 0
dict for {inst pins} $new_pins {
    set master [$db findMaster [dict get $new_master $inst]]
    if {![is_register $master]} continue
    set frozen [$block findInst $inst]
    if {$frozen ne "NULL" && ![is_register [$frozen getMaster]]} {
        error "register $inst of the new netlist has the name of the gate $inst of the database"
    }
    if {$frozen eq "NULL"} {
        if {![regexp {^DFF} [$master getName]]} {
            error "$inst is a new [$master getName], which has no spare"
        }
        set clock [dict get $pins CLK]
        if {[dict exists $new_driver $clock] || ![dict exists $new_ports $clock]} {
            error "$inst is clocked by $clock, not by a clock port"
        }
        lappend new_registers $inst
        continue
    }
    dict for {pin net} $pins {
        set mterm [$master findMTerm $pin]
        if {[$mterm getIoType] ne "INPUT" || [is_clock_pin $mterm]} continue
        incr checked
        set iterm [$frozen findITerm $pin]
        set frozen_net [$iterm getNet]
        if {$frozen_net ne "NULL" && [db_signature $frozen_net] == [new_signature $net]} continue
        if {[regexp {^DFF} [$master getName]]} {
            set proved [dict exists $proved_changed [register_key $inst]]
        } else {
            set proved [expr {[dict size $signals_changed] > 0}]
        }
        if {$proved} {
            lappend changed [list $iterm $net]
        } else {
            incr restructured
        }
    }
}
# An output port counts as changed where its cone in the new netlist reads
# a new or changed register.
proc reaches_changed {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net] || ![dict exists $::new_driver $net]} continue
        dict set seen $net 1
        set inst [lindex [dict get $::new_driver $net] 0]
        set master [$::db findMaster [dict get $::new_master $inst]]
        if {[is_register $master]} {
            if {[$::block findInst $inst] eq "NULL" || [dict exists $::proved_changed [register_key $inst]]} {
                return 1
            }
            continue
        }
        lappend pending {*}[dict values [dict get $::new_pins $inst]]
    }
    return 0
}

# Scan outputs are tied low in the netlist and end the chains in the layout.
dict for {port direction} $new_ports {
    if {$direction ne "output" || [string match $::env(ECO_SCAN_PORTS) $port]} continue
    incr checked
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port in the frozen database"
    }
    if {[db_signature [$bterm getNet]] == [new_signature $port]} continue
    if {[dict exists $signals_changed $port] || [reaches_changed $port]} {
        lappend changed [list $bterm $port]
    } else {
        incr restructured
    }
}
set removed_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} continue
    if {[string match spare_* [$inst getName]] || [string match ICG* [$master getName]]} continue
    if {![dict exists $new_master [$inst getName]]} {
        lappend removed_registers [$inst getName]
    }
}
puts "eco: $checked register inputs and output ports compared, $restructured restructured by synthesis alone"
foreach item $changed {
    lassign $item term net
    if {[string match *BTerm* $term]} {
        puts "eco: changed port [$term getName]"
    } else {
        puts "eco: changed [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
}
foreach inst $new_registers {
    puts "eco: new register $inst"
}
foreach name [lrange $removed_registers 0 19] {
    puts "eco: register $name is not in the new netlist"
}
if {[llength $removed_registers]} {
    puts "eco: [llength $removed_registers] registers of the frozen database are not in the new netlist"
}

# A new register takes a spare flop, so only the listed ones may appear.
set file [open $::env(ECO_NEEDED_REGISTERS)]
set needed_registers [split [string trim [read $file]] \n]
close $file
foreach inst $new_registers {
    if {[register_key $inst] ni $needed_registers} {
        error "new register $inst is not in $::env(ECO_NEEDED_REGISTERS)"
    }
}

# spares
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName]]} {
        dict lappend spares [cell_function [[$inst getMaster] getName]] $inst
    } elseif {[regexp {^spare_flop_[0-9]+$} [$inst getName]]} {
        dict lappend spares FLOP $inst
    }
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A spare gate is taken only within reach of the place where its output is
# read; a spare flop is taken wherever it stands (no reach given).
proc take_spare {function place {reach {}}} {
    if {![dict exists $::spares $function]} {
        return NULL
    }
    set best NULL
    foreach inst [dict get $::spares $function] {
        if {$best eq "NULL" || [distance [$inst getLocation] $place] < [distance [$best getLocation] $place]} {
            set best $inst
        }
    }
    if {$best ne "NULL" && $reach ne "" && [distance [$best getLocation] $place] > $reach} {
        return NULL
    }
    if {$best ne "NULL"} {
        dict set ::spares $function [lsearch -all -inline -not -exact [dict get $::spares $function] $best]
    }
    return $best
}

set spare_reach [expr {round($::env(ECO_SPARE_REACH_UM) * $dbu)}]

proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

set touched {}
set added {}
set reused {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Each spare or new cell takes over an input by disconnecting it from its tie
# or old net first.
proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# new registers
# Each takes the spare flop nearest to the database drivers of its cone. A
# spare flop is already on a scan chain and on the clock tree.
proc cone_place {net} {
    set places {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [llength $places] < 32} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set signature [new_signature $net]
        if {[dict exists $::db_nets $signature]} {
            lappend places [driver_place [lindex [dict get $::db_nets $signature] 0]]
            continue
        }
        if {![dict exists $::new_driver $net]} continue
        lassign [dict get $::new_driver $net] inst
        if {[is_register [$::db findMaster [dict get $::new_master $inst]]]} continue
        foreach {pin input} [dict get $::new_pins $inst] {
            lappend pending $input
        }
    }
    if {![llength $places]} {
        return [list [lindex $::strip 0] [lindex $::strip 1]]
    }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

set built {}
set register_cells {}
foreach name $new_registers {
    set pins [dict get $new_pins $name]
    set place [cone_place [dict get $pins D]]
    set flop [take_spare FLOP $place]
    if {$flop eq "NULL"} {
        error "no spare flop is left for $name"
    }
    # The flop takes the register's name, since the equivalence check pairs
    # registers by name and leaves like registers under other names undecided.
    $flop setDoNotTouch 0
    puts "eco: $name on [$flop getName]"
    $flop rename $name
    lappend reused $flop
    dict set register_cells $name $flop
    dict for {pin net} $pins {
        set mterm [[$db findMaster [dict get $new_master $name]] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [[$flop findITerm $pin] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block eco_net_[dict size $built]]
                [$flop findITerm $pin] connect $output
            }
            dict set built $net $output
            touch $output
        }
    }
}

# cone copy
# A net whose signature exists in the database is taken from there, from
# the driver nearest to the cell that reads it. Any other net is built from
# its driver in the new netlist, on a spare of the same function or else on
# a new cell where it is read. Buffers of the new netlist are left out.
proc build_net {net place} {
    if {[dict exists $::built $net]} {
        return [dict get $::built $net]
    }
    set signature [new_signature $net]
    if {[dict exists $::db_nets $signature]} {
        set best NULL
        foreach candidate [dict get $::db_nets $signature] {
            if {$best eq "NULL" || [distance [driver_place $candidate] $place] < [distance [driver_place $best] $place]} {
                set best $candidate
            }
        }
        dict set ::built $net $best
        return $best
    }
    if {![dict exists $::new_driver $net]} {
        error "net $net of the new netlist has no driver and no match in the database"
    }
    lassign [dict get $::new_driver $net] name output_pin
    set master [$::db findMaster [dict get $::new_master $name]]
    if {[is_register $master]} {
        error "$name drives $net but is neither in the database nor a new register"
    }
    set function [cell_function [$master getName]]
    set pins [dict get $::new_pins $name]
    if {[is_buffer $function]} {
        set result [build_net [dict get $pins A] $place]
        dict set ::built $net $result
        return $result
    }

    # Spares are taken after placement (see below), where a new cell lands
    # within their reach.
    set inst NULL
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $::block $master eco_cell_[llength $::added]]
        lassign $place x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::added $inst
    } else {
        $inst setDoNotTouch 0
        lappend ::reused $inst
    }
    set output [odb::dbNet_create $::block eco_net_[dict size $::built]]
    dict set ::built $net $output
    connect_pin [$inst findITerm $output_pin] $output
    dict for {pin input} $pins {
        if {$pin eq $output_pin} continue
        connect_pin [$inst findITerm $pin] [build_net $input [$inst getLocation]]
    }
    return $output
}

# The endpoint keeps the buffers that serve it alone (port and hold
# buffers), and the new cone drives the first of them.
proc rewire_point {term} {
    set net [$term getNet]
    set point $term
    while {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set driver [$net getFirstOutput]
        if {$loads != 1 || $driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_buffer [cell_function [[$inst getMaster] getName]]] || [$inst isDoNotTouch]} break
        set point [$inst findITerm A]
        set net [$point getNet]
    }
    return $point
}

set old_nets {}
foreach name $new_registers {
    set flop [dict get $register_cells $name]
    set net [build_net [dict get $new_pins $name D] [$flop getLocation]]
    connect_pin [$flop findITerm D] $net
}
foreach item $changed {
    lassign $item term new_net
    set point [rewire_point $term]
    if {[string match *BTerm* $point]} {
        set place [driver_place [$point getNet]]
    } else {
        set place [[$point getInst] getLocation]
    }
    set net [build_net $new_net $place]
    set old [$point getNet]
    lappend old_nets $old
    touch $old
    $point disconnect
    $point connect $net
    touch $net
}

# dead gates
# Gates left without a load are removed back through their cones. Registers,
# macros, spares and cells marked dont_touch stay.
set swept {}
proc sweep {net} {
    if {$net eq "NULL" || [$net isSpecial]} return
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        incr loads -1
    }
    if {$loads > 0} return
    if {$driver eq "NULL"} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::swept "[$inst getName] [$master getName]"
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        touch $input
        sweep $input
    }
}
foreach net $old_nets {
    sweep $net
}

# placement of the new cells
# The changed registers lie in the lookup stage and the drain, and the new
# rows bits are read by the drop stage's comparison: the cones reach from the
# ingress (x = 18 to 44 um) to the drop stage's registers and the strip, 130
# to 170 um apart. With the new cells in the strip, the routed patch broke the
# slew limit by up to 585 ps and setup by 234 ps (runs/eco.rst), so each new
# cell goes to the mean place of the pins on its nets, in passes, the frozen
# cells standing fixed, as a global placer would put it; legalization then
# finds it free sites nearby. Pins of other new cells weigh
# ECO_CLUSTER_WEIGHT times as much as frozen ones: with equal weights the
# 12-bit comparison's chain spread evenly over the 130 um between its ends,
# every link of it took a buffer, and the routed chain missed setup by 29 ps.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc relax {} {
    set block $::block
    set core [$block getCoreArea]
    set dbu $::dbu
    set new {}
    foreach inst $::added {
        dict set new [$inst getName] 1
    }
    for {set pass 0} {$pass < 400} {incr pass} {
        set moved 0.0
        foreach inst $::added {
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    lassign [pin_center $other] px py
                    set weight [expr {[dict exists $new [[$other getInst] getName]] ? $::env(ECO_CLUSTER_WEIGHT) : 1}]
                    set x [expr {$x + $weight * $px}]
                    set y [expr {$y + $weight * $py}]
                    incr count $weight
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count == 0} continue
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set nx [expr {round(min(max($x / $count - $width / 2.0, [$core xMin]), [$core xMax] - $width))}]
            set ny [expr {round(min(max($y / $count - $height / 2.0, [$core yMin]), [$core yMax] - $height))}]
            lassign [$inst getLocation] ox oy
            set moved [expr {$moved + abs($nx - $ox) + abs($ny - $oy)}]
            $inst setLocation $nx $ny
        }
        if {$moved < [llength $::added] * $dbu / 100.0} break
    }
    return [expr {$pass + 1}]
}
puts "eco: new cells placed at the mean of their pins in [relax] passes"

# spares for the new cells
# A new cell whose place lies within ECO_SPARE_REACH_UM of a spare of the
# same function hands its connections to that spare and is removed; the
# others are placed again around the spares taken.
set swapped 0
foreach inst $added {
    if {[is_register [$inst getMaster]]} continue
    set spare [take_spare [cell_function [[$inst getMaster] getName]] [$inst getLocation] $spare_reach]
    if {$spare eq "NULL"} continue
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        set target [$spare findITerm $pin]
        if {$target eq "NULL"} {
            error "spare [$spare getName] has no pin $pin of [$inst getName]"
        }
        $iterm disconnect
        connect_pin $target $net
    }
    lappend reused $spare
    set added [lsearch -all -inline -not -exact $added $inst]
    odb::dbInst_destroy $inst
    incr swapped
}
puts "eco: $swapped new cells handed to spares within $::env(ECO_SPARE_REACH_UM) um"
puts "eco: new cells placed again in [relax] passes"

# supplies of the cells that changed hands
# global_connect skips cells marked dont_touch, and the spares that were
# taken have lost the mark.
global_connect

# electrical repair of the patch
# The patch's nets run from the strip to the lookup stage and the ingress
# (x = 18 to 44 um), the drop stage's registers and the drain's output port,
# 60 to 170 um away. Routed without repair, they broke the slew limit by up
# to 585 ps and setup by 234 ps (runs/eco.rst). A frozen driver may not be
# sized, and a spare that was taken keeps its size too, so each net that
# reaches further than ECO_BUFFER_REACH_UM gets a buffer at its driver, which
# takes the far loads: on a frozen driver's net the patch's loads, on a patch
# cell's net every load that far away. The resizer's own repair_design is not
# used: it stops on a load pin of a cell that must keep its size (RSZ-3006).
# The new cells are then sized for setup, with every cell and net of the
# frozen layout marked dont_touch for that step only.
set patch_cells {}
foreach inst [concat $added $reused] {
    dict set patch_cells [$inst getName] 1
}
set reach [expr {round($::env(ECO_BUFFER_REACH_UM) * $dbu)}]
set long_reach [expr {round($::env(ECO_LONG_REACH_UM) * $dbu)}]
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set buffered {}
set buffer_count 0
# Buffers on a frozen driver's net keep their size through the sizing step
# and their RVT cell, so that the frozen net gains no more than one small
# input. Each is placed at the frozen pin of the net (its driver or one of
# its loads) that lies nearest the patch's loads, where the frozen wire
# already runs, and a patch load within reach of a frozen pin is connected
# there with no buffer. In the first routed build the buffer stood at the
# driver and the sizing step made it a BUFx10: the frozen net, 97 um long,
# was routed again and broke the slew limit (runs/eco.rst, Timing).
set frozen_side_buffers {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set from [pin_place $driver]
    set frozen_driver [expr {![dict exists $patch_cells [[$driver getInst] getName]]}]
    set taps [list $from]
    if {$frozen_driver} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || $iterm eq $driver} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getType] eq "CORE_SPACER"} continue
            if {![dict exists $patch_cells [$load getName]]} {
                lappend taps [pin_place $iterm]
            }
        }
    }
    set far {}
    set far_places {}
    set any_far 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $driver} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getType] eq "CORE_SPACER"} continue
        set place [pin_place $iterm]
        if {$frozen_driver} {
            if {![dict exists $patch_cells [$load getName]]} continue
            set gap [tcl::mathfunc::min {*}[lmap tap $taps {distance $tap $place}]]
            lappend far $iterm
            lappend far_places $place
            if {$gap > $reach} {
                set any_far 1
            }
        } elseif {[distance $from $place] > $reach} {
            lappend far $iterm
            lappend far_places $place
            set any_far 1
        }
    }
    if {!$any_far || ![llength $far]} continue
    set at $from
    if {$frozen_driver} {
        # the frozen pin nearest the patch loads' mean place
        set mx 0
        set my 0
        foreach place $far_places {
            incr mx [lindex $place 0]
            incr my [lindex $place 1]
        }
        set centre [list [expr {$mx / [llength $far_places]}] [expr {$my / [llength $far_places]}]]
        set best {}
        foreach tap $taps {
            if {$best eq {} || [distance $tap $centre] < [distance $best $centre]} {
                set best $tap
            }
        }
        set at $best
    }
    set farthest [tcl::mathfunc::max {*}[lmap place $far_places {distance $at $place}]]
    set cell [expr {$farthest > $long_reach ? $::env(ECO_LONG_BUFFER) : $::env(ECO_BUFFER)}]
    set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lassign $at x y
    set buffer_name eco_buffer_$buffer_count
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name eco_buffer_net_$buffer_count
    # With a single load pin the command names the buffer itself, so the
    # buffer is found as the new driver of the first load.
    set inst NULL
    set output [[[lindex $far 0] getNet] getFirstOutput]
    if {$output ne "NULL"} {
        set inst [$output getInst]
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell || [$inst getName] ne $buffer_name && [$block findInst $buffer_name] ne "NULL"} {
        error "insert_buffer made no $cell before the loads of net $name"
    }
    if {[$inst getName] ne $buffer_name} {
        $inst rename $buffer_name
    }
    lappend added $inst
    if {$frozen_driver} {
        dict set frozen_side_buffers $buffer_name 1
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend buffered "$name [llength $far] [format %.1f [expr {double($farthest) / $dbu}]] $cell[expr {$frozen_driver ? { frozen-driver} : {}}]"
    incr buffer_count
}
puts "eco: $buffer_count buffers inserted on nets that reach further than $::env(ECO_BUFFER_REACH_UM) um"

set marked_insts {}
set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    set keep_size [expr {![dict exists $new_names [$inst getName]] || [dict exists $frozen_side_buffers [$inst getName]]}]
    if {$keep_size && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked_insts $inst
    }
}
set marked_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked_nets $net
    }
}
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 10 -setup_margin $::env(ECO_PATCH_SETUP_MARGIN_PS) \
    -sequence "sizeup,vt_swap" -skip_buffering -skip_pin_swap -skip_gate_cloning
# The new cells are few (about 250 of 228,000), and the comparison's chain
# of eleven MAJ cells runs about 20 ps a link faster in SLVT, so each new
# cell takes its SLVT twin where the library has one.
set slvt 0
foreach inst $added {
    if {[dict exists $frozen_side_buffers [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name all base vt]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}
puts "eco: $slvt new cells swapped to SLVT"
estimate_parasitics -placement
puts "eco: setup at placement estimates after sizing"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells {eco_cell_* eco_buffer_*}] -filter "direction == output"] \
    -format end -group_path_count 5
foreach inst $marked_insts {
    $inst setDoNotTouch 0
}
foreach net $marked_nets {
    $net setDoNotTouch 0
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect

# legalization
# Fillers make room, and every cell of the frozen layout is locked, so that
# only the new cells move. Fillers that no new cell covers then return under
# their own names and places.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set covered {}
foreach inst $added {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set filler_removed 0
foreach filler $fillers {
    lassign $filler name master orient location status
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $covered {
        lassign $box bx0 by0 bx1 by1
        if {$x_end > $bx0 && $x < $bx1 && $y_end > $by0 && $y < $by1} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    } else {
        incr filler_removed
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# nets to route again
set rerouted 0
dict for {name net} $touched {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}

set summary [open $reports/eco_summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel "changed register inputs and ports: [llength $changed]"
    puts $channel "new registers: [llength $new_registers]"
    puts $channel "spares reused: [llength $reused]"
    puts $channel "cells added: [llength $added]"
    puts $channel "cells removed: [llength $swept]"
    puts $channel "fillers removed under new cells: $filler_removed"
    puts $channel "nets rerouted: $rerouted"
    if {[llength $added] == 0 && [llength $swept] == 0} {
        puts $channel "metal-only: yes"
    } else {
        puts $channel "metal-only: no"
    }
}
foreach inst $reused {
    puts $summary "reused [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $added {
    puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $swept {
    puts $summary "removed $item"
}
foreach inst $added {
    set kinds([cell_function [[$inst getMaster] getName]]) 1
}
puts $summary "functions without a spare: [lsort [array names kinds]]"
foreach line $buffered {
    puts $summary "buffered $line"
}
close $summary

# edited design
# Routing runs in a scratch design of its own (eco/scripts/eco_route_held.tcl).
# Routed on this database, in this session or a fresh one, the router counted
# about 1,200 shorts that it could not repair between nets that the patch never
# touched, at places where the database holds no wire of one of them
# (runs/eco.rst).
set list [open $reports/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $list $name
}
close $list
write_db $::env(FLOW_DIR)/eco_edit.odb
write_def $::env(FLOW_DIR)/eco_edit.def
