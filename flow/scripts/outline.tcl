# inner corner of the L, in database units: the right end of its top edge
# and the top end of its right edge
proc notch_corner {polygon} {
    set points [$polygon getPoints]
    set xs {}
    set ys {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend xs [$point getX]
        lappend ys [$point getY]
    }
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_max [tcl::mathfunc::max {*}$ys]
    set arm_right 0
    set band_top 0
    foreach x $xs y $ys {
        if {$y == $y_max} { set arm_right [expr {max($arm_right, $x)}] }
        if {$x == $x_max} { set band_top [expr {max($band_top, $y)}] }
    }
    return [list $arm_right $band_top]
}
