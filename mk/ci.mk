# =============================================================================
# ci.mk  Checks run on every landing
# =============================================================================

CI_OUT       ?= build/ci
SIGNOFF_CFG  := signoff/fgs_tracker.toml
CI_FUNCTION  ?= lock,design,bench,mutants
CI_CORES     ?= 8

# Each step runs even when an earlier one failed, so that one landing shows
# every failure. The last line counts the steps.
CI_STEPS := model-test cases-check ci-function ci-flow ci-early check-floorplan

.PHONY: ci ci-function ci-flow ci-early

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CFG) --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_OUT)/function

ci-flow: place

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place/place.def -j $(CI_CORES) --out $(CI_OUT)/early
