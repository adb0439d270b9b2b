# ------------------------------------------------------------------------------
# sta_checks.mk
# SLVT share, RC correlation, stage margins, clock slew, layer RC
# ------------------------------------------------------------------------------

STA_CHECKS       ?= build/checks
STA_RESULTS      ?= build/flow/results/asap7/amo/base
STA_LOGS         ?= build/flow/logs/asap7/amo/base
STA_FLOW_HOME    ?= $(or $(FLOW_HOME),/opt/orfs/flow)
STA_KIT          := $(STA_FLOW_HOME)/platforms/asap7
STA_OUT          := $(abspath $(STA_CHECKS))
STA_OPENROAD     := openroad -exit -no_init -threads 4

# The checks that time the layout run inside the flow's own make, so they read
# the libraries, corners, extraction rules and margins that the flow used.
# Their logs go under the check folder.
STA_ORFS = $(MAKE) --no-print-directory -f $(STA_FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=4 WORK_HOME=$(STA_OUT)/orfs

# ------------------------------------------------------------------------------
# Limits of the specification
# ------------------------------------------------------------------------------

SLVT_LIMIT_PCT := 25
RC_ARRIVAL_PCT := 5
RC_BIAS_PCT    := 2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SLVT_DESIGN     ?= $(STA_RESULTS)/6_final.odb
# The RC correlation compares the routed block before the ECO, because the
# record was taken before the ECO's cell edits, which moved 31 fabric-input
# arrivals by 6 to 8% in run P22. The ECOs keep these wires on every net that
# they do not route again.
RC_DESIGN       ?= $(STA_RESULTS)/5_3_fillcell.odb
RC_SDC          ?= $(STA_RESULTS)/5_1_grt.sdc
RC_RECORD       ?= $(STA_CHECKS)/grt_arrivals.tsv
GRT_DESIGN      ?= $(STA_RESULTS)/5_1_grt.odb
GRT_SDC         ?= $(STA_RESULTS)/5_1_grt.sdc
SPEF            ?=
ROUTE_DESIGN    ?= $(STA_RESULTS)/5_3_fillcell.odb
ROUTE_SDC       ?= $(STA_RESULTS)/5_route.sdc
ROUTE_SPEF      ?=
LAYER_RC_DESIGN ?= $(STA_RESULTS)/6_final.odb
LAYER_RC_SPEF   ?= $(STA_RESULTS)/6_final.spef
LAYER_RC_OUT    ?= flow/platform/layer_rc.tcl

.PHONY: sta-checks test-sta-checks check-slvt test-check-slvt grt-record check-rc-correlation \
        test-check-rc-correlation route-slack check-stage-margins test-check-stage-margins layer-rc

# Every part runs even when an earlier one fails
sta-checks:
	@failed=""; \
	for check in check-slvt check-rc-correlation check-stage-margins check-clock-slew; do \
	  $(MAKE) --no-print-directory -f scripts/sta_checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "sta-checks: failed in:$$failed"; exit 1; fi; \
	echo "sta-checks: passed"

test-sta-checks:
	@failed=""; \
	for test in test-check-slvt test-check-rc-correlation test-check-stage-margins test-check-clock-slew; do \
	  $(MAKE) --no-print-directory -f scripts/sta_checks.mk $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-sta-checks: failed in:$$failed"; exit 1; fi; \
	echo "test-sta-checks: passed"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt:
	@mkdir -p $(STA_OUT)
	set -o pipefail; CHECK_DESIGN=$(abspath $(SLVT_DESIGN)) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(STA_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(STA_OUT)/slvt.txt

# Two of four logic cells in SLVT must fail
test-check-slvt:
	@mkdir -p $(STA_OUT)
	! CHECK_DESIGN=tests/cases/slvt_share.def SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  TECH_LEF=$(STA_KIT)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF="$(foreach vt,R L SL,$(STA_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  $(STA_OPENROAD) scripts/check_slvt.tcl > $(STA_OUT)/test_slvt.log 2>&1
	grep -q "MISS  SLVT share 50.00% is over the limit" $(STA_OUT)/test_slvt.log
	@echo "SLVT check failed on the half-SLVT case, as expected"

# ------------------------------------------------------------------------------
# RC correlation
# ------------------------------------------------------------------------------

# The record is written by flow/hooks/grt_record.tcl at the end of global
# routing. Extraction runs afresh unless SPEF names one.
check-rc-correlation:
	@mkdir -p $(STA_OUT)
	CHECK_DESIGN=$(abspath $(RC_DESIGN)) CHECK_SDC=$(abspath $(RC_SDC)) \
	  CHECK_RECORD=$(abspath $(RC_RECORD)) CHECK_REPORT=$(STA_OUT)/rc_correlation.txt \
	  CHECK_SPEF_OUT=$(STA_OUT)/5_3_fillcell_rcx.spef SPEF=$(if $(SPEF),$(abspath $(SPEF))) \
	  RC_ARRIVAL_PCT=$(RC_ARRIVAL_PCT) RC_BIAS_PCT=$(RC_BIAS_PCT) \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/check_rc_correlation.tcl) \
	  RUN_LOG_NAME_STEM=check_rc_correlation

# The same record, taken afterwards from a saved global-route database
grt-record:
	@mkdir -p $(STA_OUT)
	CHECK_DESIGN=$(abspath $(GRT_DESIGN)) CHECK_SDC=$(abspath $(GRT_SDC)) \
	  GRT_ARRIVALS=$(abspath $(RC_RECORD)) \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/grt_replay.tcl) RUN_LOG_NAME_STEM=grt_record

