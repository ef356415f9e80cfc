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

# the whole sign-off on the layout
# It rebuilds the flow to GDS from the committed files, writes the bump
# sources of the final grid and records the run's figures in runs/.
.PHONY: signoff
signoff: gds
	$(MAKE) --no-print-directory power-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
