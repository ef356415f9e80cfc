read_db $::env(FLOW_DIR)/final.odb

# The view is drawn by the GUI once it is up, as the flow's own image
# script does it.
proc draw_patch {} {
    set block [ord::get_db_block]
    set area {}
    set file [open $::env(FLOW_DIR)/reports/eco_summary.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^(reused|added) (\S+)} $line -> kind name]} {
            gui::highlight_inst $name [expr {$kind eq "reused" ? 0 : 1}]
            set box [[$block findInst $name] getBBox]
            lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    close $file

    # the patch's box with 20 um around it, in microns
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + $margin}]
    set view [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]

    # cells and macros only, since wires and fill would hide the patch
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    save_image -area $view -resolution [expr {([lindex $view 3] - [lindex $view 1]) / 1000.0}] $::env(ECO_IMAGE)
}
gui::show draw_patch false
