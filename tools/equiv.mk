# ----------------------------------------------------------------------------
# equiv.mk - eqcheck of the flow's last netlist against the RTL
# ----------------------------------------------------------------------------

# The last netlist of the flow: the final one, or the routed one where the
# flow ended at detailed routing.
EQUIV_NETLIST  ?= $(firstword $(wildcard $(BUILD)/final/final.v $(BUILD)/route/route.v))
EQUIV_STAGES   ?= $(BUILD)/synth/stages
EQUIV_DIR      ?= $(BUILD)/equiv
EQUIV_CASE_DIR ?= $(EQUIV_DIR)_case
EQUIV_CASE     := tests/cases/equiv_inverted_input
EQUIV_WALL_S   ?= 240
EQUIV_THREADS  ?= 4
EQUIV_LIBS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                  $(wildcard $(BUILD)/kit/*.lib)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv equiv-case

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Synthesis drops 66 registers of the RTL that are constant or unread, so a
# register-by-register job finds no partner for them and stops. Mode reset
# lets the registers pair freely, guided by the synthesis stages, and
# compares both designs from the end of a reset of the plan's minimum length.
# The reference holds x (the result ring read past its 14 entries, among
# others), which must be a don't-care. Left as a free value, it made the
# search end without a relation between the registers.
#
# Scan is compared in functional mode. scan_en and scan_mode are held at 0,
# and scan_out, which the RTL ties low, is taken off both designs. With two
# clocks the pulse rule is off, so glitches and crossings are left to
# sign-off.
#
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs in in/.

# $(call equiv_prepare,DIR,NETLIST) writes the reference, the netlist copy,
# the stages and the job into DIR
define equiv_prepare
	@test -n "$(2)" && test -f "$(2)" || { echo "equiv: no netlist under $(BUILD)"; exit 1; }
	@test -f $(EQUIV_STAGES)/ladder.txt || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top fgs_tracker -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	perl tools/equiv_netlist.pl $(2) > $(1)/in/net.v
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fgs_tracker'"; \
	  echo "verilog_design2_top: 'fgs_tracker'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: reset"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: [core_clk, pix_clk]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {core_rst_n: 0, pix_rst_n: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# $(call equiv_run,DIR) runs eqcheck in DIR, shows its verdict and leaves
# its exit status in DIR/status
equiv_run = cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }; \
            grep -E 'diagnosis: suspect|Found difference for|Verdict:' run.log | sed 's/^\(\[[^]]*\] \)*//'; \
            echo "equiv: eqcheck exit $$(cat status) after $$(grep -o '"wall_s":[0-9]*' report.json | head -1 | cut -d: -f2) s"

# ----------------------------------------------------------------------------
# Proof and bad case
# ----------------------------------------------------------------------------
# Only exit 0 passes. A run out of budget (exit 2) fails like a difference,
# because a real fault can end that way too.
equiv:
	$(call equiv_prepare,$(EQUIV_DIR),$(EQUIV_NETLIST))
	@$(call equiv_run,$(EQUIV_DIR)); [ "$$(cat status)" -eq 0 ]

# The same job on a copy with one inverter before a register made a buffer
# must end as a difference (exit 1).
equiv-case:
	$(call equiv_prepare,$(EQUIV_CASE_DIR),$(EQUIV_NETLIST))
	perl $(EQUIV_CASE)/edit.pl $(EQUIV_CASE_DIR)/in/net.v > $(EQUIV_CASE_DIR)/in/edited.v
	mv $(EQUIV_CASE_DIR)/in/edited.v $(EQUIV_CASE_DIR)/in/net.v
	@$(call equiv_run,$(EQUIV_CASE_DIR)); [ "$$(cat status)" -eq 1 ] \
	    && echo "equiv-case: the edited netlist differs, as expected" \
	    || { echo "equiv-case: eqcheck did not find the edit"; exit 1; }
