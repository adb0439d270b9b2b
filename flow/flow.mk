# ------------------------------------------------------------------------------
# flow.mk
# Physical design targets of the amo block
# ------------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/amo/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/amo/base
FLOW_KIT     := $(FLOW_HOME)/platforms/asap7
FLOW_KIT_OUT := $(FLOW_ROOT)/build/platform/asap7
NUM_CORES    ?= 4
ROUTE_CORES  ?= 10

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_DIR)/config.mk NUM_CORES=$(NUM_CORES)

include $(FLOW_ROOT)/scripts/check_floorplan.mk

FLOW_RTL = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
           "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
           $(FLOW_ROOT)/design.json)))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Settings given on the command line count as inputs of every stage after the
# platform, the thread count and the sign-off jobs aside. They are sorted,
# because a sub-make lists them in another order than the make that called it.
FLOW_OVERRIDES = $(sort $(subst ',,$(filter-out NUM_CORES=% SIGNOFF_JOBS=%,$(MAKEOVERRIDES))))

# A stage runs again only when the content of its inputs, or the stamp of the
# stage before it, has changed. File dates are useless here because every
# checkout is laid down afresh.
#   $(1) stage, $(2) previous stage or empty, $(3) input files,
#   $(4) result that must exist, $(5) command
define flow_stage
@mkdir -p $(FLOW_STAMPS); \
for input in $(if $(2),$(FLOW_STAMPS)/$(2)) $(3); do \
  [ -f $$input ] || { echo "flow: $(1) needs $$input"; exit 1; }; \
done; \
key=$$( { cat $(if $(2),$(FLOW_STAMPS)/$(2)) $(3); echo '$(patsubst $(FLOW_ROOT)/%,%,$(strip $(3)))'; \
  $(if $(2),echo '$(FLOW_OVERRIDES)';) } | sha256sum | cut -c1-16 ); \
if [ -f $(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
  echo "flow: $(1) is up to date ($$key)"; \
else \
  rm -f $(FLOW_STAMPS)/$(1); \
  echo "flow: running $(1) ($$key)"; \
  $(5) && echo $$key > $(FLOW_STAMPS)/$(1); \
fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

FLOW_DIE_SCRIPT ?= $(FLOW_DIR)/floorplan/die_size.tcl

FLOW_PLATFORM_INPUTS  = $(FLOW_DIR)/platform/generate.tcl $(FLOW_KIT)/config.mk $(wildcard $(FLOW_DIR)/platform/layer_rc.tcl)
FLOW_SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_ROOT)/design.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.sdc \
                        $(FLOW_ROOT)/constraints/amo_func.sdc $(FLOW_DIR)/hooks/synth_report.tcl
FLOW_FLOORPLAN_INPUTS = $(sort $(wildcard $(FLOW_DIR)/floorplan/*.tcl $(FLOW_DIR)/scan/*.tcl) $(FLOW_DIE_SCRIPT))
FLOW_PLACE_INPUTS     = $(wildcard $(FLOW_DIR)/scan/*.tcl) $(addprefix $(FLOW_DIR)/hooks/,port_buffers.tcl post_place.tcl supply.tcl)
FLOW_CTS_INPUTS       = $(addprefix $(FLOW_DIR)/hooks/,cts.tcl scan_hold.tcl) $(sort $(wildcard $(FLOW_DIR)/clock/*.tcl))
FLOW_ROUTE_INPUTS     = $(addprefix $(FLOW_DIR)/hooks/,pre_grt.tcl post_grt.tcl supply.tcl grt_record.tcl scan_hold.tcl) \
                        $(FLOW_DIR)/eco/timing_edits.tcl

FLOW_DIE_SIZE    = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIE_SCRIPT) RUN_LOG_NAME_STEM=2_0_die_size

FLOW_ROUTE = $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-route

.PHONY: platform synth floorplan place cts route eco vt_eco hold_eco finish flow-ci

platform:
	$(call flow_stage,platform,,$(FLOW_PLATFORM_INPUTS),$(FLOW_KIT_OUT)/config.mk,tclsh $(FLOW_DIR)/platform/generate.tcl $(FLOW_KIT) $(FLOW_KIT_OUT))

# Sign-off reads the synthesised netlist as 1_synth.v
synth: platform
	$(call flow_stage,synth,platform,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v || cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_DIE_SIZE) && $(FLOW_ORFS) do-floorplan)

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(FLOW_ORFS) do-place)

cts: place
	$(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(FLOW_ORFS) do-cts)

route: cts
	$(call flow_stage,route,cts,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(FLOW_ROUTE))

# The timing ECO starts from the route stage's own result, 5_3_fillcell.odb,
# repairs slew and timing on the extracted block and routes again only the nets
# that it changed and those of the cells next to its edits. Its result then
# stands as 5_route.odb, the input of the finish stage, while 5_3_fillcell.odb
# keeps the route stage's own.
FLOW_ECO = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
           && $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
           && cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb \
           && cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

eco: route
	$(call flow_stage,eco,route,$(addprefix $(FLOW_DIR)/eco/,extract.tcl eco.tcl timing_edits.tcl route_changed.tcl),$(FLOW_RESULTS)/5_4_eco.odb,$(FLOW_ECO))

# Threshold-voltage swaps on the ECO's routed and extracted block. They keep
# every footprint and pin, so no routing follows, and the result stands as
# 5_route.odb for the finish stage.
FLOW_VT_ECO = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco/vt_extract.tcl RUN_LOG_NAME_STEM=5_5_extract \
              && $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_eco \
              && cp $(FLOW_RESULTS)/5_5_vt_eco.odb $(FLOW_RESULTS)/5_route.odb \
              && cp $(FLOW_RESULTS)/5_5_vt_eco.sdc $(FLOW_RESULTS)/5_route.sdc

vt_eco: eco
	$(call flow_stage,vt_eco,eco,$(addprefix $(FLOW_DIR)/eco/,vt_extract.tcl vt_eco.tcl),$(FLOW_RESULTS)/5_5_vt_eco.odb,$(FLOW_VT_ECO))

# Drive steps for slew and hold buffers on the same extracted block, with only
# the nets that they change routed again. The result stands as 5_route.odb for the finish stage.
FLOW_HOLD_ECO = $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_hold_eco \
                && cp $(FLOW_RESULTS)/5_6_hold_eco.odb $(FLOW_RESULTS)/5_route.odb \
                && cp $(FLOW_RESULTS)/5_6_hold_eco.sdc $(FLOW_RESULTS)/5_route.sdc

hold_eco: vt_eco
	$(call flow_stage,hold_eco,vt_eco,$(addprefix $(FLOW_DIR)/eco/,hold_eco.tcl route_changed.tcl),$(FLOW_RESULTS)/5_6_hold_eco.odb,$(FLOW_HOLD_ECO))

finish: hold_eco
	$(call flow_stage,finish,hold_eco,,$(FLOW_RESULTS)/6_final.gds,$(FLOW_ORFS) do-finish do-gds)

# ------------------------------------------------------------------------------
# CI gate on the placed block
# ------------------------------------------------------------------------------

# Every mode's SDC is read on the placed database. A constraint that matches
# nothing shows only as an STA warning, so the logs are searched for those.
# The floorplan check and its failing case follow, and every part runs even
# when an earlier one fails.
flow-ci: place
	@failed=""; \
	for mode in func shift flow; do \
	  CHECK_MODE=$$mode $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_9_check_$$mode || failed="$$failed $$mode"; \
	  if grep -E "\[WARNING STA-[0-9]+\].*' (clock )?not found" $(FLOW_LOGS)/3_9_check_$$mode.log; then \
	    echo "flow-ci: the $$mode SDC names objects that do not exist"; failed="$$failed $$mode-sdc"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk test-check-floorplan || failed="$$failed floorplan-test"; \
	if [ -n "$$failed" ]; then echo "flow-ci: placed design fails in:$$failed"; exit 1; fi; \
	echo "flow-ci: placed design passed"

# ------------------------------------------------------------------------------
# Reports for the run records
# ------------------------------------------------------------------------------

# Each reads the final database and SPEF of a results folder, the flow's own
# unless REPORT_RESULTS names another, such as a build of an earlier release
REPORT_RESULTS ?= $(FLOW_RESULTS)

.PHONY: lock-paths macro-advance

lock-paths:
	LOCK_RESULTS=$(REPORT_RESULTS) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report/lock_paths.tcl \
	  RUN_LOG_NAME_STEM=lock_paths | grep '^lock paths:'

macro-advance:
	ADVANCE_RESULTS=$(REPORT_RESULTS) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report/macro_advance.tcl \
	  RUN_LOG_NAME_STEM=macro_advance | grep '^macro advance:'
