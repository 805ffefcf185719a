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
# The flow runs to the final netlist and GDS, routed ECO included. Router
# violations, antennas and negative slack of the repaired layout fail unless
# signoff/pending lists them. Unrouted nets stop the routing stages themselves.
ci-flow: final
	tclsh scripts/route_verdict.tcl $(BUILD)/eco signoff/pending signoff/fgs_tracker.limits.toml

# The final netlist is the last one that CI builds. This step does not run
# the flow again where it failed. A proof that ends without a verdict fails
# the step, unless signoff/pending lists it under equivalence_ci.
CI_EQUIV_WALL_S ?= 1200

ci-equiv:
	@test -f $(BUILD)/final/final.v || { echo "ci-equiv: no final netlist at $(BUILD)/final/final.v"; exit 1; }
	@if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/final/final.v EQUIV_DIR=$(CI_OUT)/equiv \
	        EQUIV_WALL_S=$(CI_EQUIV_WALL_S); then \
	    echo "ci-equiv: the final netlist is proved equal to the RTL"; \
	elif grep -q '^equivalence_ci ' signoff/pending; then \
	    echo "ci-equiv: no proof, open as equivalence_ci in signoff/pending"; \
	else \
	    echo "ci-equiv: no proof, and signoff/pending does not list equivalence_ci"; exit 1; \
	fi

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place/place.def -j $(CI_CORES) --out $(CI_OUT)/early
