SIGNOFF_CONFIG = signoff/yucay_gemv.toml
SIGNOFF_JOBS ?= 6

# reference model and its cases
.PHONY: model-test
model-test:
	python3 -m pytest -q tests/test_model.py

# function checks on the RTL
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# constraints and taps on the placed database
.PHONY: signoff-early
signoff-early: 3_1_global_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_global_place.odb --out build/signoff/early

# the README's test command
.PHONY: ci
ci:
	@mkdir -p build/ci; \
	{ $(MAKE) --no-print-directory signoff-function > build/ci/function.log 2>&1; echo $$? > build/ci/function.status; } & \
	passed=0; failed=0; \
	for step in model-test fourstate place signoff-early check-floorplan slvt-share pin-order-check; do \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -n 30 build/ci/$$step.log; \
	  fi; \
	done; \
	wait; \
	if [ "$$(cat build/ci/function.status 2>/dev/null)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci: signoff-function passed"; \
	else \
	  failed=$$((failed + 1)); echo "ci: signoff-function FAILED"; \
	fi; \
	tail -n 20 build/ci/function.log; \
	tail -n 5 build/ci/signoff-early.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# layout picture of a stage, for the README and runs/
IMAGE_STAGE ?= 3_2_detail_place
.PHONY: image
image:
	@test -f $(FLOW_DIR)/$(IMAGE_STAGE).odb || { echo "no database $(FLOW_DIR)/$(IMAGE_STAGE).odb"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def IMAGE_STAGE=$(IMAGE_STAGE)
	mkdir -p runs
	$(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_DIR)/$(IMAGE_STAGE).def runs/$(IMAGE_STAGE).png 900 615 \
		$(if $(filter 5_2_detail_route final,$(IMAGE_STAGE)),routing)

# clock tree picture
# Each sink is drawn with a line from its driver, coloured by its arrival at
# the slow corner from early (blue) to late (red). Tree buffers are blue,
# clock gates purple and delay cells orange.
.PHONY: clock-image
clock-image:
	@test -f $(FLOW_DIR)/$(IMAGE_STAGE).odb || { echo "no database $(FLOW_DIR)/$(IMAGE_STAGE).odb"; exit 1; }
	rm -f $(FLOW_DIR)/$(IMAGE_STAGE)_clock.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/clock_dump.tcl RUN_LOG_NAME_STEM=clock_dump \
		IMAGE_STAGE=$(IMAGE_STAGE) CLOCK_DUMP=$(abspath $(FLOW_DIR))/$(IMAGE_STAGE)_clock.txt
	mkdir -p runs
	$(PYTHON_EXE) flow/scripts/clock_image.py $(FLOW_DIR)/$(IMAGE_STAGE)_clock.txt runs/$(IMAGE_STAGE)_clock.png 900 615

# the project's own checks on a final database
# They cover what the sign-off command does not: the floorplan and scan
# targets, the scan shift through every chain, the SLVT share and the clock
# tree's skew and insertion. The four-state simulation runs on the RTL.
OWN_FLOW ?= $(FLOW_DIR)
OWN_TREE ?= .

.PHONY: own-checks
own-checks:
	@failed=0; \
	for step in "check-floorplan CHECK_DB=$(abspath $(OWN_FLOW))/final.odb" \
	            "scan-shift SCAN_DB=$(abspath $(OWN_FLOW))/final.odb" \
	            "slvt-share CHECK_DB=$(abspath $(OWN_FLOW))/final.odb" \
	            "check-clock CHECK_DB=$(abspath $(OWN_FLOW))/final.odb"; do \
	  if $(MAKE) --no-print-directory $$step > $(OWN_FLOW)/own_$${step%% *}.log 2>&1; then \
	    echo "own: $${step%% *} passed"; else echo "own: $${step%% *} FAILED"; failed=1; fi; \
	done; \
	if $(MAKE) --no-print-directory -C $(OWN_TREE) fourstate > $(OWN_FLOW)/own_fourstate.log 2>&1; then \
	  echo "own: fourstate passed"; else echo "own: fourstate FAILED"; failed=1; fi; \
	exit $$failed

# the whole sign-off on the layout
# It rebuilds the frozen design to GDS from the committed files, writes the
# bump sources of the final grid and runs sign-off with its own checks. The
# ECO is then made on the frozen final database and signed off with its own
# configuration. Both designs are judged even when the first fails.
.PHONY: signoff
signoff: gds
	$(MAKE) --no-print-directory power-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if $(MAKE) --no-print-directory eco-layout; then \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	  $(MAKE) --no-print-directory own-checks OWN_FLOW=$(ECO_FLOW) OWN_TREE=$(ECO_TREE) || status=1; \
	else status=1; fi; \
	exit $$status
