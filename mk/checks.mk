# ----------------------------------------------------------------------------
# checks.mk - project checks beside sign-off
# ----------------------------------------------------------------------------

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
include tools/checks.mk

BUILD         ?= build/flow
OPENROAD      ?= openroad -exit
CHECKS_BUILD  ?= build/scripts
CHECK_THREADS ?= 4
CHECK_TCL      = FLOW_BUILD=$(BUILD) $(OPENROAD) -threads $(CHECK_THREADS)

# Layouts of the flow's stages
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan/floorplan.def
CHECK_PLACE_DEF     ?= $(BUILD)/place/place.def
CHECK_FINAL_DEF     ?= $(BUILD)/final/final.def
CHECK_FINAL_NETLIST ?= $(BUILD)/final/final.v
CHECK_SCAN_CHAINS   ?= $(BUILD)/place/scan_chains.txt

# Sign-off extracts the layout of build/flow alone, so its parasitics serve
# no other build folder.
CHECK_SIGNOFF_SPEF  ?= $(if $(filter build/flow,$(BUILD)),build/signoff/fgs_tracker/parasitics,$(CHECKS_BUILD)/none)

CHECK_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
CHECK_MODES   := func shift
CHECK_ORDERS  := together core_first pix_first

CHECK_KIT     := $(PDK_ROOT)/sky130A/libs.ref
CHECK_CELLS   := $(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                 $(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_MACROS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_MODELS  := $(CHECK_MACROS:%=$(CHECKS_BUILD)/models/%.v)
CHECK_RTL     ?= $(sort $(wildcard rtl/*.sv))

CHECK_TARGETS := check-clock-slew check-clock-trunks check-met5 check-layout-figures xprop scan-shift

.PHONY: checks checks-cases $(CHECK_TARGETS)

# ----------------------------------------------------------------------------
# Running a check
# ----------------------------------------------------------------------------
# $(call check_run,LOG,COMMAND) runs COMMAND into LOG, shows the verdict
# lines, or the errors when there are none, and returns its status.
check_lines = ^(ok |FAIL|note|over )|(PASS|PASSED|FAILED)$$|FAIL:|unknown$$|wrong$$
check_run   = mkdir -p $(dir $(1)); { $(2); } > $(1) 2>&1; status=$$?; \
              grep -E '$(check_lines)' $(1); \
              [ $$status -eq 0 ] || { grep -E '^(Error|ERROR)' $(1) | head -5; echo "log: $(1)"; }; \
              [ $$status -eq 0 ]

checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "CHECKS PASSED"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The extracted parasitics of sign-off are used where they are newer than
# the layout. Else the first session of a corner has the flow's extraction
# write them, and the later ones read that file.
# $(call check_spef,ROLE,CORNER) sets spef in the shell.
check_spef = spef=$(CHECK_SIGNOFF_SPEF)/$(2).spef; \
             [ -f $$spef ] && [ $$spef -nt $(CHECK_FINAL_DEF) ] || \
             spef=$(CHECKS_BUILD)/parasitics/$(subst /,_,$(CHECK_FINAL_DEF)).$(1).spef

check-clock-slew:
	@failed=0; for pair in $(CHECK_CORNERS); do \
	    role=$${pair%%:*}; corner=$${pair#*:}; \
	    $(call check_spef,$$role,$$corner); \
	    for mode in $(CHECK_MODES); do \
	        $(call check_run,$(CHECKS_BUILD)/slew/$$corner.$$mode.log, \
	            CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_ROLE=$$role CHECK_MODE=$$mode CHECK_SPEF=$$spef \
	            $(CHECK_TCL) scripts/clock_slew.tcl) || failed=1; \
	    done; \
	done; exit $$failed

check-clock-trunks:
	@$(call check_run,$(CHECKS_BUILD)/trunks.log, \
	    CHECK_DEF=$(CHECK_FINAL_DEF) $(CHECK_TCL) scripts/clock_trunks.tcl)

check-met5:
	@$(call check_run,$(CHECKS_BUILD)/met5.log, \
	    CHECK_DEF=$(CHECK_FINAL_DEF) $(CHECK_TCL) scripts/met5_signals.tcl)

check-layout-figures:
	@failed=0; $(call check_spef,slow,ss_100C_1v60); \
	for stage in floorplan place final; do \
	    case $$stage in floorplan) def=$(CHECK_FLOORPLAN_DEF);; place) def=$(CHECK_PLACE_DEF);; final) def=$(CHECK_FINAL_DEF);; esac; \
	    $(call check_run,$(CHECKS_BUILD)/figures.$$stage.log, \
	        CHECK_STAGE=$$stage CHECK_DEF=$$def CHECK_SPEF=$$spef $(CHECK_TCL) scripts/layout_figures.tcl) || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The kit's macro models print every access unless VERBOSE is 0.
$(CHECKS_BUILD)/models/%.v: $(CHECK_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

xprop: $(CHECK_MODELS)
	@failed=0; for design in rtl final; do \
	    case $$design in rtl) sources="$(CHECK_RTL)";; final) sources=$(CHECK_FINAL_NETLIST);; esac; \
	    for order in $(CHECK_ORDERS); do \
	        $(call check_run,$(CHECKS_BUILD)/xprop/$$design.$$order.log, \
	            $(CHECK_SIM) xprop_tb $(CHECK_CELLS) $(CHECK_MODELS) $$sources tests/xprop/xprop_tb.sv +order=$$order) || failed=1; \
	    done; \
	done; exit $$failed

scan-shift: $(CHECK_MODELS)
	@$(call check_run,$(CHECKS_BUILD)/scan/netlist.log, \
	    CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_CHAINS=$(CHECK_SCAN_CHAINS) CHECK_WORK=$(CHECKS_BUILD)/scan \
	    $(CHECK_TCL) scripts/scan_netlist.tcl) && \
	$(call check_run,$(CHECKS_BUILD)/scan/shift.log, \
	    $(CHECK_SIM) scan_shift_tb $(CHECK_CELLS) $(CHECK_MODELS) $(CHECKS_BUILD)/scan/stitched.v \
	    tests/scan/scan_shift_tb.sv +lengths=$(CHECKS_BUILD)/scan/lengths.hex)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each check runs on a damaged copy of the current layout or a short reset,
# and must fail with the line that names the damage.
# $(call check_fails,NAME,PATTERN,COMMAND)
check_fails = { $(3); } > $(CHECKS_BUILD)/cases/$(1).log 2>&1; status=$$?; \
              if [ $$status -ne 0 ] && grep -qE '$(2)' $(CHECKS_BUILD)/cases/$(1).log; then \
                  echo "ok   $(1) fails: $$(grep -m1 -E '$(2)' $(CHECKS_BUILD)/cases/$(1).log)"; \
              else \
                  echo "FAIL $(1) was not caught, see $(CHECKS_BUILD)/cases/$(1).log"; failed=1; \
              fi

checks-cases: $(CHECK_MODELS)
	@mkdir -p $(CHECKS_BUILD)/cases; failed=0; \
	$(call check_fails,missing_layout,no layout at , \
	    CHECK_DEF=$(CHECKS_BUILD)/cases/absent.def $(CHECK_TCL) scripts/clock_trunks.tcl); \
	$(call check_fails,trunk_without_rule,^fault no rule core_clk$$, \
	    CHECK_EDIT=tests/cases/checks/trunk_without_rule.tcl CHECK_DEF=$(CHECK_FINAL_DEF) $(CHECK_TCL) scripts/clock_trunks.tcl); \
	$(call check_fails,signal_beside_trunk,^fault spacing .* from trunk_neighbour , \
	    CHECK_EDIT=tests/cases/checks/signal_beside_trunk.tcl CHECK_DEF=$(CHECK_FINAL_DEF) $(CHECK_TCL) scripts/clock_trunks.tcl); \
	$(call check_fails,signal_on_met5,^fault met5 trunk_neighbour , \
	    CHECK_EDIT=tests/cases/checks/signal_beside_trunk.tcl CHECK_DEF=$(CHECK_FINAL_DEF) $(CHECK_TCL) scripts/met5_signals.tcl); \
	$(call check_spef,slow,ss_100C_1v60); \
	$(call check_fails,weak_clock_root,clock pins over 0.60 ns in .* worst [1-9][0-9]*\.[0-9]+ ns, \
	    CHECK_EDIT=tests/cases/checks/weak_clock_root.tcl CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_ROLE=slow CHECK_MODE=func \
	    CHECK_SPEF=$$spef $(CHECK_TCL) scripts/clock_slew.tcl); \
	$(call check_fails,narrow_outline,^FAIL aspect, \
	    CHECK_EDIT=tests/cases/checks/narrow_outline.tcl CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
	    $(CHECK_TCL) scripts/layout_figures.tcl); \
	$(call check_fails,crowded_floorplan,^FAIL starting utilization (5[89]|[6-9][0-9])\., \
	    CHECK_EDIT=tests/cases/checks/crowded_front_end.tcl CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
	    $(CHECK_TCL) scripts/layout_figures.tcl); \
	$(call check_fails,crowded_placement,^FAIL region front +(7[5-9]|[89][0-9])\., \
	    CHECK_EDIT=tests/cases/checks/crowded_front_end.tcl CHECK_STAGE=place CHECK_DEF=$(CHECK_PLACE_DEF) \
	    $(CHECK_TCL) scripts/layout_figures.tcl); \
	$(call check_fails,slow_leaf_buffer,^FAIL core_clk skew, \
	    CHECK_EDIT=tests/cases/checks/slow_leaf_buffer.tcl CHECK_STAGE=final CHECK_DEF=$(CHECK_FINAL_DEF) \
	    CHECK_SPEF=$$spef $(CHECK_TCL) scripts/layout_figures.tcl); \
	$(call check_fails,short_reset,XPROP FAIL, \
	    $(CHECK_SIM) xprop_tb $(CHECK_CELLS) $(CHECK_MODELS) $(CHECK_RTL) tests/xprop/xprop_tb.sv +reset_ns=15); \
	$(call check_fails,scan_outputs_crossed,^chain  5 .* [1-9][0-9]* wrong, \
	    CHECK_EDIT=tests/cases/checks/scan_outputs_crossed.tcl CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_CHAINS=$(CHECK_SCAN_CHAINS) \
	    CHECK_WORK=$(CHECKS_BUILD)/cases/scan $(CHECK_TCL) scripts/scan_netlist.tcl && \
	    $(CHECK_SIM) scan_shift_tb $(CHECK_CELLS) $(CHECK_MODELS) $(CHECKS_BUILD)/cases/scan/stitched.v \
	    tests/scan/scan_shift_tb.sv +lengths=$(CHECKS_BUILD)/cases/scan/lengths.hex); \
	$(call check_fails,route_short,^FAIL 1 router violations Short/met2, \
	    tclsh scripts/route_verdict.tcl tests/cases/checks/route_short signoff/pending signoff/fgs_tracker.limits.toml); \
	$(call check_fails,route_hold,^FAIL hold/func/ff_n40C_1v95 slack -0.021, \
	    tclsh scripts/route_verdict.tcl tests/cases/checks/route_short signoff/pending signoff/fgs_tracker.limits.toml); \
	[ $$failed -eq 0 ] && echo "CHECK CASES PASSED" || echo "CHECK CASES FAILED"; \
	exit $$failed
