read_db $::env(FLOW_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# banks by unit and index
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
        error "macro $name carries no bank index"
    }
    if {[string match *u_act_buffer* $name]} {
        dict set macros act $bank $inst
    } elseif {[string match *u_acc_banks* $name]} {
        dict set macros acc $bank $inst
    } else {
        error "macro $name belongs to neither bank group"
    }
}
foreach group {act acc} {
    if {![dict exists $macros $group] || [dict size [dict get $macros $group]] != 8} {
        error "expected 8 banks in $group"
    }
}

# Each group is two rows of four columns at one pitch. Columns 0 and 2 are
# mirrored, so that pins face across the channels between columns 0 and 1 and
# between 2 and 3. The gap between columns 1 and 2 is as wide and holds the
# activation bank arbiter. Bank b sits in row b / 4 and column b % 4, so that
# each pair the dense sweep reads together shares one channel.
set master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL_UM)
set halo $::env(MACRO_HALO_UM)
set column_pitch [expr {$macro_width + $channel}]
set group_width [expr {4 * $macro_width + 3 * $channel}]

# The macros' pins lie on the M4 track pitch (48 nm) from the macro origin,
# so the rows stand on that pitch from the die origin.
set track 0.048
set row_gap [expr {ceil(2 * $halo / $track) * $track}]
set row_pitch [expr {$macro_height + $row_gap}]
set group_bottom [expr {ceil($core_bottom / $track - 1e-6) * $track}]

# activation banks beside the left strip, accumulator banks in the corner
dict set group_left act [expr {$core_left + $::env(LEFT_STRIP_UM)}]
dict set group_left acc [expr {$core_right - $group_width}]
foreach group {act acc} {
    dict for {bank inst} [dict get $macros $group] {
        set column [expr {$bank % 4}]
        set row [expr {$bank / 4}]
        set x [expr {[dict get $group_left $group] + $column * $column_pitch}]
        set y [expr {$group_bottom + $row * $row_pitch}]
        set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
}

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(FLOW_DIR)/2_2_macros.odb
