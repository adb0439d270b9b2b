# ------------------------------------------------------------------------------
# config.mk
# ORFS settings of the amo block
# ------------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export DESIGN_NAME     = amo
export DESIGN_NICKNAME = amo
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_DIR)/build/platform/asap7
export WORK_HOME       = $(PROJECT_DIR)/build/flow

export NUM_CORES      ?= 4
export OR_SEED         = 1

# LVT gives the flops, clock buffers, taps and ties. Synthesis maps into LVT
# and RVT, and only timing repair may pick the SLVT logic gates.
export ASAP7_USE_VT      = LVT RVT SLVT
export SYNTH_EXCLUDED_VT = SLVT

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_FILES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                     $(DESIGN_JSON))
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

export FUNC_SDC  = $(PROJECT_DIR)/constraints/amo_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/amo_shift.sdc
export FLOW_SDC  = $(PROJECT_DIR)/flow/flow.sdc
export SDC_FILE  = $(FLOW_SDC)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28

# Typical Liberty only: it stands in both corners, derated by 10% in the SDC
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export POST_SYNTH_TCL         = $(PROJECT_DIR)/flow/hooks/synth_report.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die and core from the synthesised area
export DIE_MK ?= $(WORK_HOME)/die.mk
-include $(DIE_MK)

# The rows end one row outside the macro grid's 1.08 um halo. A rail on the
# halo's edge gets no vias from pdngen, so in run P36 the VSS rail below the
# lock array was fed only at its ends, 48.6 um apart, and read 3.6% of drop.
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.35

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan/macros.tcl
export POST_TAPCELL_TCL    = $(PROJECT_DIR)/flow/floorplan/lock_channel.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/floorplan/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan/swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan/stitch.tcl
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/flow/hooks/port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/hooks/post_place.tcl

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the clock net before the tree and join it after,
# ahead of the registers. Leaves and clock gates are then moved to taps of
# matching latency (flow/clock).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock/pre_cts.tcl
# No non-default rule on the tree: the estimate after global routing cannot see
# the rule's double spacing, and in run P10 the tree's upper nets read 15 to 25%
# more capacitance there than extracted, which put most of the RC correlation's
# 2.4% bias into every clock arrival.
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                     -distance_between_buffers 30 -sink_clustering_max_diameter 30 -sink_clustering_size 20 \
                     -buf_list {BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L

# Port budgets follow the built tree, so timing repair waits for the hook that
# reads the SDC again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/hooks/cts.tcl

# Each stage repairs setup to its own margin, which covers the loss that the
# next stage showed in run P10 (place to tree 16.1 ps, tree to global route 1.5,
# global route to detailed route 14.6, routed to final 0). The global-route
# margin also covers single paths, whose slack fell by up to 40.9 ps from the
# global-route estimate to sign-off in run P14 (38.6 ps at the 99th percentile
# of its 500 worst endpoints). The hold margin covers the hold loss from global
# routing to extraction at FF in run P10 (13.3 ps at the 99th percentile, 21.8
# at most).
export PLACE_SETUP_SLACK_MARGIN = 25
export CTS_SETUP_SLACK_MARGIN   = 10
export GRT_SETUP_SLACK_MARGIN   = 40
export ROUTE_SETUP_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN       = 0
export HOLD_SLACK_MARGIN        = 20
# Scan shift paths get their own hold margin (flow/hooks/scan_hold.tcl)
export SHIFT_HOLD_SLACK_MARGIN  = 8
export TNS_END_PERCENT          = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/hooks/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/post_grt.tcl
