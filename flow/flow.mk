FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
NUM_CORES ?= 8

PROJECT_ROOT := $(CURDIR)
SIGNOFF_SDC ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC

include flow/config.mk

# The platform sets DONT_USE_CELLS with '=', so only make's command line can
# add DFFHQx4, which Yosys would otherwise pick for every flop and which has no
# scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR))/orfs \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	FLOW_DIR=$(abspath $(FLOW_DIR)) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS = $(abspath $(FLOW_DIR))/orfs/results/asap7/yucay_gemv/base
TIME = env time -f '$@: %e s, %M KB peak'

# content stamps
# A stage is redone when the hash of its inputs changes: its files, the
# settings it reads and the hash of the stage before it. Dates play no part.
hash = $(firstword $(shell cat $(1) | { cat; echo '$(2)'; } | sha1sum))
settings = $(foreach name,$(1),$(name)=$($(name)))
missing = $(if $(wildcard $(1)),,FORCE)

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_SETTINGS = DESIGN_NAME CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS ABC_AREA SYNTH_HIERARCHICAL DONT_USE_CELLS
SYNTH_HASH := $(call hash,$(RTL_FILES) flow/yucay_gemv.sdc,$(call settings,$(SYNTH_SETTINGS)))
SYNTH_STAMP = $(FLOW_DIR)/stamps/1_synth.$(SYNTH_HASH)

.PHONY: synth
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP): $(call missing,$(FLOW_DIR)/1_synth.v)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS) clean_synth
	$(TIME) $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(abspath $(FLOW_DIR))/orfs/reports/asap7/yucay_gemv/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	mkdir -p $(dir $@) && rm -f $(FLOW_DIR)/stamps/1_synth.* && touch $@

# own stages
# stage name, script, the stage before, settings it reads, further inputs
# The thread count is a setting of every stage, since placement and routing
# results depend on it.
define stage
$(1)_HASH := $$(call hash,flow/scripts/$(2) $(5),$$($(3)_HASH) $$(call settings,$(4) NUM_CORES))
$(1)_STAMP = $$(FLOW_DIR)/stamps/$(1).$$($(1)_HASH)

.PHONY: $(1)
$(1): $$($(1)_STAMP)

$$($(1)_STAMP): $$(call missing,$$(FLOW_DIR)/$(1).odb) | $$($(3)_STAMP)
	rm -f $$(FLOW_DIR)/$(1).odb
	$$(TIME) $$(ORFS) run RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(1)
	@test -f $$(FLOW_DIR)/$(1).odb
	mkdir -p $$(dir $$@) && rm -f $$(FLOW_DIR)/stamps/$(1).* && touch $$@
endef

$(eval $(call stage,2_1_floorplan,floorplan.tcl,SYNTH,CELL_AREA_UM2 CORE_UTILIZATION OUTLINE_ASPECT CORE_MARGIN_UM NOTCH_WIDTH NOTCH_HEIGHT))
$(eval $(call stage,2_2_macros,macros.tcl,2_1_floorplan,MACRO_CHANNEL_UM MACRO_HALO_UM LEFT_STRIP_UM))
$(eval $(call stage,2_3_pins,pins.tcl,2_2_macros,PIN_LENGTH_UM PIN_CORNER_UM,flow/scripts/outline.tcl))
$(eval $(call stage,2_4_taps,taps.tcl,2_3_pins,TAP_DISTANCE_UM MACRO_HALO_UM))
$(eval $(call stage,2_5_pdn,pdn.tcl,2_4_taps,MESH_PITCH_UM MESH_WIDTH_UM MESH_OFFSET_UM MACRO_HALO_UM))
$(eval $(call stage,2_6_scan,scan.tcl,2_5_pdn,))
$(eval $(call stage,3_1_global_place,global_place.tcl,2_6_scan,PLACE_DENSITY MACRO_CHANNEL_UM DROP_STAGE_WIDTH_UM DROP_STAGE_DENSITY DRAIN_FENCE_DENSITY DRAIN_FENCE_BIN_UM SPARE_GROUPS SPARE_CELLS SPARE_VT SPARE_FLOP SCAN_CHAINS MACRO_HALO_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/scripts/scan_chains.tcl flow/yucay_gemv.sdc constraints/common.sdc))
$(eval $(call stage,3_2_detail_place,detail_place.tcl,3_1_global_place,MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/yucay_gemv.sdc constraints/common.sdc))

