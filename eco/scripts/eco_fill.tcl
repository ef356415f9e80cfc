# fill and views of the routed ECO design
# A fresh process on the DEF into which eco/scripts/eco_splice.py put the
# touched nets' new wiring. It makes the placement blockages soft again (the
# frozen design has only soft partial ones, which the DEF reader refuses),
# fills the gaps that the edit left, joins the new cells to the supplies with
# the frozen design's rules and writes the final database and netlists.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]

# DEF holds no routing layer range, which the frozen database has (M2 to M7
# for signals) and the floorplan check reads.
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        $blockage setSoft
        incr soft
    }
}
puts "eco: $soft placement blockages soft again"

if {![design_is_routed]} {
    error "nets are left unrouted in the spliced design"
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final_pg.v
