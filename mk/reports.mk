# ----------------------------------------------------------------------------
# reports.mk - end-of-life timing reports of the final layout
# ----------------------------------------------------------------------------

BUILD ?= build/flow

# Sign-off extracts the final layout of build/flow into this folder, one SPEF
# per corner, named as the corner.
REPORTS_SPEF_DIR ?= build/signoff/fgs_tracker/parasitics
REPORTS_DIR      ?= $(BUILD)/reports
REPORTS_MODES    ?= func shift
REPORTS_ROLES    ?= slow typical fast
REPORTS_PATHS    ?= 10
REPORTS_THREADS  ?= 2

# OpenROAD times the reports, as sign-off's timer does. The layout tool's own
# timer read the output ports' reference clocks differently, by up to 0.6 ns
# on result_out, so its figures would not be the hand-off's.
REPORTS_TIMER    ?= openroad -exit -no_splash

REPORTS_CORNER_slow    := ss_100C_1v60
REPORTS_CORNER_typical := tt_025C_1v80
REPORTS_CORNER_fast    := ff_n40C_1v95

REPORTS_SESSIONS := $(foreach mode,$(REPORTS_MODES),$(foreach role,$(REPORTS_ROLES),$(mode)_$(REPORTS_CORNER_$(role))))

.PHONY: reports

# ----------------------------------------------------------------------------
# Sessions and summary
# ----------------------------------------------------------------------------
# The reports take the final layout as it stands and never rebuild it, since
# parasitics that sign-off extracted would not fit a new one. Each corner and
# mode gets a session of its own, because the long-life derates of a corner
# role hold for a whole session.
reports:
	@mkdir -p $(REPORTS_DIR)/logs
	@for mode in $(REPORTS_MODES); do \
	    for role in $(REPORTS_ROLES); do \
	        log=$(REPORTS_DIR)/logs/$${mode}_$$role.log; \
	        echo "reports: $$mode $$role"; \
	        REPORTS_ROLE=$$role REPORTS_MODE=$$mode REPORTS_PATHS=$(REPORTS_PATHS) \
	        REPORTS_SPEF_DIR=$(REPORTS_SPEF_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	            $(REPORTS_TIMER) -threads $(REPORTS_THREADS) flow/reports.tcl > $$log 2>&1 \
	            || { grep -E '^(Error|ERROR)' $$log | head -5; echo "log: $$log"; exit 1; }; \
	    done; \
	done
	tclsh scripts/report_summary.tcl $(REPORTS_DIR) $(BUILD)/final/final.def $(REPORTS_SPEF_DIR) $(REPORTS_SESSIONS)
