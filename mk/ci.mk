# =============================================================================
# ci.mk  Checks run on every landing
# =============================================================================

CI_OUT       ?= build/ci
SIGNOFF_CFG  := signoff/fgs_tracker.toml
CI_FUNCTION  ?= lock,design,bench,mutants,coverage
CI_CORES     ?= 8

# Each step runs even when an earlier one failed, so that one landing shows
# every failure. The last line counts the steps.
CI_STEPS := model-test cases-check ci-function ci-flow ci-equiv ci-early check-floorplan

.PHONY: ci ci-function ci-flow ci-equiv ci-early

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CFG) --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_OUT)/function

# ----------------------------------------------------------------------------
# Flow through detailed routing
# ----------------------------------------------------------------------------
# Router violations, antennas and negative slack fail unless signoff/pending
# lists them. Unrouted nets stop the routing stage itself.
ci-flow: route
	tclsh scripts/route_verdict.tcl $(BUILD)/route signoff/pending signoff/fgs_tracker.limits.toml

# The routed netlist is the last one that CI builds. This step does not
# route again where routing failed.
ci-equiv:
	@test -f $(BUILD)/route/route.v || { echo "ci-equiv: no routed netlist at $(BUILD)/route/route.v"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/route/route.v EQUIV_DIR=$(CI_OUT)/equiv

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place/place.def -j $(CI_CORES) --out $(CI_OUT)/early
