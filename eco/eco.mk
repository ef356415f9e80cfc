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

# registers that the patch adds
# The layout stage builds every register that the frozen design lacks on a
# spare flop, so the ECO netlist may add only those of eco/new_registers.txt.
# The frozen names are read from the frozen synthesis netlist, since the flow
# renames no register and adds only spare flops, or from a database.
ECO_FROZEN_REGISTERS ?= $(FLOW_DIR)/1_synth.v
ECO_NEEDED_REGISTERS = eco/new_registers.txt
ECO_FROZEN_NAMES = $(if $(filter %.odb,$(ECO_FROZEN_REGISTERS)),$(ECO_FLOW)/frozen_registers.txt,$(ECO_FROZEN_REGISTERS))

.PHONY: eco-registers
eco-registers: eco-synth
	@test -f $(ECO_FROZEN_REGISTERS) || { echo "no frozen design $(ECO_FROZEN_REGISTERS)"; exit 1; }
ifneq ($(filter %.odb,$(ECO_FROZEN_REGISTERS)),)
	rm -f $(ECO_FROZEN_NAMES)
	ECO_FROZEN_DB=$(abspath $(ECO_FROZEN_REGISTERS)) ECO_FROZEN_LIST=$(abspath $(ECO_FROZEN_NAMES)) \
		openroad -exit -no_init -no_splash eco/scripts/eco_frozen_registers.tcl
endif
	python3 eco/scripts/eco_registers.py --frozen $(ECO_FROZEN_NAMES) --eco $(ECO_FLOW)/1_synth.v --needed $(ECO_NEEDED_REGISTERS)

# layout stage on the frozen database
# Processes of their own: the edit (cone copy onto the spares, new cells
# legalized in the drop stage's strip, dead gates removed), the routing of the
# touched nets in a scratch design with the splice of their wiring, the fill
# with the final views, and the extraction with the reports. The GDS is
# streamed from the final DEF in the ECO folder by the same rule as the frozen
# design's. The scratch design's detailed routing reached 21 GB on 12 threads.
ECO_ORFS = $(ORFS) FLOW_DIR=$(abspath $(ECO_FLOW)) WORK_HOME=$(abspath $(ECO_FLOW))/orfs NUM_CORES=$(ECO_THREADS)

# The patch's repair works on placement estimates, which read setup up to
# 30 ps away from the routed figures on this design, and on slews that
# routing lengthens: both get a margin.
ECO_PATCH_SETUP_MARGIN_PS ?= 40
# A net of the patch that reaches further than ECO_BUFFER_REACH_UM from its
# driver gets a buffer there, the larger one beyond ECO_LONG_REACH_UM.
ECO_BUFFER_REACH_UM ?= 25
ECO_LONG_REACH_UM ?= 60
ECO_BUFFER ?= BUFx4_ASAP7_75t_R
ECO_LONG_BUFFER ?= BUFx8_ASAP7_75t_R
# A spare gate serves only within ECO_SPARE_REACH_UM of the place where its
# output is read.
ECO_SPARE_REACH_UM ?= 30
# New cells are drawn together: a pin of a new cell weighs this many times a
# frozen one in their placement.
ECO_CLUSTER_WEIGHT ?= 8
ECO_LAYOUT_SETTINGS = ECO_CLUSTER_WEIGHT=$(ECO_CLUSTER_WEIGHT) ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) ECO_PATCH_SETUP_MARGIN_PS=$(ECO_PATCH_SETUP_MARGIN_PS) ECO_BUFFER_REACH_UM=$(ECO_BUFFER_REACH_UM) \
	ECO_LONG_REACH_UM=$(ECO_LONG_REACH_UM) ECO_BUFFER=$(ECO_BUFFER) ECO_LONG_BUFFER=$(ECO_LONG_BUFFER)

