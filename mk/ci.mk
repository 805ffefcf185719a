# =============================================================================
# ci.mk  Checks run on every landing
# =============================================================================

CI_OUT       ?= build/ci
SIGNOFF_CFG  := signoff/fgs_tracker.toml
CI_FUNCTION  ?= lock,design,bench,mutants,coverage
CI_CORES     ?= 8

# Each step runs even when an earlier one failed, so that one landing shows
# every failure. The function checks need no layout, so they run beside the
# flow and the steps that read its results, each line with its own log. The
# last line counts the steps.
CI_SIDE_STEPS := model-test cases-check ci-function
CI_FLOW_STEPS := ci-flow ci-equiv ci-early check-floorplan
CI_STEPS      := $(CI_SIDE_STEPS) $(CI_FLOW_STEPS)
CI_SIDE_CORES ?= 6

.PHONY: ci ci-function ci-flow ci-equiv ci-early

# $(call ci_line,STEPS,LOG) runs the steps one after the other, logs them
# and writes one result line for each
define ci_line
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s" >> $(2); \
	done
endef

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	@( $(call ci_line,$(CI_SIDE_STEPS),$(CI_OUT)/results.txt) ) & side=$$!; \
	( $(call ci_line,$(CI_FLOW_STEPS),$(CI_OUT)/results.txt) ); \
	wait $$side
	@for step in $(CI_STEPS); do echo "=== $$step"; cat $(CI_OUT)/$$step.log; done
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' passed in ' $(CI_OUT)/results.txt); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CFG) --only $(CI_FUNCTION) -j $(CI_SIDE_CORES) --out $(CI_OUT)/function

# ----------------------------------------------------------------------------
# Flow through detailed routing
# ----------------------------------------------------------------------------
# The flow runs to the final netlist and GDS, routed ECO included. Router
# violations, antennas and negative slack of the repaired layout fail unless
# signoff/pending lists them. Unrouted nets stop the routing stages themselves.
ci-flow: final
	tclsh scripts/route_verdict.tcl $(BUILD)/eco signoff/pending signoff/fgs_tracker.limits.toml

# The final netlist is the last one that CI builds. This step does not run
# the flow again where it failed. Only a proof passes, and the bad case must
# be found different.
CI_EQUIV_WALL_S ?= 240

ci-equiv:
	@test -f $(BUILD)/final/final.v || { echo "ci-equiv: no final netlist at $(BUILD)/final/final.v"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/final/final.v EQUIV_DIR=$(CI_OUT)/equiv \
	    EQUIV_WALL_S=$(CI_EQUIV_WALL_S)
	$(MAKE) --no-print-directory equiv-case EQUIV_NETLIST=$(BUILD)/final/final.v EQUIV_DIR=$(CI_OUT)/equiv \
	    EQUIV_WALL_S=$(CI_EQUIV_WALL_S)

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place/place.def -j $(CI_CORES) --out $(CI_OUT)/early
