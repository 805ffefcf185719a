# ----------------------------------------------------------------------------
# Makefile - fgs_tracker implementation flow
# ----------------------------------------------------------------------------

include tools/tools.mk

# OpenROAD reads the DEF of each stage for checks and pictures.
OPENROAD = openroad -exit

LANES ?= 4
BUILD ?= build/flow
export FLOW_BUILD = $(BUILD)

RTL         ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/crossings.tcl constraints/longlife.tcl
SETUP       := flow/setup.tcl
FLOW_LIB    := $(SETUP) flow/query.tcl flow/regions.tcl flow/scan.tcl

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-case images FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hashes of its inputs and settings. It is written
# only when that content changes, so a stage runs again only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(SETUP) $(CONSTRAINTS),LANES=$(LANES) SYNTH=$(SYNTH))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth $(LANES) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@tail -n +2 $(BUILD)/synth/synth_cells.txt | head -4

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$(BUILD)/synth/synth.v $(FLOW_LIB) flow/floorplan.tcl,PNR=$(PNR))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(PNR) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	@cat $(BUILD)/floorplan/floorplan.txt

pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan/floorplan.odb $(FLOW_LIB) flow/pdn.tcl,PNR=$(PNR))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(PNR) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 \
	    || { tail -20 $(BUILD)/pdn/pdn.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD)/place/place.odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn/pdn.odb $(FLOW_LIB) $(CONSTRAINTS) flow/place.tcl flow/clock_top.tcl,PNR=$(PNR))

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	$(PNR) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; exit 1; }
	@cat $(BUILD)/place/place.txt

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and final layout
# ----------------------------------------------------------------------------
# $(call run_stage,NAME) runs flow/NAME.tcl into the stage's log and shows
# the stage's timing figures.
define run_stage
	$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@cat $(BUILD)/$(1)/timing.txt
endef

.PHONY: cts route balance eco final views layout-picture

cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/place.odb FORCE
	$(call stamp,$(BUILD)/place/place.odb $(FLOW_LIB) $(CONSTRAINTS) flow/cts.tcl flow/clock_top.tcl flow/trunks.tcl flow/ports.tcl,PNR=$(PNR))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts)

route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$(BUILD)/cts/cts.odb $(FLOW_LIB) $(CONSTRAINTS) flow/route.tcl flow/trunks.tcl flow/extract.tcl $(FLOW_TRUNK_HOOK),PNR=$(PNR))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route)
	@tail -n +1 $(BUILD)/route/summary.txt

# The balance stage evens out the core_clk leaves on the routed design, and
# the ECO stage repairs it where it misses setup, hold, slew or capacitance.
# Each passes the design on unchanged where nothing is to do.
balance: $(BUILD)/balance/balance.odb

$(BUILD)/balance/inputs.sha: $(BUILD)/route/route.odb FORCE
	$(call stamp,$(BUILD)/route/route.odb $(FLOW_LIB) $(CONSTRAINTS) flow/balance.tcl flow/clock_top.tcl flow/trunks.tcl flow/extract.tcl $(FLOW_TRUNK_HOOK),PNR=$(PNR))

$(BUILD)/balance/balance.odb: $(BUILD)/balance/inputs.sha
	$(call run_stage,balance)
	@cat $(BUILD)/balance/balance.txt

eco: $(BUILD)/eco/eco.odb

$(BUILD)/eco/inputs.sha: $(BUILD)/balance/balance.odb FORCE
	$(call stamp,$(BUILD)/balance/balance.odb $(FLOW_LIB) $(CONSTRAINTS) flow/eco.tcl flow/trunks.tcl flow/ports.tcl flow/extract.tcl $(FLOW_TRUNK_HOOK) $(FLOW_ECO_HOOK),PNR=$(PNR))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco)
	@tail -n +1 $(BUILD)/eco/summary.txt

final: $(BUILD)/final/final.gds

$(BUILD)/final/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/eco/eco.odb $(FLOW_LIB) flow/final.tcl flow/gds.py,PNR=$(PNR))

$(BUILD)/final/final.gds: $(BUILD)/final/inputs.sha
	$(PNR) flow/final.tcl > $(BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(BUILD)/final/final.log; exit 1; }
	FLOW_BUILD=$(BUILD) klayout -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -3 $(BUILD)/final/gds.log

# The picture for the README, from the final layout
layout-picture: $(BUILD)/final/final.gds
	IMAGE_DEF=$(BUILD)/final/final.def IMAGE_PNG=doc/layout.png IMAGE_RESOLUTION=4.0 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing model and parasitics come from a session of its own,
# and the shift session writes that mode's constraints at the typical corner
# from the typical parasitics. The check then holds the views to each other.
VIEW_DIR      := $(BUILD)/views
VIEW_SESSIONS := slow typical fast shift
VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FINAL    := $(addprefix $(BUILD)/final/final.,odb def v gds)
VIEW_CASE_DIR := $(BUILD)/views_case

