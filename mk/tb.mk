# ----------------------------------------------------------------------------
# tb.mk - top-level testbench runs
# ----------------------------------------------------------------------------

include tools/sim.mk

TB_BUILD    ?= build/tb
TB_RTL      ?= $(sort $(wildcard rtl/*.sv))
TB_BENCH    := tb/release_counter.sv tb/fgs_bench.sv
TB_PERIOD   := 9.523
TB_THREADS  ?= 8

# Runs as the sign-off bench names them. Commas separate the plusargs of a run.
TB_RUNS ?= test=workload \
           test=tables,seed=2 \
           test=during,seed=3 \
           test=edges,seed=4 \
           test=psf_edge,seed=5 \
           test=flux,seed=6 \
           test=limits,seed=11 \
           test=backpressure,seed=7 \
           test=reset_pix,case=reset,seed=8 \
           test=reset_core,case=reset,seed=9 \
           test=reset_both,case=workload,seed=10 \
           test=short_line,seed=12

# Runs of the LANES = 5 top
TB_LANES5_RUNS ?= test=workload \
                  test=short_line,seed=12 \
                  test=reset_core,case=reset,seed=9

# The reset runs start the design from random values here. The sign-off
# bench does so in its netlist runs.
TB_RANDOM_START ?= +verilator+rand+reset+2 +verilator+seed+7

# Kit models of the cells and macros that the RTL instantiates. The macro
# models print every access unless VERBOSE is 0, so quiet copies are made in
# the build folder.
TB_KIT       := $(PDK_ROOT)/sky130A/libs.ref
TB_CELLS     := $(TB_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                $(TB_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
TB_MACROS    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TB_MODELS    := $(TB_MACROS:%=$(TB_BUILD)/models/%.v)
TB_SOURCES    = $(TB_CELLS) $(TB_MODELS) $(TB_RTL) $(TB_BENCH)

TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL -DUNIT_DELAY= -j $(TB_THREADS)

.PHONY: bench bench-sim bench-lanes5 unit

$(TB_BUILD)/models/%.v: $(TB_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# ----------------------------------------------------------------------------
# Verilator, as the sign-off bench builds it
# ----------------------------------------------------------------------------

$(TB_BUILD)/lanes4/fgs_tb: $(TB_SOURCES) tb/fgs_tb.sv
	$(TB_VERILATOR) --top-module fgs_tb -Mdir $(@D) -o fgs_tb $^ > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }

$(TB_BUILD)/lanes5/fgs_tb_lanes5: $(TB_SOURCES) tb/fgs_tb_lanes5.sv
	$(TB_VERILATOR) --top-module fgs_tb_lanes5 -Mdir $(@D) -o fgs_tb_lanes5 $^ > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }

# Runs every entry of $(4) with the command $(1), logs in $(2), and adds $(3)
# to the reset runs. A run passes on exit status 0 with BENCH PASS as the
# last line that the simulator itself did not print.
define run_benches
	@mkdir -p $(2)
	@failed=0; for run in $(4); do \
	  start=$$(date +%s%N); \
	  extra=""; case $$run in test=reset_*) extra="$(3)";; esac; \
	  if $(1) $$extra $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(TB_PERIOD) \
	      > $(2)/$$run.log 2> $(2)/$$run.err; then status=0; else status=$$?; fi; \
	  verdict=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  [ $$status = 0 ] || verdict="exit $$status, $$verdict"; \
	  printf '%-72s %-28s %6.1f s\n' $$run "$$verdict" $$(( ($$(date +%s%N) - start) / 100000000 ))e-1; \
	  grep '^FIGURE' $(2)/$$run.log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

bench: $(TB_BUILD)/lanes4/fgs_tb
	$(call run_benches,$<,$(TB_BUILD)/logs,$(TB_RANDOM_START),$(TB_RUNS))

bench-lanes5: $(TB_BUILD)/lanes5/fgs_tb_lanes5
	$(call run_benches,$<,$(TB_BUILD)/lanes5_logs,$(TB_RANDOM_START),$(TB_LANES5_RUNS))

# ----------------------------------------------------------------------------
# The simulator, four-state, and two-state from a random start for resets
# ----------------------------------------------------------------------------

TB_SIM_RUN = $(SIM_RUN) $(TB_SOURCES) tb/fgs_tb.sv $(SIM_TOP) fgs_tb

bench-sim: $(TB_MODELS)
	$(call run_benches,$(TB_SIM_RUN),$(TB_BUILD)/sim,$(SIM_RANDOM_START),$(TB_RUNS))

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

UNIT_BUILD ?= build/unit

# Both scripts run to the end, so one failure still shows every verdict.
unit:
	@status=0; \
	tests/unit/run_unit.sh $(UNIT_BUILD) || status=1; \
	tests/unit/run_core.sh $(UNIT_BUILD) || status=1; \
	exit $$status
