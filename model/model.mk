MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# model:switch:errors that the mutant may report, with - for a space and + between errors
# runs on several threads can stop at either of two errors of one fault
MODEL_MUTANTS := \
	weight_order:CLAIM_AT_DECODE:illegal-instructions-counted+other-than-the-tile \
	weight_order:HOLD_WHILE_TILE_WAITS:overwrites-shadow-weights+at-most-one-waiting-tile \
	weight_order:CAP_UNCLAIMED:program-completes.-violated \
	weight_pipeline:HOLD_WHILE_TILE_WAITS:overwrites-shadow-weights+at-most-one-waiting-tile \
	weight_pipeline:GUARD_AFTER_SWAP:overwrites-shadow-weights+at-most-one-waiting-tile \
	weight_pipeline:SWAP_AFTER_LOADER:before-the-last-line

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

model: $(MODEL_BUILD)/weight_order $(MODEL_BUILD)/weight_pipeline
	@set -e; for name in weight_order weight_pipeline; do \
	  echo "model: $$name"; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	done
	@set -e; for entry in $(MODEL_MUTANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr -- '-+' ' |'); \
	  mutant=$(MODEL_BUILD)/$${name}_$$switch; \
	  sed "s/^  $$switch: 1;/  $$switch: 0;/" $(MODEL_DIR)/$$name.m > $$mutant.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$mutant.m; then echo "model: switch $$switch not found in $$name" >&2; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $$mutant.c $$mutant.m; \
	  $(MODEL_CC) -o $$mutant $$mutant.c -lpthread; \
	  status=0; timeout $(MODEL_TIME_LIMIT) $$mutant > $$mutant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -Eq "$$expect" $$mutant.log; then \
	    echo "model: $$name without $$switch fails as expected ($$expect)"; \
	  else \
	    echo "model: $$name without $$switch did not give \"$$expect\" (exit $$status), see $$mutant.log" >&2; exit 1; \
	  fi; \
	done
