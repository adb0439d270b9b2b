# ------------------------------------------------------------------------------
# views.mk
# Hand-off views of the amo block
# ------------------------------------------------------------------------------

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_SCRIPTS := $(VIEWS_ROOT)/flow/views
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 4

# Results folder of the flow, or of another work area with FINAL_DIR=PATH
FINAL_DIR   ?= $(VIEWS_ROOT)/build/flow/results/asap7/amo/base
FINAL_STAGE ?= 6_final
VIEWS_DIR   ?= $(VIEWS_ROOT)/build/views

# A database that is routed globally only has nothing to extract. For
# development on one, VIEWS_PARASITICS=estimate writes the estimate instead.
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS    := slow fast
VIEWS_MODES      := func shift

# Sign-off timing tables that the read-back slack is set beside
VIEWS_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/amo/timing

VIEWS_FILES = amo.gds amo.lef amo.v amo_func.sdc amo_shift.sdc insertion_delay.txt \
              $(foreach corner,$(VIEWS_CORNERS),amo_$(corner).spef amo_$(corner).lib)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# ORFS runs each script in an openroad session of its own, with the libraries,
# LEFs and extraction rules of the platform in the environment
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(FINAL_DIR)/$(FINAL_STAGE).odb \
            VIEWS_SOURCE=$(FINAL_STAGE) VIEWS_SDC=$(VIEWS_SCRIPTS)/views.sdc \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
            VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SIGNOFF=$(VIEWS_SIGNOFF)

VIEWS_WORK  = $(VIEWS_DIR)
VIEWS_ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk NUM_CORES=$(NUM_CORES) \
              WORK_HOME=$(VIEWS_WORK)/work LOG_DIR=$(VIEWS_WORK)/logs run

#   $(1) script, $(2) log name, $(3) further environment
views_session = env $(VIEWS_ENV) $(3) $(VIEWS_ORFS) \
                RUN_SCRIPT=$(VIEWS_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2)

#   $(1) mode, $(2) corner
views_timing = $(call views_session,timing,timing_$(1)_$(2), \
               VIEWS_MODE=$(1) VIEWS_CORNER=$(2) CHECK_TOP=amo CHECK_NETLIST=$(VIEWS_DIR)/amo.v \
               CHECK_SPEF=$(VIEWS_DIR)/amo_$(2).spef CHECK_SDC=$(VIEWS_DIR)/amo_$(1).sdc \
               CHECK_RESULT=$(VIEWS_DIR)/logs/timing_$(1)_$(2).txt)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The sessions run one after another to stay within NUM_CORES threads. A copy
# whose source is missing is skipped, and the last step fails on every view
# that is missing or empty. The SDC sessions need the SPEF of both corners.
.PHONY: views test-views-check

views:
	@[ -f $(FINAL_DIR)/$(FINAL_STAGE).odb ] || { echo "views: $(FINAL_DIR)/$(FINAL_STAGE).odb not found"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(call views_session,abstract,abstract)
	$(call views_session,corner,corner_slow,VIEWS_CORNER=slow)
	$(call views_session,corner,corner_fast,VIEWS_CORNER=fast)
	$(call views_session,sdc,sdc_func,VIEWS_MODE=func)
	$(call views_session,sdc,sdc_shift,VIEWS_MODE=shift)
	[ ! -f $(FINAL_DIR)/6_final.gds ] || cp $(FINAL_DIR)/6_final.gds $(VIEWS_DIR)/amo.gds
	$(call views_timing,func,slow)
	$(call views_timing,func,fast)
	$(call views_timing,shift,slow)
	$(call views_timing,shift,fast)
	$(call views_session,check,check)
	@missing=""; \
	for view in $(VIEWS_FILES); do [ -s $(VIEWS_DIR)/$$view ] || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	echo "views: $(words $(VIEWS_FILES)) views and README.txt in $(VIEWS_DIR)"

# ------------------------------------------------------------------------------
# Test of the SDC read-back
# ------------------------------------------------------------------------------

VIEWS_TEST_DIR ?= $(VIEWS_ROOT)/build/views_test
VIEWS_CASES    := $(VIEWS_ROOT)/tests/cases

# A port delay on a port that the netlist lacks must fail
test-views-check: VIEWS_WORK = $(VIEWS_TEST_DIR)
test-views-check:
	rm -rf $(VIEWS_TEST_DIR)
	mkdir -p $(VIEWS_TEST_DIR)
	! $(call views_session,timing,test_timing, \
	  VIEWS_MODE=func VIEWS_CORNER=slow CHECK_TOP=rc_correlation \
	  CHECK_NETLIST=$(VIEWS_CASES)/rc_correlation.v CHECK_SPEF=$(VIEWS_CASES)/rc_correlation.spef \
	  CHECK_SDC=$(VIEWS_CASES)/views_missing_port.sdc CHECK_RESULT=$(VIEWS_TEST_DIR)/timing.txt) \
	  > $(VIEWS_TEST_DIR)/test_timing.log 2>&1
	grep -q "timing.tcl: .* port 'data_valid' not found" $(VIEWS_TEST_DIR)/test_timing.log
	[ ! -f $(VIEWS_TEST_DIR)/timing.txt ]
	@echo "SDC read-back failed on the missing-port case, as expected"