# A long wire that the record does not know of must fail
test-check-rc-correlation:
	@mkdir -p $(STA_OUT)
	! CHECK_DESIGN=$(abspath tests/cases/rc_correlation.v) CHECK_TOP=rc_correlation \
	  CHECK_SDC=$(abspath tests/cases/rc_correlation.sdc) SPEF=$(abspath tests/cases/rc_correlation.spef) \
	  CHECK_RECORD=$(abspath tests/cases/rc_correlation_grt.tsv) \
	  CHECK_REPORT=$(STA_OUT)/test_rc_correlation.txt \
	  RC_ARRIVAL_PCT=$(RC_ARRIVAL_PCT) RC_BIAS_PCT=$(RC_BIAS_PCT) \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/check_rc_correlation.tcl) \
	  RUN_LOG_NAME_STEM=test_rc_correlation > $(STA_OUT)/test_rc_correlation.log 2>&1
	grep -q "MISS  1 arrivals differ by more than $(RC_ARRIVAL_PCT)%" $(STA_OUT)/test_rc_correlation.log
	grep -q "MISS  mean bias .* is not under $(RC_BIAS_PCT)%" $(STA_OUT)/test_rc_correlation.log
	@echo "RC correlation check failed on the long-wire case, as expected"

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------

# Detailed routing records no timing metric, so its slack is measured here
route-slack:
	@mkdir -p $(STA_OUT)
	CHECK_DESIGN=$(abspath $(ROUTE_DESIGN)) CHECK_SDC=$(abspath $(ROUTE_SDC)) \
	  CHECK_REPORT=$(STA_OUT)/5_route_setup.json CHECK_SPEF_OUT=$(STA_OUT)/5_route_rcx.spef \
	  SPEF=$(if $(ROUTE_SPEF),$(abspath $(ROUTE_SPEF))) \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/route_slack.tcl) RUN_LOG_NAME_STEM=route_slack

check-stage-margins: route-slack
	CHECK_LOGS=$(abspath $(STA_LOGS)) CHECK_METRICS=$(STA_OUT)/5_route_setup.json \
	  CHECK_REPORT=$(STA_OUT)/stage_margins.txt \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/check_stage_margins.tcl) \
	  RUN_LOG_NAME_STEM=check_stage_margins

# Margins of 10 ps against losses of 15 ps must fail
test-check-stage-margins:
	@mkdir -p $(STA_OUT)
	! CHECK_LOGS=tests/cases/stage_margins CHECK_REPORT=$(STA_OUT)/test_stage_margins.txt \
	  SETUP_SLACK_MARGIN=10 $(STA_OPENROAD) scripts/check_stage_margins.tcl \
	  > $(STA_OUT)/test_stage_margins.log 2>&1
	grep -q "MISS  2 stages fail" $(STA_OUT)/test_stage_margins.log
	@echo "Stage margin check failed on the 10 ps case, as expected"

# ------------------------------------------------------------------------------
# Layer RC from the block's extraction
# ------------------------------------------------------------------------------

layer-rc:
	@mkdir -p $(STA_OUT)
	LAYER_RC_RUN=$(LAYER_RC_RUN) LAYER_RC_DESIGN=$(LAYER_RC_DESIGN) LAYER_RC_SPEF=$(LAYER_RC_SPEF) \
	  LAYER_RC_OUT=$(LAYER_RC_OUT) LAYER_RC_REPORT=$(STA_OUT)/layer_rc.txt \
	  openroad -python -exit scripts/layer_rc_fit.py

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

