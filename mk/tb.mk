# ----------------------------------------------------------------------------
# tb.mk - top-level testbench runs
# ----------------------------------------------------------------------------

include tools/sim.mk

TB_BUILD    ?= build/tb
TB_RTL      ?= $(sort $(wildcard rtl/*.sv))
TB_BENCH    := tb/fgs_bench.sv
TB_PERIOD   := 9.523
TB_THREADS  ?= 8

# Runs as the sign-off bench names them. Commas separate the plusargs of a run.
TB_RUNS ?= test=workload \
           test=tables,seed=2 \
           test=during,seed=3 \
           test=edges,seed=4 \
           test=psf_edge,seed=5 \
           test=flux,seed=6 \
           test=backpressure,seed=7 \
           test=reset_pix,case=reset,seed=8,verilator+rand+reset+2,verilator+seed+8 \
           test=reset_core,case=reset,seed=9,verilator+rand+reset+2,verilator+seed+9 \
           test=reset_both,case=workload,seed=10,verilator+rand+reset+2,verilator+seed+10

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

.PHONY: bench bench-sim bench-lanes5

$(TB_BUILD)/models/%.v: $(TB_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# ----------------------------------------------------------------------------
# Verilator, as the sign-off bench runs it
# ----------------------------------------------------------------------------

$(TB_BUILD)/lanes4/fgs_tb: $(TB_SOURCES) tb/fgs_tb.sv
	$(TB_VERILATOR) --top-module fgs_tb -Mdir $(@D) -o fgs_tb $^ > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }

$(TB_BUILD)/lanes5/fgs_tb_lanes5: $(TB_SOURCES) tb/fgs_tb_lanes5.sv
	$(TB_VERILATOR) --top-module fgs_tb_lanes5 -Mdir $(@D) -o fgs_tb_lanes5 $^ > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }

bench: $(TB_BUILD)/lanes4/fgs_tb
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $< $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(TB_PERIOD) > $(TB_BUILD)/logs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/logs/$$run.log | tail -1); \
	  printf '%-72s %-28s %6.1f s\n' $$run "$$verdict" $$(( ($$(date +%s%N) - start) / 100000000 ))e-1; \
	  grep '^FIGURE' $(TB_BUILD)/logs/$$run.log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

bench-lanes5: $(TB_BUILD)/lanes5/fgs_tb_lanes5
	$< +test=workload +period_ns=$(TB_PERIOD) | tee $(TB_BUILD)/lanes5.log | grep -v '^- '
	@grep -v '^- ' $(TB_BUILD)/lanes5.log | tail -1 | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# The simulator, four-state
# ----------------------------------------------------------------------------

bench-sim: $(TB_MODELS)
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) $(TB_SOURCES) tb/fgs_tb.sv $(SIM_TOP) fgs_tb \
	      $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim/$$run.log 2>&1; \
	  verdict=$$(tail -1 $(TB_BUILD)/sim/$$run.log); \
	  printf '%-72s %-28s %6.1f s\n' $$run "$$verdict" $$(( ($$(date +%s%N) - start) / 100000000 ))e-1; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
