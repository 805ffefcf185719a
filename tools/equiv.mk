# ----------------------------------------------------------------------------
# equiv.mk - eqcheck of the flow's last netlist against the RTL
# ----------------------------------------------------------------------------

# The last netlist of the flow: the final one, or the routed one where the
# flow ended at detailed routing, as in CI.
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/final.v $(BUILD)/route/route.v))
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_WALL_S  ?= 3600
EQUIV_THREADS ?= 8
EQUIV_LIBS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(wildcard $(BUILD)/kit/*.lib)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. Scan is compared in
# functional mode: scan_en is held at 0, scan_out, which the RTL ties low, is
# taken off both designs, and the copy of the netlist loses its lockup
# latches (tools/equiv_netlist.pl). With two clocks the pulse rule is off,
# so glitches and crossings are left to sign-off. Mode replace lets the
# registers pair freely, because synthesis drops those that are constant or
# that nothing reads (66 of them at LANES = 4), which a register-by-register
# comparison refuses. That mode compares from the end of a reset of both
# domains.
equiv:
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv: no netlist under $(BUILD)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top fgs_tracker -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	perl tools/equiv_netlist.pl $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fgs_tracker'"; \
	  echo "verilog_design2_top: 'fgs_tracker'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  echo "clock: [core_clk, pix_clk]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {core_rst_n: 0, pix_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 run.log; echo "equiv: eqcheck exit $$status"; [ $$status -eq 0 ]
