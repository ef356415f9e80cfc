read_db $::env(FLOW_DIR)/2_5_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and Vt, with D, CLK and QN
# kept. SDFH has only QN, as DFFHQN does, so the function is unchanged and
# each chain inverts at every stage. SE goes to scan_en; SI stays open until
# the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# No other register may stay outside the chains.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
}

global_connect

write_db $::env(FLOW_DIR)/2_6_scan.odb
