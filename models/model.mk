MODEL_NAMES := stream_protocol rmw_pipeline
MODEL_BUILD := build/models

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout 300 $(MODEL_BUILD)/$$name.checker > $$log 2>&1; \
	  status=$$?; \
	  explored=$$(sed -n -E 's/^[[:space:]]*([0-9]+ states, [0-9]+ rules fired.*)/\1/p' $$log); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, ran past 5 minutes ($$log)"; failed=1; \
	  elif [ $$status -ne 0 ]; then \
	    echo "$$name: FAIL, error found ($$log)"; failed=1; \
	  elif ! grep -q "No error found" $$log || [ -z "$$explored" ]; then \
	    echo "$$name: FAIL, no result in $$log"; failed=1; \
	  else \
	    echo "$$name: no error found, $$explored"; \
	  fi; \
	done; \
	exit $$failed

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

$(MODEL_BUILD)/%.c: models/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