.PHONY: eco-edit eco-layout
eco-edit: eco-synth eco-compare eco-registers
	@test -f $(ECO_FROZEN_DB) || { echo "no frozen database $(ECO_FROZEN_DB)"; exit 1; }
	rm -f $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.gds
	$(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout \
		ECO_FROZEN_DB=$(abspath $(ECO_FROZEN_DB)) ECO_FROZEN_SPEF=$(abspath $(ECO_FROZEN_SPEF)) \
		ECO_NETLIST=$(abspath $(ECO_FLOW))/1_synth.v ECO_CHANGED=$(abspath $(ECO_CHANGED)) ECO_NEEDED_REGISTERS=$(abspath $(ECO_NEEDED_REGISTERS)) \
		ECO_SCAN_PORTS='scan_out*' $(ECO_LAYOUT_SETTINGS)
	@test -f $(ECO_FLOW)/eco_edit.def

# The routing runs in a scratch design read from the edited DEF, in which
# every untouched net is held as special wires, and the touched nets' new
# wiring is spliced into the edited DEF (eco/scripts/eco_route_held.tcl). The
# DEF reader refuses soft partial placement blockages, so the copy that it
# reads has them as partial ones; the fill stage makes them soft again.
ECO_HELD_DEF = $(ECO_FLOW)/eco_held.def

.PHONY: eco-route eco-tapped eco-fix eco-tapped-fix eco-finish
eco-layout: eco-edit
	$(MAKE) --no-print-directory eco-route eco-tapped-fix eco-finish

# A run that ends with violations between a routed net and a held one lists
# the held nets (eco/scripts/eco_release.py), and the next run routes them
# too. The first two runs on the signed-off database reached their lowest
# count (12 to 17) by the fourth iteration and kept it to the 36th, so a run
# stops after ECO_ROUTE_END_ITERATION iterations.
# A run that ends clean is spliced into the edited DEF, and the loop ends
# there: the checker's markers on the splice go to the corner fix (eco-fix
# below), which runs the checker on the design. With ECO_CHECK_RELEASE = 1 the
# loop also runs the router's checker on each splice
# (eco/scripts/eco_check_route.tcl), where the held nets are ordinary ones
# again (the router does not check corner spacing against held special
# wires), releases the held nets in its markers with a rerouted net the same
# way and routes again. That release did not converge on the design and added
# held nets to the nets rerouted: 219 in the a7e30a7 build, and 69 after the
# second run with the present patch, where every marker away from the
# checker's tile edges was a corner-spacing one with a rerouted net, which the
# corner fix patches (runs/eco.rst, Routing and Layout of the mended patch). After ECO_ROUTE_RUNS runs, or when no
# held net is left to release, the last splice stands, with the router's
# violations or the checker's markers that are left, and sign-off's routing
# and drc checks judge it; the reports stay in reports/ and
# reports/eco_route_runs.txt lists the runs.
ECO_ROUTE_END_ITERATION ?= 24
ECO_ROUTE_RUNS ?= 5
ECO_CHECK_RELEASE ?=
# name of a report in reports/ for the checker on each run's scratch design
# (empty: not run)
ECO_SCRATCH_CHECK ?=

# The checker on a run's splice, with the release of the held nets in its
# markers; a shell fragment of the loop below, run in a subshell. It exits
# with 1, which ends the loop, when the splice is clean, no run is left or
# nothing is left to release, and with 2, which fails the stage, when the
# checker fails.
ECO_CHECK_STEP = \
	  $(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_check_route.tcl RUN_LOG_NAME_STEM=eco_check_route_$$run \
		ECO_CHECK_DEF=$(abspath $(ECO_FLOW))/eco_routed.def ECO_CHECK_REPORT=$(abspath $(ECO_FLOW))/reports/eco_check_drc.rpt || exit 2; \
	  markers=$$(grep -c 'violation type:' $(ECO_FLOW)/reports/eco_check_drc.rpt); \
	  cp $(ECO_FLOW)/reports/eco_check_drc.rpt $(ECO_FLOW)/reports/eco_check_drc.rpt.$$run || exit 2; \
	  echo "run $$run: no router violation; checker markers on the spliced design: $$markers" >> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	  test $$markers -gt 0 && test $$run -lt $(ECO_ROUTE_RUNS) && \
	  python3 eco/scripts/eco_release.py --report $(ECO_FLOW)/reports/eco_check_drc.rpt --netless skip \
		--routed $(ECO_FLOW)/reports/eco_touched.txt --routed $(ECO_FLOW)/reports/eco_released.txt \
		--release $(ECO_FLOW)/reports/eco_release.txt

# ECO_ROUTE_RESUME = 1 (with ECO_CHECK_RELEASE = 1) takes up a loop that was stopped after a run's splice:
# the routed design, the release lists and the list of runs stay, the checker
# runs on that splice, and the loop goes on from the next run. The runs before
# are those of the list, so the result is the one that the whole loop gives.
ECO_ROUTE_RESUME ?=

eco-route:
	@test -f $(ECO_FLOW)/eco_edit.def || { echo "no edited design $(ECO_FLOW)/eco_edit.def"; exit 1; }
	first=1; \
	if [ -n "$(ECO_ROUTE_RESUME)" ]; then \
	  test -f $(ECO_FLOW)/eco_routed.def && test -f $(ECO_FLOW)/reports/eco_route_runs.txt && test -f $(ECO_HELD_DEF) \
	    || { echo "eco-route: nothing to resume in $(ECO_FLOW)"; exit 1; }; \
	  run=$$(sed -n 's/^run \([0-9]*\): .*/\1/p' $(ECO_FLOW)/reports/eco_route_runs.txt | tail -1); \
	  tail -1 $(ECO_FLOW)/reports/eco_route_runs.txt | grep -q "^run $$run: no router violation; checker markers" \
	    && { echo "eco-route: run $$run was checked already"; exit 1; }; \
	  echo "eco-route: resuming after run $$run"; \
	  ( $(ECO_CHECK_STEP) ); status=$$?; test $$status -ne 2 || exit 1; \
	  if [ $$status -eq 0 ]; then first=$$((run + 1)); else first=$$(($(ECO_ROUTE_RUNS) + 1)); fi; \
	else \
	  rm -f $(ECO_FLOW)/eco_held_routed.def $(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/eco_routed_untapped.def $(ECO_FLOW)/eco_routed_unfixed.def \
		$(ECO_FLOW)/reports/eco_release.txt $(ECO_FLOW)/reports/eco_released.txt $(ECO_FLOW)/reports/eco_route_drc.rpt* \
		$(ECO_FLOW)/reports/eco_check_drc.rpt* $(ECO_FLOW)/reports/eco_route_runs.txt; \
	  sed -e 's/^\( *- PLACEMENT\) + SOFT + PARTIAL/\1 + PARTIAL/' $(ECO_FLOW)/eco_edit.def > $(ECO_HELD_DEF) || exit 1; \
	  python3 eco/scripts/eco_patches.py --def $(ECO_HELD_DEF) --out $(ECO_FLOW)/eco_held_patches.txt || exit 1; \
	fi; \
	for run in $$(seq $$first $(ECO_ROUTE_RUNS)); do \
	  rm -f $(ECO_FLOW)/reports/eco_route_drc.rpt $(ECO_FLOW)/eco_held_routed.def $(ECO_FLOW)/eco_routed.def \
		$(ECO_FLOW)/eco_routed_untapped.def $(ECO_FLOW)/eco_routed_unfixed.def; \
	  if ! $(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=eco_route_held_$$run \
		ECO_HELD_DEF=$(abspath $(ECO_HELD_DEF)) ECO_HELD_PATCHES=$(abspath $(ECO_FLOW))/eco_held_patches.txt \
		ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_SCRATCH_CHECK=$(ECO_SCRATCH_CHECK:%=$(abspath $(ECO_FLOW))/reports/%.$$run); then \
	    test -f $(ECO_FLOW)/reports/eco_route_drc.rpt || exit 1; \
	    echo "run $$run: router violations left: $$(grep -c 'violation type:' $(ECO_FLOW)/reports/eco_route_drc.rpt)" >> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	    if [ $$run -lt $(ECO_ROUTE_RUNS) ] && python3 eco/scripts/eco_release.py --report $(ECO_FLOW)/reports/eco_route_drc.rpt \
		--routed $(ECO_FLOW)/reports/eco_touched.txt --routed $(ECO_FLOW)/reports/eco_released.txt \
		--release $(ECO_FLOW)/reports/eco_release.txt; then continue; fi; \
	    test -f $(ECO_FLOW)/eco_held_routed.def || exit 1; \
	    $(TIME) python3 eco/scripts/eco_splice.py --edited $(ECO_HELD_DEF) --routed $(ECO_FLOW)/eco_held_routed.def \
		--touched $(ECO_FLOW)/reports/eco_touched.txt --touched $(ECO_FLOW)/reports/eco_released.txt \
		--out $(ECO_FLOW)/eco_routed.def --report $(ECO_FLOW)/reports/eco_splice.txt || exit 1; \
	    echo "run $$run: spliced with the router's violations left; sign-off judges them" >> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	    break; \
	  fi; \
	  $(TIME) python3 eco/scripts/eco_splice.py --edited $(ECO_HELD_DEF) --routed $(ECO_FLOW)/eco_held_routed.def \
		--touched $(ECO_FLOW)/reports/eco_touched.txt --touched $(ECO_FLOW)/reports/eco_released.txt \
		--out $(ECO_FLOW)/eco_routed.def --report $(ECO_FLOW)/reports/eco_splice.txt || exit 1; \
	  echo "run $$run: no router violation; spliced" >> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	  test -n "$(ECO_CHECK_RELEASE)" || break; \
	  ( $(ECO_CHECK_STEP) ); status=$$?; test $$status -ne 2 || exit 1; \
	  test $$status -eq 0 || break; \
	done
	cat $(ECO_FLOW)/reports/eco_route_runs.txt
	@test -f $(ECO_FLOW)/eco_routed.def

# tapped frozen nets routed again along their frozen wire
# A frozen net that the patch taps is routed in the loop as a new net, on
# layers of the router's choice: the frozen design's 95 um trunk of net
# _004357_ on M6 came back on M4 and broke the slew limit (runs/eco.rst,
# Timing). eco/scripts/eco_tapped_frozen.tcl reads each tapped net's frozen
# wire from the frozen database; eco/scripts/eco_route_held.tcl, with
# ECO_TAPPED_FROZEN, routes those nets again on the loop's routed design with
# every other net held. A tapped net that kept all its frozen pins and gained
# new ones gets its frozen routing back (eco/scripts/eco_tapped_keep.py),
# which is held too, and only a branch from its frozen wire to the new pins is
# routed (ECO_TAPPED_KEEP): guides moved the trunk of a tapped net to the next
# track beside a held net's and broke the slew limit there (runs/eco.rst,
# Timing). The other tapped nets are routed in guides built from the frozen
# wire plus a branch to each new pin (eco/scripts/eco_tapped_guides.tcl). Their
# new wiring is spliced in, and eco/scripts/eco_tapped_merge.py joins the
# branches to the kept nets' frozen routing. The loop's design stays as
# eco_routed_untapped.def, which is the stage's input when it runs again.
ECO_TAPPED_FROZEN = $(ECO_FLOW)/reports/eco_tapped_frozen.txt
ECO_FROZEN_DEF ?= $(basename $(ECO_FROZEN_DB)).def
# a kept net's branch pin: its length along the frozen segment, the held
# wire's gap beyond each of its ends, and the room that the cut keeps from the
# net's own vias, patches and other segments
# Four runs at most: the kept nets with their branches; the same with the kept
# nets whose branch the router left in a violation with another net routed in
# guides instead; every tapped net in guides, with guard bands beside the held
# wires (eco/scripts/eco_tapped_guard.tcl); and every tapped net in guides
# alone. ECO_TAPPED_DEMOTE_FROM names a list of kept nets to route in guides
# from the first run. The design starts at the third run
# (ECO_TAPPED_FIRST_RUN): its two runs with kept nets, 45 minutes each, left 3
# shorts between a branch and another net, then 4 between two other nets
# (runs/eco.rst, Kept tapped nets).
ECO_TAPPED_FIRST_RUN ?= 3
# Guard bands: beside held segments from ECO_TAPPED_GUARD_LOW up, at least
# ECO_TAPPED_GUARD_UM long (0: none, and no report), in runs 1 to 3. The lower
# layers are left free for the branches' pin access. Each run reports the held
# segments that a tapped net's new wire runs beside where its frozen wire did
# not (reports/eco_tapped_adjacent.txt).
ECO_TAPPED_GUARD_UM ?= 5
ECO_TAPPED_GUARD_LOW ?= M4
ECO_TAPPED_DEMOTE_FROM ?=
# held nets routed with the tapped nets (eco-tapped-fix sets it; when it is
# empty, eco-tapped starts reports/eco_tapped_release.txt empty and uses that)
ECO_TAPPED_RELEASE ?=
# A run that ends with router violations between a net that it routed and a
# held one appends the held nets to that list (eco/scripts/eco_release.py) and
# runs again the same way, ECO_TAPPED_RETRIES times at most, before the next
# kind of run. On the mended patch's design, both kinds of run left one short
# on M2 at the pins of the AND5 cell eco_cell_11, between a tapped net and a
# net of the patch (eco_net_34) or a frozen one held beside them.
ECO_TAPPED_RETRIES ?= 2
ECO_TAPPED_RELEASE_FILE = $(if $(ECO_TAPPED_RELEASE),$(ECO_TAPPED_RELEASE),$(ECO_FLOW)/reports/eco_tapped_release.txt)
ECO_BRANCH_PIN_NM ?= 120
ECO_BRANCH_GAP_NM ?= 100
ECO_BRANCH_CLEAR_NM ?= 40

eco-tapped:
	@test -f $(ECO_FLOW)/eco_routed.def || test -f $(ECO_FLOW)/eco_routed_untapped.def || { echo "no routed ECO design $(ECO_FLOW)/eco_routed.def"; exit 1; }
	@test -f $(ECO_FROZEN_DB) || { echo "no frozen database $(ECO_FROZEN_DB)"; exit 1; }
	test -f $(ECO_FLOW)/eco_routed_untapped.def || mv $(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/eco_routed_untapped.def
	@test -f $(ECO_FROZEN_DEF) || { echo "no frozen DEF $(ECO_FROZEN_DEF)"; exit 1; }
	rm -f $(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/eco_tapped_routed.def $(ECO_FLOW)/reports/eco_tapped_drc.rpt* $(ECO_TAPPED_FROZEN) \
		$(ECO_FLOW)/reports/eco_tapped_keep.txt $(ECO_FLOW)/reports/eco_tapped_branches.txt $(ECO_FLOW)/reports/eco_tapped_guard.txt
	$(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_tapped_frozen.tcl RUN_LOG_NAME_STEM=eco_tapped_frozen \
		ECO_FROZEN_DB=$(abspath $(ECO_FROZEN_DB)) ECO_TOUCHED=$(abspath $(ECO_FLOW))/reports/eco_touched.txt \
		ECO_TAPPED_FROZEN=$(abspath $(ECO_TAPPED_FROZEN))
	@test -f $(ECO_TAPPED_FROZEN)
	python3 eco/scripts/eco_tapped_keep.py --def $(ECO_FLOW)/eco_routed_untapped.def --frozen-def $(ECO_FROZEN_DEF) \
		--frozen $(ECO_TAPPED_FROZEN) --out $(ECO_FLOW)/eco_tapped_input.def --keep $(ECO_FLOW)/reports/eco_tapped_keep.txt
	python3 eco/scripts/eco_patches.py --def $(ECO_FLOW)/eco_tapped_input.def --out $(ECO_FLOW)/eco_tapped_patches.txt
	rm -f $(ECO_FLOW)/reports/eco_tapped_demote.txt; touch $(ECO_FLOW)/reports/eco_tapped_demote.txt
	test -z "$(ECO_TAPPED_DEMOTE_FROM)" || cp $(ECO_TAPPED_DEMOTE_FROM) $(ECO_FLOW)/reports/eco_tapped_demote.txt
	test -n "$(ECO_TAPPED_RELEASE)" || { rm -f $(ECO_TAPPED_RELEASE_FILE); touch $(ECO_TAPPED_RELEASE_FILE); }
	done=0; prev=0; again=0; runs=; \
	for kind in $$(seq $(ECO_TAPPED_FIRST_RUN) 4); do for try in $$(seq 0 $(ECO_TAPPED_RETRIES)); do runs="$$runs $$kind"; done; done; \
	for run in $$runs; do \
	  if [ $$run -eq $$prev ] && [ $$again -eq 0 ]; then continue; fi; \
	  prev=$$run; again=0; \
	  keep=$(abspath $(ECO_FLOW))/reports/eco_tapped_keep.txt; guard=$$(test "$(ECO_TAPPED_GUARD_UM)" = 0 && echo 0 || echo 1); \
	  if [ $$run -eq 2 ] && [ ! -s $(ECO_FLOW)/reports/eco_tapped_offenders.txt ]; then continue; fi; \
	  if [ $$run -ge 3 ]; then keep=; fi; \
	  if [ $$run -eq 4 ]; then guard=0; fi; \
	  rm -f $(ECO_FLOW)/eco_tapped_routed.def $(ECO_FLOW)/reports/eco_tapped_drc.rpt $(ECO_FLOW)/reports/eco_tapped_offenders.txt $(ECO_FLOW)/reports/eco_tapped_guard.txt $(ECO_FLOW)/reports/eco_tapped_adjacent.txt \
		$(ECO_FLOW)/reports/eco_tapped_released.txt; \
	  if $(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=eco_route_tapped_$$run \
		ECO_HELD_DEF=$(abspath $(ECO_FLOW))/eco_tapped_input.def ECO_HELD_PATCHES=$(abspath $(ECO_FLOW))/eco_tapped_patches.txt \
		ECO_TAPPED_FROZEN=$(abspath $(ECO_TAPPED_FROZEN)) ECO_TAPPED_ROUTED=$(abspath $(ECO_FLOW))/eco_tapped_routed.def \
		ECO_TAPPED_RELEASE=$(abspath $(ECO_TAPPED_RELEASE_FILE)) \
		ECO_TAPPED_KEEP=$$keep ECO_TAPPED_GUARD=$$guard ECO_TAPPED_GUARD_UM=$(ECO_TAPPED_GUARD_UM) ECO_TAPPED_GUARD_LOW=$(ECO_TAPPED_GUARD_LOW) ECO_TAPPED_BRANCHES=$(abspath $(ECO_FLOW))/reports/eco_tapped_branches.txt \
		ECO_TAPPED_DEMOTE=$(abspath $(ECO_FLOW))/reports/eco_tapped_demote.txt ECO_TAPPED_OFFENDERS=$(abspath $(ECO_FLOW))/reports/eco_tapped_offenders.txt \
		ECO_BRANCH_PIN_NM=$(ECO_BRANCH_PIN_NM) ECO_BRANCH_GAP_NM=$(ECO_BRANCH_GAP_NM) ECO_BRANCH_CLEAR_NM=$(ECO_BRANCH_CLEAR_NM) \
		ECO_TAPPED_DRC=$(abspath $(ECO_FLOW))/reports/eco_tapped_drc.rpt ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION); then \
	    $(TIME) python3 eco/scripts/eco_splice.py --edited $(ECO_FLOW)/eco_tapped_input.def --routed $(ECO_FLOW)/eco_tapped_routed.def \
		--touched $(ECO_FLOW)/reports/eco_tapped_nets.txt --touched $(ECO_FLOW)/reports/eco_tapped_released.txt --out $(ECO_FLOW)/eco_tapped_spliced.def --report $(ECO_FLOW)/reports/eco_tapped_splice.txt || exit 1; \
	    python3 eco/scripts/eco_tapped_merge.py --def $(ECO_FLOW)/eco_tapped_spliced.def --routed $(ECO_FLOW)/eco_tapped_routed.def \
		--branches $(ECO_FLOW)/reports/eco_tapped_branches.txt --out $(ECO_FLOW)/eco_routed.def || exit 1; \
	    echo "tapped run $$run: $$(wc -l < $(ECO_FLOW)/reports/eco_tapped_branches.txt) nets keep their frozen wire with a branch to the new pins, $$(wc -l < $(ECO_FLOW)/reports/eco_tapped_nets.txt) routed again along their frozen wire; $$(tail -1 $(ECO_FLOW)/reports/eco_tapped_guard.txt 2>/dev/null); $$(tail -1 $(ECO_FLOW)/reports/eco_tapped_adjacent.txt 2>/dev/null | sed 's/^# //'); $$(wc -l < $(ECO_FLOW)/reports/eco_tapped_released.txt) held nets released with them; no router violation; spliced" \
		>> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	    tail -1 $(ECO_FLOW)/reports/eco_tapped.txt; \
	    done=1; break; \
	  fi; \
	  test -f $(ECO_FLOW)/reports/eco_tapped_drc.rpt || exit 1; \
	  cp $(ECO_FLOW)/reports/eco_tapped_drc.rpt $(ECO_FLOW)/reports/eco_tapped_drc.rpt.$$run; \
	  echo "tapped run $$run: $$(tail -1 $(ECO_FLOW)/reports/eco_tapped_guard.txt 2>/dev/null); router violations left: $$(grep -c 'violation type:' $(ECO_FLOW)/reports/eco_tapped_drc.rpt); kept nets whose branch meets another net: $$(cat $(ECO_FLOW)/reports/eco_tapped_offenders.txt 2>/dev/null | wc -l)" \
		>> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	  test ! -f $(ECO_FLOW)/reports/eco_tapped_offenders.txt || cat $(ECO_FLOW)/reports/eco_tapped_offenders.txt >> $(ECO_FLOW)/reports/eco_tapped_demote.txt; \
	  before=$$(grep -c . $(ECO_TAPPED_RELEASE_FILE)); \
	  if python3 eco/scripts/eco_release.py --report $(ECO_FLOW)/reports/eco_tapped_drc.rpt --netless skip \
		--routed $(ECO_FLOW)/reports/eco_tapped_nets.txt --routed $(ECO_TAPPED_RELEASE_FILE) --release $(ECO_TAPPED_RELEASE_FILE); then \
	    again=1; \
	    echo "tapped run $$run: held nets in its violations with a tapped net, released for the next try: $$(tail -n +$$((before + 1)) $(ECO_TAPPED_RELEASE_FILE) | tr '\n' ' ')" \
		>> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	  fi; \
	done; \
	if [ $$done -eq 0 ]; then \
	  echo "tapped frozen nets: no run without router violations; the loop's design stands" >> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	  cp $(ECO_FLOW)/eco_routed_untapped.def $(ECO_FLOW)/eco_routed.def; \
	fi

# corner-spacing patches on the rerouted nets
# The release loop moves the corner-spacing misses outward without ending
# them on the design (runs/eco.rst, Routing). eco/scripts/eco_corner_fix.py
# lengthens the rerouted net's end at each such marker of the checker past the
# held net's end, the checker runs on the patched design, and the patched
# design replaces the spliced one only when the checker leaves fewer markers
# on it; reports/eco_route_runs.txt says which. The checker runs first on the
# spliced design when the loop's last run was not checked.
ECO_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

eco-fix:
	@test -f $(ECO_FLOW)/eco_routed.def || { echo "no routed ECO design $(ECO_FLOW)/eco_routed.def"; exit 1; }
	@test -f $(ECO_TECH_LEF) || { echo "no technology LEF $(ECO_TECH_LEF)"; exit 1; }
	touch $(ECO_FLOW)/reports/eco_released.txt $(ECO_FLOW)/reports/eco_tapped_released.txt
	if ! tail -1 $(ECO_FLOW)/reports/eco_route_runs.txt | grep -q "checker markers on the spliced design"; then \
	  $(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_check_route.tcl RUN_LOG_NAME_STEM=eco_check_route_fix_before \
		ECO_CHECK_DEF=$(abspath $(ECO_FLOW))/eco_routed.def ECO_CHECK_REPORT=$(abspath $(ECO_FLOW))/reports/eco_check_drc.rpt || exit 1; \
	  echo "before the corner fix: checker markers on the routed design: $$(grep -c 'violation type:' $(ECO_FLOW)/reports/eco_check_drc.rpt)" \
		>> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	fi
	python3 eco/scripts/eco_corner_fix.py --def $(ECO_FLOW)/eco_routed.def --report $(ECO_FLOW)/reports/eco_check_drc.rpt \
		--routed $(ECO_FLOW)/reports/eco_touched.txt --routed $(ECO_FLOW)/reports/eco_released.txt \
		--routed $(ECO_FLOW)/reports/eco_tapped_released.txt --lef $(ECO_TECH_LEF) \
		--out $(ECO_FLOW)/eco_fixed.def --log $(ECO_FLOW)/reports/eco_corner_fix.txt
	$(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_check_route.tcl RUN_LOG_NAME_STEM=eco_check_route_fix \
		ECO_CHECK_DEF=$(abspath $(ECO_FLOW))/eco_fixed.def ECO_CHECK_REPORT=$(abspath $(ECO_FLOW))/reports/eco_check_fixed.rpt
	before=$$(grep -c 'violation type:' $(ECO_FLOW)/reports/eco_check_drc.rpt); \
	after=$$(grep -c 'violation type:' $(ECO_FLOW)/reports/eco_check_fixed.rpt); \
	if [ $$after -lt $$before ]; then \
	  mv $(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/eco_routed_unfixed.def && mv $(ECO_FLOW)/eco_fixed.def $(ECO_FLOW)/eco_routed.def && \
	  cp $(ECO_FLOW)/reports/eco_check_drc.rpt $(ECO_FLOW)/reports/eco_check_unfixed.rpt && \
	  cp $(ECO_FLOW)/reports/eco_check_fixed.rpt $(ECO_FLOW)/reports/eco_check_drc.rpt || exit 1; \
	  kept="the patched design stands"; left=$$after; \
	else kept="the patched design is dropped"; left=$$before; fi; \
	echo "corner fix: $$(head -1 $(ECO_FLOW)/reports/eco_corner_fix.txt | sed 's/^# [^:]*: //'); checker markers: $$before before, $$after after; $$kept; checker markers on the spliced design: $$left" \
		>> $(ECO_FLOW)/reports/eco_route_runs.txt
	tail -1 $(ECO_FLOW)/reports/eco_route_runs.txt

# the tapped nets' run and the corner fix, in rounds
# A corner-spacing marker that the fix can't patch, between a rerouted net and
# a held one, is one that the router could not see, since the held net was a
# special wire. eco/scripts/eco_tapped_release.py lists such held nets, and
# the next round routes them with the tapped nets, as ordinary nets, from the
# loop's design again; ECO_TAPPED_ROUNDS rounds at most, and the last one's
# markers are left to sign-off.
ECO_TAPPED_ROUNDS ?= 3

eco-tapped-fix:
	rm -f $(ECO_FLOW)/reports/eco_tapped_release.txt; touch $(ECO_FLOW)/reports/eco_tapped_release.txt
	for round in $$(seq 1 $(ECO_TAPPED_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco-tapped ECO_TAPPED_RELEASE=$(ECO_FLOW)/reports/eco_tapped_release.txt || exit 1; \
	  $(MAKE) --no-print-directory eco-fix || exit 1; \
	  test $$round -lt $(ECO_TAPPED_ROUNDS) || break; \
	  python3 eco/scripts/eco_tapped_release.py --log $(ECO_FLOW)/reports/eco_corner_fix.txt \
		--routed $(ECO_FLOW)/reports/eco_touched.txt --routed $(ECO_FLOW)/reports/eco_released.txt \
		--routed $(ECO_FLOW)/reports/eco_tapped_released.txt --release $(ECO_FLOW)/reports/eco_tapped_release.txt; \
	  status=$$?; test $$status -ne 2 || exit 1; test $$status -eq 0 || break; \
	  echo "tapped round $$round: the corner fix left markers between a rerouted and a held net; held nets to route with the tapped nets: $$(wc -l < $(ECO_FLOW)/reports/eco_tapped_release.txt)" \
		>> $(ECO_FLOW)/reports/eco_route_runs.txt; \
	done

eco-finish:
	@test -f $(ECO_FLOW)/eco_routed.def || { echo "no routed ECO design $(ECO_FLOW)/eco_routed.def"; exit 1; }
	rm -f $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.gds
	$(TIME) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=eco_fill \
		ECO_ROUTED_DEF=$(abspath $(ECO_FLOW))/eco_routed.def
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

# routing stage on the flow's example design
# The stage's held routing, splice, checker and release loop run on gcd, the
# small example design of the flow installed here (eco/scripts/eco_example_prep.tcl):
# forty nets near its centre are unrouted and routed again with every other
# net held. The result is the list of runs with the checker's markers in each,
# in build/eco_example/flow/reports/eco_route_runs.txt. It takes minutes.
EXAMPLE_DIR = build/eco_example
EXAMPLE_ORFS_DB = $(EXAMPLE_DIR)/orfs/results/asap7/gcd/base/6_final.odb
EXAMPLE_NETS ?= 40
EXAMPLE_THREADS ?= 4

$(EXAMPLE_ORFS_DB):
	mkdir -p $(EXAMPLE_DIR)
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(abspath $(EXAMPLE_DIR))/orfs \
		NUM_CORES=$(EXAMPLE_THREADS) > $(EXAMPLE_DIR)/orfs.log 2>&1 || { tail -20 $(EXAMPLE_DIR)/orfs.log; exit 1; }

.PHONY: eco-example
eco-example: $(EXAMPLE_ORFS_DB)
	rm -rf $(EXAMPLE_DIR)/flow
	mkdir -p $(EXAMPLE_DIR)/flow
	EXAMPLE_DB=$(abspath $(EXAMPLE_ORFS_DB)) EXAMPLE_NETS=$(EXAMPLE_NETS) FLOW_DIR=$(abspath $(EXAMPLE_DIR))/flow \
		openroad -exit -no_init -no_splash eco/scripts/eco_example_prep.tcl
	$(ECO_ORFS) ECO_FLOW=$(EXAMPLE_DIR)/flow FLOW_DIR=$(abspath $(EXAMPLE_DIR))/flow WORK_HOME=$(abspath $(EXAMPLE_DIR))/flow/orfs \
		run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_check_route.tcl RUN_LOG_NAME_STEM=example_check \
		ECO_CHECK_DEF=$(abspath $(EXAMPLE_DIR))/orfs/results/asap7/gcd/base/6_final.def \
		ECO_CHECK_REPORT=$(abspath $(EXAMPLE_DIR))/flow/reports/example_check.rpt DETAILED_ROUTE_THREADS=$(EXAMPLE_THREADS)
	$(MAKE) --no-print-directory eco-route ECO_FLOW=$(EXAMPLE_DIR)/flow ECO_THREADS=$(EXAMPLE_THREADS) DETAILED_ROUTE_THREADS=$(EXAMPLE_THREADS) \
		ECO_SCRATCH_CHECK=eco_scratch_check.rpt ECO_CHECK_RELEASE=1
	python3 eco/scripts/eco_example_report.py --dir $(EXAMPLE_DIR)/flow/reports | tee $(EXAMPLE_DIR)/flow/reports/eco_example.txt

# the tapped nets' stage on the flow's example design
# EXAMPLE_TAPS routed nets of gcd gain an inverter in a decap's place
# (eco/scripts/eco_tapped_example_prep.tcl), eco-tapped routes them again with
# the example's final database as the frozen one, and the router's checker
# runs on the result. The list of runs is in
# build/eco_tapped_example/flow/reports/eco_route_runs.txt.
TAPPED_EXAMPLE_DIR = build/eco_tapped_example
EXAMPLE_TAPS ?= 8
# The example starts with the kept nets, and its guard bands take segments
# from 0.5 um on M2 up, since gcd's wires are short and low.
EXAMPLE_TAPPED_FIRST_RUN ?= 1
EXAMPLE_GUARD_UM ?= 0.5
EXAMPLE_GUARD_LOW ?= M2

.PHONY: eco-tapped-example
eco-tapped-example: $(EXAMPLE_ORFS_DB)
	rm -rf $(TAPPED_EXAMPLE_DIR)/flow
	mkdir -p $(TAPPED_EXAMPLE_DIR)/flow/reports
	EXAMPLE_DB=$(abspath $(EXAMPLE_ORFS_DB)) EXAMPLE_TAPS=$(EXAMPLE_TAPS) FLOW_DIR=$(abspath $(TAPPED_EXAMPLE_DIR))/flow \
		openroad -exit -no_init -no_splash eco/scripts/eco_tapped_example_prep.tcl
	$(MAKE) --no-print-directory eco-tapped ECO_FLOW=$(TAPPED_EXAMPLE_DIR)/flow ECO_FROZEN_DB=$(EXAMPLE_ORFS_DB) \
		ECO_TAPPED_FIRST_RUN=$(EXAMPLE_TAPPED_FIRST_RUN) ECO_TAPPED_GUARD_UM=$(EXAMPLE_GUARD_UM) ECO_TAPPED_GUARD_LOW=$(EXAMPLE_GUARD_LOW) \
		ECO_THREADS=$(EXAMPLE_THREADS) DETAILED_ROUTE_THREADS=$(EXAMPLE_THREADS)
	$(ECO_ORFS) ECO_FLOW=$(TAPPED_EXAMPLE_DIR)/flow FLOW_DIR=$(abspath $(TAPPED_EXAMPLE_DIR))/flow WORK_HOME=$(abspath $(TAPPED_EXAMPLE_DIR))/flow/orfs \
		run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scripts/eco_check_route.tcl RUN_LOG_NAME_STEM=tapped_example_check \
		ECO_CHECK_DEF=$(abspath $(TAPPED_EXAMPLE_DIR))/flow/eco_routed.def \
		ECO_CHECK_REPORT=$(abspath $(TAPPED_EXAMPLE_DIR))/flow/reports/eco_check_drc.rpt DETAILED_ROUTE_THREADS=$(EXAMPLE_THREADS)
	echo "checker markers on the result: $$(grep -c 'violation type:' $(TAPPED_EXAMPLE_DIR)/flow/reports/eco_check_drc.rpt)" \
		>> $(TAPPED_EXAMPLE_DIR)/flow/reports/eco_route_runs.txt
	cat $(TAPPED_EXAMPLE_DIR)/flow/reports/eco_route_runs.txt
