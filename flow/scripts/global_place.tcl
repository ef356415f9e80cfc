set input 2_6_scan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Density limits are soft blockages. Global placement keeps their density,
# and the legalizer, which would take any other blockage as hard, ignores them.
proc limit_density {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
    $blockage setSoft
}

# pin channels
# The channel right of each mirrored bank holds the registers and hold
# buffers that serve the pins of the banks on both sides, so it stays half
# empty for routing.
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    limit_density [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $channel - $halo}] [expr {[$box yMax] + $halo}] 50
}

# drop stage
# The outlier unit's drop stage stands in the middle band, beside the
# accumulator banks. Its density stays low so that the out-of-range row check
# of the coming change and its spare cells fit there.
set acc_left [[$block getDieArea] xMax]
set acc_bottom [[$block getDieArea] yMax]
set acc_top 0
foreach inst $macros {
    if {![string match *u_acc_banks* [$inst getName]]} continue
    set box [$inst getBBox]
    set acc_left [expr {min($acc_left, [$box xMin])}]
    set acc_bottom [expr {min($acc_bottom, [$box yMin])}]
    set acc_top [expr {max($acc_top, [$box yMax])}]
}
set drop_right [expr {$acc_left - $halo}]
set drop_left [expr {$drop_right - round($::env(DROP_STAGE_WIDTH_UM) * $dbu)}]
limit_density $drop_left $acc_bottom $drop_right $acc_top $::env(DROP_STAGE_DENSITY)

global_placement -density $::env(PLACE_DENSITY)

# scan chains
# Flops are ordered along a serpentine through horizontal bands, and the
# order is cut into equal chains, so that each chain keeps to a few bands.
set chains $::env(SCAN_CHAINS)
set bands [expr {2 * $chains}]
set die_height [[$block getDieArea] yMax]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, $y * $bands / $die_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend flops [list $band $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low. The chain's last QN drives it instead, and a
    # tie cell left without loads goes.
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $chain has [llength $members] flops"
}

# Once the chains are stitched, an unclocked register or an unconstrained
# port or endpoint stops the flow.
if {![check_setup -verbose]} {
    error "the constraints leave paths unchecked"
}

write_db $::env(FLOW_DIR)/3_1_global_place.odb