CLOCK_SLEW_CORNERS   ?= SS TT FF
CLOCK_SLEW_DESIGN    ?= $(STA_RESULTS)/6_final.odb
CLOCK_SLEW_SDC_FUNC  ?= constraints/amo_func.sdc
CLOCK_SLEW_SDC_SHIFT ?= constraints/amo_shift.sdc
# Sign-off's own extraction of each corner. Before sign-off has run, the flow's
# $(STA_RESULTS)/6_final.spef can stand in for every corner.
CLOCK_SLEW_SPEF_DIR  ?= build/signoff/amo/parasitics
CLOCK_SLEW_SPEF_SS   ?= $(CLOCK_SLEW_SPEF_DIR)/SS.spef
CLOCK_SLEW_SPEF_TT   ?= $(CLOCK_SLEW_SPEF_DIR)/TT.spef
CLOCK_SLEW_SPEF_FF   ?= $(CLOCK_SLEW_SPEF_DIR)/FF.spef

CLOCK_SLEW_ENV = CHECK_DESIGN=$(abspath $(CLOCK_SLEW_DESIGN)) \
                 CHECK_SDC_FUNC=$(abspath $(CLOCK_SLEW_SDC_FUNC)) CHECK_SDC_SHIFT=$(abspath $(CLOCK_SLEW_SDC_SHIFT)) \
                 CHECK_SPEF_SS=$(abspath $(CLOCK_SLEW_SPEF_SS)) CHECK_SPEF_TT=$(abspath $(CLOCK_SLEW_SPEF_TT)) \
                 CHECK_SPEF_FF=$(abspath $(CLOCK_SLEW_SPEF_FF)) CHECK_REPORT=$(STA_OUT)/clock_slew

.PHONY: check-clock-slew test-check-clock-slew

# One session a corner, each run even when an earlier one fails
check-clock-slew:
	@mkdir -p $(STA_OUT)/clock_slew
	@failed=""; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	  $(CLOCK_SLEW_ENV) CHECK_CORNER=$$corner \
	    $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/check_clock_slew.tcl) \
	    RUN_LOG_NAME_STEM=check_clock_slew_$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clock-slew: failed at:$$failed"; exit 1; fi; \
	echo "check-clock-slew: passed"

# A BUFx2 on a long leaf wire must fail the 100 ps limit, and constraints
# without the limit must fail too
CLOCK_SLEW_CASE = CHECK_DESIGN=$(abspath tests/cases/clock_slew_tree.v) CHECK_TOP=clock_slew_tree \
                  CHECK_SPEF_SS=$(abspath tests/cases/clock_slew_tree.spef) CHECK_CORNER=SS \
                  CHECK_REPORT=$(STA_OUT)/test_clock_slew

test-check-clock-slew:
	@mkdir -p $(STA_OUT)
	! $(CLOCK_SLEW_CASE) \
	  CHECK_SDC_FUNC=$(abspath tests/cases/clock_slew_limit.sdc) \
	  CHECK_SDC_SHIFT=$(abspath tests/cases/clock_slew_limit.sdc) \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/check_clock_slew.tcl) \
	  RUN_LOG_NAME_STEM=test_clock_slew > $(STA_OUT)/test_clock_slew.log 2>&1
	grep -q "MISS  17 clock pins over the 100 ps limit in func at SS" $(STA_OUT)/test_clock_slew.log
	grep -q "MISS  17 clock pins over the 100 ps limit in shift at SS" $(STA_OUT)/test_clock_slew.log
	! $(CLOCK_SLEW_CASE) \
	  CHECK_SDC_FUNC=$(abspath tests/cases/clock_slew_limit.sdc) \
	  CHECK_SDC_SHIFT=$(abspath tests/cases/clock_slew_no_limit.sdc) \
	  $(STA_ORFS) run RUN_SCRIPT=$(abspath scripts/check_clock_slew.tcl) \
	  RUN_LOG_NAME_STEM=test_clock_slew_no_limit > $(STA_OUT)/test_clock_slew_no_limit.log 2>&1
	grep -q "MISS  no set_max_transition -clock_path for clock clk in shift" \
	  $(STA_OUT)/test_clock_slew_no_limit.log
	@echo "Clock slew check failed on the weak-buffer case and on the missing limit, as expected"
