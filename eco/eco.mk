# ------------------------------------------------------------------------------
# eco.mk
# Lock change as an ECO on the routed base block
# ------------------------------------------------------------------------------

# The base block is built by the flow from the release 1.2 sources, which the
# release patch makes from rtl/ and tb/ in build/release_1_2. The ECO
# synthesizes the current RTL as the reference that equivalence compares
# with, writes the new logic of the lock change into the base block's final
# database, routes the touched nets, mends timing on the paths that the
# change made critical and finishes the block in the flow's variant "eco".

ECO_DIR       := $(FLOW_ROOT)/eco
ECO_WORK      := $(FLOW_ROOT)/build/eco
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/amo/eco
ECO_LOGS      := $(FLOW_WORK)/logs/asap7/amo/eco
BASE_SOURCES  := $(FLOW_ROOT)/build/release_1_2
BASE_RESULTS  := $(FLOW_RESULTS)
ECO_RTL       := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
                 "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FLOW_ROOT)/design.json))

ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=eco DESIGN_JSON=$(FLOW_ROOT)/design.json

.PHONY: release-sources eco-synth eco-edit eco-route eco-timing eco-finish eco-views eco-own-checks eco-signoff

# ------------------------------------------------------------------------------
# Release 1.2 sources
# ------------------------------------------------------------------------------

# The patch turns the current rtl/, tb/ and design.json into those of release
# 1.2, the checksums confirm every file, and the design file is pointed at the
# copies. The copies are made again on every call, which takes a second.
.PHONY: $(BASE_SOURCES)/design.json
release-sources: $(BASE_SOURCES)/design.json

$(BASE_SOURCES)/design.json:
	rm -rf $(BASE_SOURCES)
	mkdir -p $(BASE_SOURCES)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/design.json $(BASE_SOURCES)/
	patch -s -d $(BASE_SOURCES) -p1 < $(ECO_DIR)/release_1_2.patch
	cd $(BASE_SOURCES) && grep -v '^#' $(ECO_DIR)/release_1_2.sha256 | sha256sum --check --quiet
	python3 $(ECO_DIR)/relocate_design.py $(BASE_SOURCES)/design.json build/release_1_2

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Synthesis of the current RTL, with the settings of the base synthesis
eco-synth: platform
	$(call flow_stage,eco-synth,platform,$(ECO_RTL) $(FLOW_ROOT)/design.json $(FLOW_DIR)/config.mk \
	  $(FLOW_DIR)/flow.sdc $(FLOW_ROOT)/constraints/amo_func.sdc $(FLOW_DIR)/hooks/synth_report.tcl, \
	  $(ECO_RESULTS)/1_synth.odb,$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@cmp -s $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.v || cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.v

# The new logic of eco/lock_release.v is synthesized with the flow's
# libraries and barred cells, listed as edits against the base block's
# registers and pins, written into the base block's final database and
# routed globally
ECO_PRINT = $(ECO_ORFS) print-$(1) | sed 's/^$(1): //'

ECO_EDIT = mkdir -p $(ECO_WORK) \
           && ECO_LIBS="$$($(call ECO_PRINT,LIB_FILES))" ECO_DONT_USE="$$($(call ECO_PRINT,DONT_USE_CELLS))" \
              ECO_SOURCE=$(ECO_DIR)/lock_release.v ECO_JSON=$(ECO_WORK)/lock_release.json \
              yosys -q -l $(ECO_WORK)/lock_release.log -c $(ECO_DIR)/synth.tcl \
           && yosys -q -p "read_verilog $(BASE_RESULTS)/1_synth.v; write_json $(ECO_WORK)/base.json" \
           && yosys -q -p "read_verilog $(ECO_RESULTS)/1_synth.v; write_json $(ECO_WORK)/new.json" \
           && python3 $(ECO_DIR)/lock_release.py --eco $(ECO_WORK)/lock_release.json \
                --base $(ECO_WORK)/base.json --new $(ECO_WORK)/new.json --edits $(ECO_WORK)/edits.tcl \
           && cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb \
           && cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc \
           && ECO_EDITS=$(ECO_WORK)/edits.tcl $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run \
                RUN_SCRIPT=$(ECO_DIR)/edit.tcl RUN_LOG_NAME_STEM=eco_1_edit

eco-edit: finish eco-synth
	$(call flow_stage,eco-edit,finish,$(FLOW_STAMPS)/eco-synth \
	  $(addprefix $(ECO_DIR)/,lock_release.v synth.tcl lock_release.py edit.tcl), \
	  $(ECO_RESULTS)/eco_1_edit.odb,$(ECO_EDIT))

# Detailed route of the touched nets and of the nets around the new cells
ECO_ROUTE = $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ECO_DIR)/route.tcl RUN_LOG_NAME_STEM=eco_2_route

eco-route: eco-edit
	$(call flow_stage,eco-route,eco-edit,$(ECO_DIR)/route.tcl,$(ECO_RESULTS)/eco_2_route.odb,$(ECO_ROUTE))

# Extraction in a session of its own, then the timing edits on the paths
# that the change made critical
ECO_TIMING = $(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_3_extract \
             && $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ECO_DIR)/timing.tcl RUN_LOG_NAME_STEM=eco_4_timing \
             && cp $(ECO_RESULTS)/eco_4_timing.odb $(ECO_RESULTS)/5_route.odb \
             && cp $(ECO_RESULTS)/eco_4_timing.sdc $(ECO_RESULTS)/5_route.sdc

eco-timing: eco-route
	$(call flow_stage,eco-timing,eco-route,$(addprefix $(ECO_DIR)/,extract.tcl timing.tcl) $(FLOW_DIR)/eco/timing_edits.tcl, \
	  $(ECO_RESULTS)/eco_4_timing.odb,$(ECO_TIMING))

# Fill, reports and GDS of the ECO block, as the finish stage of the base
eco-finish: eco-timing
	$(call flow_stage,eco-finish,eco-timing,,$(ECO_RESULTS)/6_final.gds,$(ECO_ORFS) do-finish do-gds)

# Hand-off views of the ECO block, in build/views
eco-views:
	$(MAKE) --no-print-directory views FINAL_DIR=$(ECO_RESULTS) VIEWS_DIR=$(FLOW_ROOT)/build/views \
	  VIEWS_SIGNOFF=$(FLOW_ROOT)/build/signoff/amo-eco/timing

# Slack of the lock's paths in the base and the ECO block, for the record
.PHONY: lock-paths
lock-paths:
	mkdir -p $(ECO_WORK)
	for block in base eco; do \
	  LOCK_RESULTS=$(FLOW_WORK)/results/asap7/amo/$$block $(FLOW_ORFS) FLOW_VARIANT=$$block run \
	    RUN_SCRIPT=$(FLOW_DIR)/report/lock_paths.tcl RUN_LOG_NAME_STEM=lock_paths_$$block \
	    | grep '^lock paths:' > $(ECO_WORK)/lock_paths_$$block.txt; \
	done
	cat $(ECO_WORK)/lock_paths_base.txt $(ECO_WORK)/lock_paths_eco.txt
