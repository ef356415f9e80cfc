VIEWS_FLOW_DIR ?= build/flow
VIEWS_DESIGN ?= $(if $(filter build/flow,$(VIEWS_FLOW_DIR)),frozen,$(notdir $(patsubst %/flow,%,$(VIEWS_FLOW_DIR))))
VIEWS_DIR = build/views/$(VIEWS_DESIGN)
VIEWS_CONSTRAINTS ?= constraints
VIEWS_THREADS ?= 4
VIEWS_CORNERS = ss tt ff

VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(VIEWS_DIR))/orfs \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	NUM_CORES=$(VIEWS_THREADS)

VIEWS = $(VIEWS_DIR)/yucay_gemv.gds \
	$(VIEWS_DIR)/yucay_gemv.lef \
	$(VIEWS_DIR)/yucay_gemv.v \
	$(VIEWS_DIR)/yucay_gemv_pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/yucay_gemv_$(corner).lib $(VIEWS_DIR)/yucay_gemv_$(corner).spef) \
	$(foreach mode,func shift common,$(VIEWS_DIR)/sdc/$(mode).sdc)

# views builds both designs' views, each by a make of its own:
# build/views/frozen from the frozen flow and build/views/eco from the ECO's.
.PHONY: views views-design
views:
	$(MAKE) --no-print-directory views-design VIEWS_FLOW_DIR=build/flow
	$(MAKE) --no-print-directory views-design VIEWS_FLOW_DIR=$(ECO_FLOW)

views-design: $(VIEWS)

# copies of the flow's results
$(VIEWS_DIR)/yucay_gemv.gds: $(VIEWS_FLOW_DIR)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/yucay_gemv.v: $(VIEWS_FLOW_DIR)/final.v
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/yucay_gemv_pg.v: $(VIEWS_FLOW_DIR)/final_pg.v
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/sdc/%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# parasitics
# The platform's extraction rules hold a single process corner, so the flow's
# one extraction serves SS, TT and FF alike.
$(VIEWS_DIR)/yucay_gemv_%.spef: $(VIEWS_FLOW_DIR)/final.spef
	mkdir -p $(dir $@)
	cp $< $@

# abstract
$(VIEWS_DIR)/yucay_gemv.lef: $(VIEWS_FLOW_DIR)/final.odb flow/scripts/views_lef.tcl flow/scripts/outline.tcl
	mkdir -p $(dir $@)
	rm -f $@
	VIEWS_DB=$(VIEWS_FLOW_DIR)/final.odb VIEWS_LEF=$@ \
		openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/scripts/views_lef.tcl
	@test -f $@

# timing models
$(VIEWS_DIR)/model.sdc: $(VIEWS_CONSTRAINTS)/func.sdc $(VIEWS_CONSTRAINTS)/common.sdc flow/scripts/views_sdc.tcl
	mkdir -p $(dir $@)
	tclsh flow/scripts/views_sdc.tcl $(VIEWS_CONSTRAINTS)/func.sdc $@

# The corners run one after another, so that no more than one session of
# VIEWS_THREADS threads runs at a time.
$(VIEWS_DIR)/yucay_gemv_tt.lib: | $(VIEWS_DIR)/yucay_gemv_ss.lib
$(VIEWS_DIR)/yucay_gemv_ff.lib: | $(VIEWS_DIR)/yucay_gemv_tt.lib

$(VIEWS_DIR)/yucay_gemv_%.lib: $(VIEWS_FLOW_DIR)/final.odb $(VIEWS_DIR)/yucay_gemv_%.spef $(VIEWS_DIR)/model.sdc flow/scripts/views_timing.tcl
	rm -f $@
	VIEWS_CORNER=$* VIEWS_DB=$(abspath $(VIEWS_FLOW_DIR))/final.odb \
		VIEWS_SPEF=$(abspath $(VIEWS_DIR))/yucay_gemv_$*.spef VIEWS_SDC=$(abspath $(VIEWS_DIR))/model.sdc \
		VIEWS_LIB=$(abspath $@) VIEWS_REPORT=$(abspath $(VIEWS_DIR))/clock_$*.txt \
		$(VIEWS_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_$*
	@test -f $@

# pin order for the neighbours
# Pins do not move after placement, so the placed database gives the same
# order as the final one. pin-order rewrites the committed files, and
# pin-order-check fails on any difference from them.
PIN_ORDER_DB ?= $(VIEWS_FLOW_DIR)/3_2_detail_place.odb
PIN_ORDER = PIN_ORDER_DB=$(PIN_ORDER_DB) openroad -exit -no_init -no_splash -threads 1 flow/scripts/pin_order.tcl

.PHONY: pin-order pin-order-check
pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order: no database $(PIN_ORDER_DB)"; exit 1; }
	mkdir -p doc/pins
	PIN_ORDER_DIR=doc/pins $(PIN_ORDER)

pin-order-check:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order-check: FAIL no database $(PIN_ORDER_DB)"; exit 1; }
	rm -rf $(VIEWS_DIR)/pins
	mkdir -p $(VIEWS_DIR)/pins
	PIN_ORDER_DIR=$(VIEWS_DIR)/pins $(PIN_ORDER)
	@diff -r doc/pins $(VIEWS_DIR)/pins && echo "pin-order-check: PASS" \
		|| { echo "pin-order-check: FAIL $(VIEWS_DIR)/pins differs from doc/pins"; exit 1; }
