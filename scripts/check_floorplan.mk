# ------------------------------------------------------------------------------
# check_floorplan.mk
# Floorplan check on the placed design, and its failing case
# ------------------------------------------------------------------------------

FLOORPLAN_CHECK     := $(abspath scripts/check_floorplan.tcl)
FLOORPLAN_DESIGN    ?= build/flow/results/asap7/amo/base/3_place.odb
FLOORPLAN_LOGS      ?= build/flow/logs
FLOW_HOME           ?= /opt/orfs/flow
FLOW_ORFS           ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=4
ASAP7_PLATFORM      ?= $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD      := openroad -exit -no_init -threads 4

.PHONY: check-floorplan test-check-floorplan

# Run inside the flow's own make, so the check reads the settings the flow used
check-floorplan:
	CHECK_DESIGN=$(abspath $(FLOORPLAN_DESIGN)) $(FLOW_ORFS) run \
	  RUN_SCRIPT=$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=3_9_check_floorplan

# A fabric pin on the east edge, and a port buffer far from its pin, must each
# fail the check with the object named
test-check-floorplan:
	@mkdir -p $(FLOORPLAN_LOGS)
	! CHECK_DESIGN=tests/cases/floorplan_pin_side.def \
	  TECH_LEF=$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef ADDITIONAL_LEFS= \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(CHECK_OPENROAD) $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/check_floorplan_pin_side.log 2>&1
	grep -q "MISS  port fab_rx_valid is on the east edge, expected west" \
	  $(FLOORPLAN_LOGS)/check_floorplan_pin_side.log
	@echo "Floorplan check failed on the east fabric pin, as expected"
	! CHECK_DESIGN=tests/cases/floorplan_port_buffer.def \
	  TECH_LEF=$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef ADDITIONAL_LEFS= \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(CHECK_OPENROAD) $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/check_floorplan_port_buffer.log 2>&1
	grep -q "MISS  port buffer input1 of fab_rx_valid is 61.2 um from its pin, limit 25 um" \
	  $(FLOORPLAN_LOGS)/check_floorplan_port_buffer.log
	@echo "Floorplan check failed on the far port buffer, as expected"
