ECO_DIR ?= build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_CONFIG = signoff/yucay_gemv_eco.toml
ECO_JOBS ?= 4

# patched copy of the tree
# The copy is refreshed from the work tree every time and the patches are applied to
# the fresh files, so a patch never lands twice and the frozen files stay untouched.
.PHONY: eco-tree
eco-tree:
	mkdir -p $(ECO_TREE)
	rsync -a --delete --exclude /build --exclude /.git ./ $(ECO_TREE)/
	cd $(ECO_TREE) && patch -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	cd $(ECO_TREE) && patch -p1 --quiet --no-backup-if-mismatch < eco/tb.patch

# testbench on the patched RTL
.PHONY: eco-bench
eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only design,bench -j $(ECO_JOBS) --out $(ECO_DIR)/signoff/bench

# function checks of the eco design
.PHONY: eco-function
eco-function: eco-tree
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(ECO_JOBS) --out $(ECO_DIR)/signoff/function

# layout of the eco design
ECO_FLOW ?= $(ECO_DIR)/flow
ECO_FROZEN_DB ?= build/flow/final.odb
ECO_FROZEN_SPEF ?= $(basename $(ECO_FROZEN_DB)).spef
ECO_THREADS ?= 4

# synthesis of the patched RTL
# The tree's own flow makes it, so the settings and the cells kept out of
# synthesis are exactly those of the frozen design.
.PHONY: eco-synth
eco-synth: eco-tree
	$(MAKE) -C $(ECO_TREE) --no-print-directory synth FLOW_DIR=$(abspath $(ECO_FLOW)) NUM_CORES=$(ECO_THREADS)

# registers that the patch changes
# Synthesis restructures logic far from the patch, so the netlists alone
# differ at thousands of registers. The RTL of both trees is compared by
# proof, register by register, and the layout stage copies only the cones
# of the registers listed here and of those that synthesis adds.
ECO_CHANGED = $(ECO_FLOW)/eco_changed.txt

# The proof takes minutes, so it is skipped while both trees and the script
# hash as before.
.PHONY: eco-compare
eco-compare: eco-tree
	mkdir -p $(ECO_FLOW)
	hash=$$(cat rtl/*.v $(ECO_TREE)/rtl/*.v eco/scripts/eco_compare.tcl | sha1sum); \
	if [ -f $(ECO_CHANGED) ] && [ "$$hash" = "$$(cat $(ECO_CHANGED).hash 2>/dev/null)" ]; then exit 0; fi; \
	rm -f $(ECO_CHANGED) $(ECO_CHANGED).hash; \
	ECO_CHANGED=$(ECO_CHANGED) ECO_FROZEN_RTL='rtl/*.v' ECO_RTL='$(ECO_TREE)/rtl/*.v' DESIGN_NAME=yucay_gemv \
		ECO_MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
		$(TIME) yosys -q -l $(ECO_FLOW)/eco_compare.log -c eco/scripts/eco_compare.tcl && \
	echo "$$hash" > $(ECO_CHANGED).hash
	cat $(ECO_CHANGED)

# layout stage on the frozen database
# Three processes: the edit (cone copy onto the spares, new cells legalized in
# the drop stage's strip, dead gates removed), the routing of the touched nets
# with fill and the final views, and the extraction with the reports. The GDS
# is streamed from the final DEF in the ECO folder by the same rule as the
# frozen design's. Detailed routing loads the whole die with its wires,
# however few nets it routes, and reached 35 GB on 6 threads, so the stage
# needs the memory of a layout run.
ECO_ORFS = $(ORFS) FLOW_DIR=$(abspath $(ECO_FLOW)) WORK_HOME=$(abspath $(ECO_FLOW))/orfs NUM_CORES=$(ECO_THREADS)

.PHONY: eco-edit eco-layout
eco-edit: eco-synth eco-compare
	@test -f $(ECO_FROZEN_DB) || { echo "no frozen database $(ECO_FROZEN_DB)"; exit 1; }
	rm -f $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/reports/eco_access.txt $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.gds
	$(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout \
		ECO_FROZEN_DB=$(abspath $(ECO_FROZEN_DB)) ECO_FROZEN_SPEF=$(abspath $(ECO_FROZEN_SPEF)) \
		ECO_NETLIST=$(abspath $(ECO_FLOW))/1_synth.v ECO_CHANGED=$(abspath $(ECO_CHANGED)) \
		ECO_SCAN_PORTS='scan_out*'
	@test -f $(ECO_FLOW)/eco_edit.def

# A run that stops on a pin without access lists that pin's net, and the next
# run routes it with the touched nets; three runs at most.
eco-layout: eco-edit
	for run in 1 2 3; do \
	  $(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$run && break; \
	  test -s $(ECO_FLOW)/reports/eco_access.txt || exit 1; \
	  test $$run -lt 3 || exit 1; \
	done
	@test -f $(ECO_FLOW)/final.odb
	$(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	@test -f $(ECO_FLOW)/final.spef
	$(MAKE) --no-print-directory eco-gds

.PHONY: eco-gds
eco-gds:
	ln -sfn final.def $(ECO_FLOW)/6_final.def
	$(TIME) $(ECO_ORFS) RESULTS_DIR=$(abspath $(ECO_FLOW)) do-klayout_tech do-klayout do-gds-merged
	mv $(ECO_FLOW)/6_1_merged.gds $(ECO_FLOW)/final.gds
	rm -f $(ECO_FLOW)/6_final.def

# picture of the patch: spares taken in the first highlight colour, new cells
# in the second
.PHONY: eco-image
eco-image:
	cd $(ECO_FLOW) && FLOW_DIR=$(abspath $(ECO_FLOW)) ECO_IMAGE=$(abspath $(ECO_FLOW))/eco_cells.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PROJECT_ROOT)/eco/scripts/eco_image.tcl
