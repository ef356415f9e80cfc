read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# cells by threshold voltage
# Taps, fillers and decaps are left out, since they hold no logic and the
# flow adds them by area. Every other standard cell must name its Vt.
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        error "cell [$inst getName] is a $name, whose Vt is not known"
    }
    incr cells
    if {$vt eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    error "no standard cells in $::env(CHECK_DB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt-share: %d SLVT of %d standard cells, %.1f%%, limit %s%% (%d taps, fillers and decaps left out)" \
    $slvt $cells $share $::env(SLVT_SHARE_MAX) $physical]
if {$share > $::env(SLVT_SHARE_MAX)} {
    error [format "SLVT share %.1f%% is above %s%%" $share $::env(SLVT_SHARE_MAX)]
}