.PHONY: views-case

views: $(VIEW_DIR)/views.done
	tclsh scripts/check_views.tcl $(VIEW_DIR) $(VIEW_CORNERS)

$(VIEW_DIR)/inputs.sha: $(BUILD)/final/final.gds FORCE
	$(call stamp,$(VIEW_FINAL) $(SETUP) $(CONSTRAINTS) flow/views.tcl flow/extract.tcl flow/views_gds.py,PNR=$(PNR))

$(VIEW_DIR)/work/%.done: $(VIEW_DIR)/inputs.sha
	@mkdir -p $(@D)
	VIEW_SESSION=$* $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	    || { tail -20 $(@D)/views_$*.log; exit 1; }
	@grep -h "^views " $(@D)/views_$*.log
	@touch $@

$(VIEW_DIR)/work/shift.done: $(VIEW_DIR)/work/typical.done

$(VIEW_DIR)/work/gds.done: $(VIEW_DIR)/inputs.sha
	@mkdir -p $(@D)
	FLOW_BUILD=$(BUILD) klayout -zz -r flow/views_gds.py > $(@D)/views_gds.log 2>&1 \
	    || { tail -20 $(@D)/views_gds.log; exit 1; }
	@tail -1 $(@D)/views_gds.log
	@touch $@

$(VIEW_DIR)/views.done: $(VIEW_SESSIONS:%=$(VIEW_DIR)/work/%.done) $(VIEW_DIR)/work/gds.done
	cp $(BUILD)/final/final.v $(VIEW_DIR)/fgs_tracker.v
	@ls -l $(VIEW_DIR) | grep -v -e '^total' -e ' work$$' -e ' views.done$$' -e ' inputs.sha$$'
	@touch $@

# The check must fail on a copy of the views with pix_clk moved to the north
# edge of the abstract and res_valid dropped from the slow model.
views-case: $(VIEW_DIR)/views.done
	rm -rf $(VIEW_CASE_DIR)
	mkdir -p $(VIEW_CASE_DIR)/work
	cp $(VIEW_DIR)/*.lef $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.v $(VIEW_DIR)/*.sdc $(VIEW_CASE_DIR)/
	cp $(VIEW_DIR)/work/gds_pins.txt $(VIEW_CASE_DIR)/work/
	ln -s $(abspath $(VIEW_DIR))/*.gds $(abspath $(VIEW_DIR))/*.spef $(VIEW_CASE_DIR)/
	tclsh tests/cases/views_moved_pin/edit.tcl $(VIEW_CASE_DIR)
	tclsh scripts/check_views.tcl $(VIEW_CASE_DIR) $(VIEW_CORNERS) > $(VIEW_CASE_DIR)/check.txt; test $$? -eq 1
	grep "^FAIL .*pix_clk north met3 (planned west met3)" $(VIEW_CASE_DIR)/check.txt
	grep "^FAIL Liberty ss_100C_1v60: .* 1 missing (res_valid)" $(VIEW_CASE_DIR)/check.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The layout is brought up to date from synthesis to GDS, ECO included.
# Sign-off then runs whole, and the project's own checks and their bad cases
# follow on the same layout. Every step runs, a failing one adds its name to
# the list, and the last line fails on a list that is not empty. No step
# shares a line with $(MAKE), so that make -n prints the sign-off command
# rather than running it. A release run records its figures in
# runs/signoff.csv (SIGNOFF_ARGS=--record).
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?=
SIGNOFF_FAILED := build/flow/signoff_failed.txt

.PHONY: signoff

signoff:
	$(MAKE) final BUILD=build/flow
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/fgs_tracker.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks BUILD=build/flow || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks-cases BUILD=build/flow || echo checks-cases >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed in:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff passed"

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/place/place.odb
	CHECK_DEF=$(BUILD)/place/place.def $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the project's bad floorplan case, for its two faults.
check-floorplan-case: $(BUILD)/place/place.odb
	CHECK_DEF=$(BUILD)/place/place.def CHECK_EDIT=tests/cases/floorplan_flipped/edit.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/place/check_case.txt; test $$? -eq 1
	grep -a "^FAIL win_buf0 R0 reads on its north side" $(BUILD)/place/check_case.txt
	grep -a "^FAIL pins off their planned edge" $(BUILD)/place/check_case.txt

images: $(BUILD)/place/place.odb
	IMAGE_DEF=$(BUILD)/place/place.def IMAGE_PNG=$(BUILD)/place/place.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

# ----------------------------------------------------------------------------
# Model, testbench, own checks and CI
# ----------------------------------------------------------------------------
include mk/model.mk
include mk/tb.mk
include mk/checks.mk
include mk/ci.mk
include mk/reports.mk
include tools/equiv.mk