$(eval $(call stage,4_1_cts,cts.tcl,3_2_detail_place,CTS_BUFFER CTS_WIRE_RESISTANCE CTS_WIRE_CAPACITANCE CTS_DELAY_CELL CTS_DELAY_PS CTS_TRIM_CELL CTS_TRIM_DELAY_PS CTS_BALANCE_PASSES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_FANOUT CTS_GATE_CELL SCAN_CHAINS SETUP_SLACK_MARGIN_PS HOLD_SLACK_MARGIN_PS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/scripts/scan_chains.tcl flow/scripts/clock_report.tcl flow/scripts/clock_balance.tcl flow/yucay_gemv.sdc constraints/common.sdc))
$(eval $(call stage,5_1_global_route,global_route.tcl,4_1_cts,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER M2_ROUTING_ADJUSTMENT UPPER_ROUTING_ADJUSTMENT SETUP_SLACK_MARGIN_PS HOLD_SLACK_MARGIN_PS DONT_USE_CELLS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/scripts/clock_report.tcl flow/yucay_gemv.sdc constraints/common.sdc))

$(eval $(call stage,5_2_detail_route,detail_route.tcl,5_1_global_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_THREADS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/yucay_gemv.sdc constraints/common.sdc))

# repair round on the routed database
# Slew, setup and hold are repaired once more on extracted wires, and only
# the nets of new, moved or resized cells are routed again.
$(eval $(call stage,5_3_eco,eco.tcl,5_2_detail_route,SETUP_SLACK_MARGIN_PS ECO_HOLD_MARGIN_PS CLOCK_TRIM_PS CTS_DELAY_PS CTS_DELAY_CELL CTS_TRIM_CELL CTS_TRIM_DELAY_PS DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_THREADS DONT_USE_CELLS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/scripts/clock_trim.tcl flow/yucay_gemv.sdc constraints/common.sdc))
# second repair round, on the extraction of the final routing: clock sinks
# far from their leaf buffer, late leaves and the leaves' offsets, slew,
# setup and hold; the whole design is routed again
$(eval $(call stage,5_4_eco,eco_final.tcl,5_3_eco,ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN ECO_FINAL_HOLD_MARGIN_PS ECO_SRAM_HOLD_MARGIN_PS CLOCK_TRIM_PS ECO_FINAL_TRIM_PS CLOCK_SPLIT_UM CTS_DELAY_PS CTS_DELAY_CELL CTS_TRIM_CELL CTS_TRIM_DELAY_PS DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_THREADS DONT_USE_CELLS,flow/scripts/load.tcl flow/scripts/fence.tcl flow/scripts/clock_trim.tcl flow/scripts/clock_fix.tcl flow/yucay_gemv.sdc constraints/common.sdc))
$(eval $(call stage,6_1_fill,fill.tcl,5_4_eco,,flow/scripts/load.tcl flow/scripts/fence.tcl flow/yucay_gemv.sdc constraints/common.sdc))
$(eval $(call stage,final,final.tcl,6_1_fill,,flow/scripts/load.tcl flow/scripts/fence.tcl flow/scripts/clock_report.tcl flow/yucay_gemv.sdc constraints/common.sdc))

# GDS
# The stream is merged by the flow's KLayout script from the final DEF, with
# the technology's LEF paths counted from the DEF's own folder, since a
# stream made elsewhere loses its vias.
GDS_HASH := $(call hash,flow/flow.mk,$(final_HASH))
GDS_STAMP = $(FLOW_DIR)/stamps/gds.$(GDS_HASH)

$(GDS_STAMP): $(call missing,$(FLOW_DIR)/final.gds) | $(final_STAMP)
	rm -f $(FLOW_DIR)/final.gds
	ln -sfn final.def $(FLOW_DIR)/6_final.def
	$(TIME) $(ORFS) RESULTS_DIR=$(abspath $(FLOW_DIR)) do-klayout_tech do-klayout do-gds-merged
	mv $(FLOW_DIR)/6_1_merged.gds $(FLOW_DIR)/final.gds
	rm -f $(FLOW_DIR)/6_final.def
	mkdir -p $(dir $@) && rm -f $(FLOW_DIR)/stamps/gds.* && touch $@

.PHONY: floorplan place cts route gds
floorplan: $(2_6_scan_STAMP)
place: $(3_2_detail_place_STAMP)
cts: $(4_1_cts_STAMP)
route: $(5_2_detail_route_STAMP)
gds: $(GDS_STAMP)

# floorplan and scan targets on the placed design
# skew and insertion delay over the flops and SRAM clock pins, on the
# extracted final database
.PHONY: check-clock
check-clock:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_clock.tcl RUN_LOG_NAME_STEM=check_clock

.PHONY: check-floorplan
# It reads the placed database as it is and does not rebuild it, so that a
# damaged database fails here instead of being placed again.
check-floorplan:
	@test -f $(FLOW_DIR)/3_2_detail_place.odb || { echo "FAIL: no placed database in $(FLOW_DIR)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
