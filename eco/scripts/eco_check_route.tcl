# router's checker on the spliced ECO design
# In the scratch design the untouched nets are special wires, and the detailed
# router does not check corner spacing between a wire that it routes and a
# special one: the first routed build ended with no router violation, yet 141
# corner-spacing markers between rerouted and held nets (runs/eco.rst,
# Routing). Here the spliced design, in which every net is an ordinary routed
# net again, is read afresh and the router's checker runs over the die. Its
# report has the format of the router's own, so eco/scripts/eco_release.py
# lists the held nets that stand in a marker with a rerouted one, and the next
# routing run routes them too. The checker run bare over the die also leaves
# false markers at the edges of its tiles (one on the kit's own small example
# design vanished when checked again in a box around it), so the count here is
# an upper bound; a marker between two held nets releases nothing, and
# sign-off's routing check judges the result.
#
# Windows: the checker keeps the workers of every tile of its box until the
# box is done, and over the whole die of this design it passed 49 GB and was
# killed. It runs here window by window (ECO_CHECK_WINDOW_TILES tiles of seven
# global-routing cells a side, the checker's own tile), one box after the
# other in one session, and the reports are merged. Every window of the die is checked; the log
# lists each window with its markers, and the run fails if a window's report
# is missing.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
set_thread_count $::env(DETAILED_ROUTE_THREADS)
set report $::env(ECO_CHECK_REPORT)
file delete -force $report
foreach old [glob -nocomplain $report.window*] {
    file delete -force $old
}

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "the spliced design has no global-routing cell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "the global-routing cell grid has fewer than two lines in x or y"
}
set tiles 16
if {[info exists ::env(ECO_CHECK_WINDOW_TILES)] && $::env(ECO_CHECK_WINDOW_TILES) ne ""} {
    set tiles $::env(ECO_CHECK_WINDOW_TILES)
}
set step [expr {7 * $tiles}]
# Each window is checked in a box one tile wider on every side, and a marker
# that two boxes report is kept once. A tile's worker can report a marker
# outside its own tile, and the checker keeps only the markers inside its box:
# on the example design four markers that the whole-die check gives came from
# the worker of a tile 4 um away, and a box of one tile around them, without
# that tile, gave none. The wider box keeps such markers where the tile that
# reports them lies within one tile of the window; farther ones can be lost,
# and sign-off's routing check reads the whole design.
set margin [expr {7 * ([lindex $xs 1] - [lindex $xs 0])}]

# window edges on the grid lines, every $step cells, and the die's edges
proc edges {lines step low high} {
    set result [list $low]
    for {set i $step} {$i < [llength $lines]} {incr i $step} {
        set line [lindex $lines $i]
        if {$line > $low && $line < $high} {
            lappend result $line
        }
    }
    lappend result $high
    return $result
}
set xedges [edges $xs $step [$die xMin] [$die xMax]]
set yedges [edges $ys $step [$die yMin] [$die yMax]]
set windows [expr {([llength $xedges] - 1) * ([llength $yedges] - 1)}]
puts "eco: checker in $windows windows of $tiles x $tiles tiles"

set seen [dict create]
set merged {}
set index 0
for {set i 0} {$i < [llength $xedges] - 1} {incr i} {
    for {set j 0} {$j < [llength $yedges] - 1} {incr j} {
        incr index
        set box [list [lindex $xedges $i] [lindex $yedges $j] \
                     [lindex $xedges [expr {$i + 1}]] [lindex $yedges [expr {$j + 1}]]]
        lassign $box x1 y1 x2 y2
        set check [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
                       [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
        set part $report.window$index
        set start [clock seconds]
        drt::check_drc -box $check -output_file $part
        if {![file exists $part]} {
            error "the router's checker wrote no report for window $index ($box)"
        }
        set file [open $part]
        set text [read $file]
        close $file
        set count 0
        set new 0
        # each marker is three lines: its type, its sources and its box
        foreach {all} [regexp -all -inline -line {^violation type:.*\n.*\n.*bbox = .*$} $text] {
            incr count
            if {![dict exists $seen $all]} {
                dict set seen $all 1
                lappend merged $all
                incr new
            }
        }
        set lines [regexp -all -line {^violation type:} $text]
        if {$lines != $count} {
            error "window $index: $lines markers in the report, $count of them read"
        }
        puts "eco: window $index of $windows ($box): $count markers, $new new, [expr {[clock seconds] - $start}] s"
        file delete -force $part
    }
}
set file [open $report w]
foreach marker $merged {
    puts $file $marker
}
close $file
puts "eco: the router's checker left [llength $merged] markers on the spliced design"

# markers within 50 nm of an edge of the checker's tiles (every seven cells
# of the grid), where it also reports false ones, and the others: on the
# splice of the design's second routing run 1,300 of 1,415 markers lay 0 to
# 36 nm from such an edge, most of them between two held nets, whose wires
# are the frozen design's, which sign-off's routing check passed
set dbu [$block getDbUnitsPerMicron]
set near [expr {round(0.05 * $dbu)}]
proc on_line {low high lines} {
    global near
    foreach line $lines {
        if {$low - $near <= $line && $line <= $high + $near} {
            return 1
        }
    }
    return 0
}
set xlines {}
for {set i 0} {$i < [llength $xs]} {incr i 7} {
    lappend xlines [lindex $xs $i]
}
set ylines {}
for {set i 0} {$i < [llength $ys]} {incr i 7} {
    lappend ylines [lindex $ys $i]
}
set edge 0
foreach marker $merged {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker all x1 y1 x2 y2]} {
        error "a marker's box could not be read: $marker"
    }
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    set y2 [expr {round($y2 * $dbu)}]
    if {[on_line $x1 $x2 $xlines] || [on_line $y1 $y2 $ylines]} {
        incr edge
    }
}
puts "eco: $edge of them lie within 50 nm of an edge of the checker's tiles, [expr {[llength $merged] - $edge}] farther"
