proc read_macros {} {
    foreach lib $::env(ECO_MACRO_LIBS) {
        yosys read_liberty -lib $lib
    }
}

# both RTL trees, flat
foreach {design files} [list frozen $::env(ECO_FROZEN_RTL) eco $::env(ECO_RTL)] {
    read_macros
    yosys read_verilog -sv {*}[glob {*}$files]
    yosys hierarchy -top $::env(DESIGN_NAME)
    yosys proc
    yosys memory
    yosys flatten
    yosys hierarchy -top $::env(DESIGN_NAME)
    yosys opt_clean
    yosys rename $::env(DESIGN_NAME) $design
    yosys design -stash $design
}
read_macros
yosys design -copy-from frozen -as frozen frozen
yosys design -copy-from eco -as eco eco

# cut points
# Only ports, register outputs and the pins of cells that the RTL
# instantiates (macros, clock gates) keep their names, so that each proof
# covers exactly one register's next state, one output or one pin.
foreach design {frozen eco} {
    yosys select -set keep $design/x:* $design/t:\$*dff* %co:+\[Q\] $design/c:* $design/t:\$* %d %co %u %u
    yosys rename -hide $design/w:* @keep %d
}
yosys tee -q -o $::env(ECO_CHANGED).registers select -list frozen/t:\$*dff* %co:+\[Q\] frozen/w:* %i

yosys equiv_make frozen eco equiv
yosys hierarchy -top equiv
yosys equiv_struct
yosys equiv_simple
yosys tee -q -o $::env(ECO_CHANGED).status equiv_status

# Each unproven point is written as a register bit or another signal, in
# the form the synthesis netlist gives its flop names.
set file [open $::env(ECO_CHANGED).registers]
set registers {}
foreach line [split [read $file] \n] {
    if {[regexp {^[^/]+/(.+)$} $line -> name]} {
        dict set registers [string trimleft $name \\] 1
    }
}
close $file
set file [open $::env(ECO_CHANGED).status]
set status [read $file]
close $file
set output [open $::env(ECO_CHANGED) w]
foreach line [split $status \n] {
    if {![regexp {Unproven \$equiv \S+ (\S+)( \[([0-9]+)\])? } $line -> wire - bit]} continue
    set wire [string trimleft $wire \\]
    regsub {_gold$} $wire {} wire
    set kind [expr {[dict exists $registers $wire] ? "register" : "signal"}]
    if {$bit ne ""} {
        append wire "\[$bit\]"
    }
    puts $output "$kind $wire"
}
close $output
