# knn_top build

TOP_CORES ?= 12
TOP_WORK ?= $(BUILD)/knn_top

# Partition views. To run the top against a copy of the views without
# starting the partition's flow, set TOP_PART_VIEWS to the copy (under the
# checkout, so that the stamps hash it) and TOP_PART_DEPS to nothing.
TOP_PART_VIEWS ?= $(PART_VIEWS)
TOP_PART_DEPS ?= $(PART_ABSTRACT) $(PART_VIEWS)/6_final.gds
TOP_PART_FILES = $(addprefix $(TOP_PART_VIEWS)/,knn_part.lef knn_part_slow.lib knn_part_fast.lib)
TOP_CONFIG = $(ROOT)/flow/knn_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_WORK)/logs REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=$(TOP_CORES) KNN_PART_VIEWS=$(TOP_PART_VIEWS)

TOP_SYNTH_VARS = $(PART_SYNTH_VARS) SYNTH_MINIMUM_KEEP_SIZE
TOP_FLOORPLAN_VARS = PRE_FLOORPLAN_TCL FOOTPRINT_TCL KNN_ASPECT_RATIO KNN_CHANNEL \
  KNN_PLL_SIZE KNN_PLL_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME PDN_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final top-gds

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/knn_top_floorplan.png
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-global-route: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

$(TOP_STAMPS)/synth.sha: $(TOP_PART_DEPS) FORCE
	$(call stamp_inputs,$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_SYNTH)',$(TOP_SYNTH_VARS) DONT_USE_CELLS,\
	  $(TOP_PART_FILES))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys do-1_synth

$(TOP_STAMPS)/floorplan.sha: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call stamp_inputs,$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(TOP_FLOORPLAN_VARS) DONT_USE_CELLS,\
	  $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(SCRIPTS)/scan_swap.tcl \
	  $(TOP_PART_FILES))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-floorplan

$(TOP_WORK)/knn_top_floorplan.png: $(TOP_RESULTS)/2_floorplan.odb $(SCRIPTS)/save_image.tcl
	KNN_DB=$< KNN_IMAGE=$@ KNN_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/save_image.tcl

# Placement, clock tree, routing and the final database, one stamp a stage.
# Each stage writes its database, so a rerun starts at the first stage
# whose inputs changed. The top's stamps hash each stage's own variables
# and the files they name, not the whole configuration, so that a routing
# setting does not send the top back to synthesis.
TOP_PLACE_VARS = PLACE_DENSITY SKIP_GATE_CLONING SKIP_BUFFER_REMOVAL SLEW_MARGIN PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_DETAIL_PLACE_TCL \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  KNN_EAST_STRIP KNN_CHANNEL KNN_PLL_SIZE KNN_PLL_HALO KNN_SCAN_CHAINS KNN_SCAN_LOCKUP_SPAN KNN_PART_OUTPUT_BUFFER \
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES
TOP_CTS_VARS = PRE_CTS_TCL KNN_GATE_REACH POST_CTS_TCL SKIP_CTS_REPAIR_TIMING KNN_CTS_REPAIR KNN_BALANCE_REGISTERS KNN_FLOW_SDC CTS_ARGS \
  KNN_PORT_WINDOW KNN_LOCKUP_BYPASS SKIP_BUFFER_REMOVAL SKIP_GATE_CLONING KNN_LEAF_SPAN KNN_SYNC_FIRST_DELAY KNN_SYNC_FIRST_CELL KNN_HOIST_GATE_DELAY KNN_CROSSING_DELAY SLEW_MARGIN \
  KNN_PART_INSERTION KNN_CLOCK_CHAIN_CELL KNN_CLOCK_CHAIN_LENGTH KNN_CLOCK_GATE_CELL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES
TOP_ROUTE_VARS = PRE_GLOBAL_ROUTE_TCL KNN_GRT_SLEW_MARGIN POST_GLOBAL_ROUTE_TCL ENABLE_RESISTANCE_AWARE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR SKIP_BUFFER_REMOVAL SKIP_GATE_CLONING SLEW_MARGIN DETAILED_ROUTE_ARGS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CORNERS SLOW_LIB_FILES FAST_LIB_FILES
TOP_DETAIL_ROUTE_VARS = $(TOP_ROUTE_VARS) PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL \
  KNN_PAD_KEEPOUT KNN_PAD_KEEPOUT_LAYERS
TOP_FINAL_VARS = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL PWR_NETS_VOLTAGES GND_NETS_VOLTAGES \
  KNN_SUPPLY KNN_PART_POWER KNN_BUMP_PITCH KNN_BUMP_SIZE \
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES
TOP_GDS_VARS = ADDITIONAL_GDS GDS_ALLOW_EMPTY
TOP_PNR = $(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)'

$(TOP_STAMPS)/global_place.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_PLACE_VARS) DONT_USE_CELLS,\
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(SCRIPTS)/scan_stitch.tcl)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global_place.sha
	$(TOP_PNR) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_STAMPS)/place.sha: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_PLACE_VARS) DETAIL_PLACEMENT_ARGS DONT_USE_CELLS,\
	  $(TOP_RESULTS)/3_3_place_gp.odb $(SCRIPTS)/top_spine.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_PNR) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_STAMPS)/cts.sha: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_CTS_VARS) DONT_USE_CELLS,\
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(SCRIPTS)/top_port_balance.tcl)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_PNR) do-4_1_cts do-4_cts

$(TOP_STAMPS)/global_route.sha: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_ROUTE_VARS) DONT_USE_CELLS,\
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/global_route.sha
	$(TOP_PNR) do-5_1_grt

$(TOP_STAMPS)/route.sha: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_DETAIL_ROUTE_VARS) DONT_USE_CELLS,\
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(SCRIPTS)/pad_keepout.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha
	$(TOP_PNR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_STAMPS)/final.sha: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_FINAL_VARS) DONT_USE_CELLS,\
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(SCRIPTS)/top_bumps.py)

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.sha
	$(TOP_PNR) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_STAMPS)/gds.sha: $(TOP_RESULTS)/6_final.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),$(TOP_GDS_VARS),\
	  $(TOP_RESULTS)/6_final.odb)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.sha
	$(TOP_PNR) do-gds

# ECO on the routed top: repair slew, setup and hold with the extracted
# parasitics of both corners, route every net again, then the final report
# and GDS again in a results folder of its own
TOP_ECO = $(TOP_WORK)/eco
TOP_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_ECO)/results LOG_DIR=$(TOP_ECO)/logs REPORTS_DIR=$(TOP_ECO)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=$(TOP_CORES) KNN_PART_VIEWS=$(TOP_PART_VIEWS) \
  DONT_USE_CELLS='$(DONT_USE_PNR)'

.PHONY: top-eco check-wires check-wires-fails

# Every signal net of two or more pins of the routed top has a wire, and
# the check fails once three nets' wires are dropped
WIRES_DB ?= $(TOP_VIEWS)/6_final.odb
check-wires:
	KNN_DB=$(WIRES_DB) $(OPENROAD) -exit -no_init -threads 1 $(SCRIPTS)/check_wires.tcl 2>&1 | grep "^check_wires:"; \
	  test $${PIPESTATUS[0]} -eq 0
check-wires-fails:
	@if KNN_DB=$(WIRES_DB) KNN_BREAK=3 $(OPENROAD) -exit -no_init -threads 1 $(SCRIPTS)/check_wires.tcl 2>&1 | grep "^check_wires:"; \
	  test $${PIPESTATUS[0]} -eq 0; then echo "check-wires-fails: FAIL, the bad case passed"; exit 1; \
	  else echo "check-wires-fails: PASS, the bad case failed"; fi

# Post-route ECO round (patch_round.tcl) on the ECO stage's database, timed
# with sign-off's own extraction of it: a parasitics-only sign-off run on
# that database, list sessions in shift and mbist mode, then a functional
# session that repairs, routes what changed and fills; then the final report
# and GDS in a results folder of their own
TOP_PATCH = $(TOP_WORK)/patch
TOP_PATCH_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_PATCH)/results LOG_DIR=$(TOP_PATCH)/logs REPORTS_DIR=$(TOP_PATCH)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=$(TOP_CORES) KNN_PART_VIEWS=$(TOP_PART_VIEWS) \
  DONT_USE_CELLS='$(DONT_USE_PNR)'
TOP_PATCH_SPEF = $(TOP_PATCH)/signoff/parasitics/SS.spef

$(TOP_STAMPS)/patch_spef.sha: $(TOP_ECO)/results/6_1_fill.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),KNN_PART_VIEWS,\
	  $(TOP_ECO)/results/6_1_fill.odb signoff/knn_top.toml)

$(TOP_PATCH_SPEF): $(TOP_STAMPS)/patch_spef.sha
	@mkdir -p $(TOP_PATCH)
	cd $(ROOT) && $(SIGNOFF) run signoff/knn_top.toml --only parasitics \
	  -D top_odb=$(call from_root,$(TOP_ECO)/results/6_1_fill.odb) -j $(TOP_CORES) \
	  --out $(TOP_PATCH)/signoff > $(TOP_PATCH)/signoff.log 2>&1 || { tail -20 $(TOP_PATCH)/signoff.log; exit 1; }
	tail -2 $(TOP_PATCH)/signoff.log

$(TOP_STAMPS)/patch.sha: $(TOP_PATCH_SPEF) FORCE
	$(call stamp_inputs,$(TOP_PNR),$(PATCH_VARS),\
	  $(TOP_ECO)/results/6_1_fill.odb $(TOP_PATCH_SPEF) $(PATCH_SCRIPTS) \
	  $(foreach mode,func $(PATCH_MODES),$(ROOT)/constraints/knn_top.$(mode).sdc))

TOP_PATCH_RUN = $(TOP_PNR) KNN_PATCH_DB=$(TOP_ECO)/results/6_1_fill.odb KNN_PATCH_SPEF=$(TOP_PATCH_SPEF) \
  KNN_PATCH_RESULTS=$(TOP_PATCH)/results REPORTS_DIR=$(TOP_PATCH)/reports LOG_DIR=$(TOP_PATCH)/logs \
  RUN_SCRIPT=$(SCRIPTS)/patch_round.tcl

$(TOP_PATCH)/results/6_1_fill.odb: $(TOP_STAMPS)/patch.sha
	@mkdir -p $(TOP_PATCH)/results $(TOP_PATCH)/logs $(TOP_PATCH)/reports
	cp $(TOP_ECO)/results/5_route.sdc $(TOP_ECO)/results/6_1_fill.sdc $(TOP_PATCH)/results/
	for mode in $(PATCH_MODES); do \
	  $(TOP_PATCH_RUN) KNN_PATCH_STEP=list KNN_PATCH_SDC=$(ROOT)/constraints/knn_top.$$mode.sdc \
	    KNN_PATCH_LIST=$(TOP_PATCH)/results/$${mode}_hold.txt RUN_LOG_NAME_STEM=7_patch_$$mode run \
	    > $(TOP_PATCH)/logs/7_patch_$$mode.log 2>&1 || { tail -20 $(TOP_PATCH)/logs/7_patch_$$mode.log; exit 1; }; \
	  grep "^PATCH.*written" $(TOP_PATCH)/logs/7_patch_$$mode.log; \
	done
	$(TOP_PATCH_RUN) KNN_PATCH_STEP=route KNN_PATCH_SDC=$(ROOT)/constraints/knn_top.func.sdc \
	  KNN_PATCH_LISTS="$(foreach mode,$(PATCH_MODES),$(TOP_PATCH)/results/$(mode)_hold.txt)" \
	  RUN_LOG_NAME_STEM=7_patch_route run > $(TOP_PATCH)/logs/7_patch_route.log 2>&1 \
	  || { tail -20 $(TOP_PATCH)/logs/7_patch_route.log; exit 1; }
	grep "^PATCH\|^pad_keepout" $(TOP_PATCH)/logs/7_patch_route.log | grep -v "clock gate arcs"

$(TOP_PATCH)/results/6_final.odb: $(TOP_PATCH)/results/6_1_fill.odb
	$(TOP_PATCH_FLOW) do-6_final.sdc do-6_report

$(TOP_PATCH)/results/6_final.gds: $(TOP_PATCH)/results/6_final.odb
	$(TOP_PATCH_FLOW) do-gds

top-eco: $(TOP_PATCH)/results/6_final.gds

# The views, the sign-off and the tests read the top after the post-route
# round
TOP_VIEWS = $(TOP_PATCH)/results

$(TOP_STAMPS)/eco.sha: $(TOP_RESULTS)/6_final.odb FORCE
	$(call stamp_inputs,$(TOP_PNR),KNN_FLOW_SDC KNN_ECO_SHIFT_SDC KNN_ECO_HOLD_MARGIN KNN_ECO_SLEW_MARGIN KNN_ECO_SETUP_MARGIN KNN_ECO_LEAF_SINKS KNN_ECO_ENABLE_SLACK KNN_ECO_CHAIN_SPAN KNN_ECO_PORT_EARLY KNN_CLOCK_CHAIN_CELL GLOBAL_ROUTE_ARGS ENABLE_RESISTANCE_AWARE CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	  KNN_PAD_KEEPOUT KNN_PAD_KEEPOUT_LAYERS DONT_USE_CELLS,\
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/6_final.spef $(SCRIPTS)/top_eco.tcl \
	  $(SCRIPTS)/check_wires.tcl $(SCRIPTS)/clock_arrival.tcl $(SCRIPTS)/top_port_balance.tcl \
	  $(SCRIPTS)/eco_guides.tcl $(SCRIPTS)/eco_unhold.tcl $(SCRIPTS)/pad_keepout.tcl)

$(TOP_ECO)/results/6_1_fill.odb: $(TOP_STAMPS)/eco.sha
	@mkdir -p $(TOP_ECO)/results $(TOP_ECO)/logs $(TOP_ECO)/reports
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/results/5_route.sdc
	for step in flow shift route; do \
	  $(TOP_PNR) KNN_ECO_RESULTS=$(TOP_ECO)/results KNN_ECO_STEP=$$step \
	    RUN_SCRIPT=$(SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=7_eco_$$step run > $(TOP_ECO)/logs/7_eco_$$step.log 2>&1 \
	    || { tail -20 $(TOP_ECO)/logs/7_eco_$$step.log; exit 1; }; \
	done

$(TOP_ECO)/results/6_final.odb: $(TOP_ECO)/results/6_1_fill.odb
	$(TOP_ECO_FLOW) do-6_final.sdc do-6_report

$(TOP_ECO)/results/6_final.gds: $(TOP_ECO)/results/6_final.odb
	$(TOP_ECO_FLOW) do-gds

# Clock arrival of the top's registers by unit and branch, and at each
# partition pin, after the tree (CLOCK_STAGE=4_cts) or on the final database
CLOCK_STAGE ?= final
CLOCK_DB = $(if $(filter final,$(CLOCK_STAGE)),$(TOP_VIEWS)/6_final.odb,$(TOP_RESULTS)/$(CLOCK_STAGE).odb)
CLOCK_SPEF = $(if $(filter final,$(CLOCK_STAGE)),$(TOP_VIEWS)/6_final.spef)
.PHONY: top-clock-report
top-clock-report:
	KNN_DB=$(CLOCK_DB) KNN_SPEF=$(CLOCK_SPEF) KNN_SDC=$(ROOT)/constraints/knn_top.flow.sdc KNN_CLOCKS="core_clk hclk scan_clk" \
	  KNN_LIBS_SLOW="$$($(TOP_FLOW) -s print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  KNN_LIBS_FAST="$$($(TOP_FLOW) -s print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/clock_spread.tcl > $(TOP_WORK)/reports/clock_spread_$(CLOCK_STAGE).log 2>&1 \
	  || { tail -20 $(TOP_WORK)/reports/clock_spread_$(CLOCK_STAGE).log; exit 1; }
	grep -E "^(Clock|  )" $(TOP_WORK)/reports/clock_spread_$(CLOCK_STAGE).log > $(TOP_WORK)/reports/clock_spread_$(CLOCK_STAGE).txt
	grep -E "^Clock .* within" $(TOP_WORK)/reports/clock_spread_$(CLOCK_STAGE).txt

# Sign-off's feed points, under each bump on the final database's M9 straps
.PHONY: top-bumps
top-bumps: $(TOP_VIEWS)/6_final.odb
	cd $(ROOT) && python3 flow/scripts/top_bumps.py $(patsubst $(ROOT)/%,%,$(TOP_VIEWS))/6_final.def \
	  --out signoff/knn_top.power.toml \
	  --pitch $$($(TOP_FLOW) -s print-KNN_BUMP_PITCH | sed 's/^[A-Z_]*: //') \
	  --pad $$($(TOP_FLOW) -s print-KNN_BUMP_SIZE | sed 's/^[A-Z_]*: //')

# Pictures of the top at each stage, and the congestion of a fresh global
# route of the database after the clock tree, with the flow's layer settings
TOP_IMAGE = KNN_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 2 \
  $(SCRIPTS)/top_image.tcl
.PHONY: top-images
top-images: $(TOP_WORK)/knn_top_floorplan.png
	KNN_VIEW=placed KNN_DB=$(TOP_RESULTS)/3_place.odb KNN_IMAGE=$(TOP_WORK)/knn_top_placed.png $(TOP_IMAGE)
	KNN_VIEW=routed KNN_DB=$(TOP_VIEWS)/6_final.odb KNN_IMAGE=$(TOP_WORK)/knn_top_routed.png $(TOP_IMAGE)
	KNN_VIEW=congestion KNN_DB=$(TOP_RESULTS)/4_cts.odb KNN_IMAGE=$(TOP_WORK)/knn_top_congestion.png \
	  KNN_MIN_LAYER=$$($(TOP_FLOW) -s print-MIN_ROUTING_LAYER | sed 's/^[A-Z_]*: //') \
	  KNN_MAX_LAYER=$$($(TOP_FLOW) -s print-MAX_ROUTING_LAYER | sed 's/^[A-Z_]*: //') \
	  KNN_ADJUSTMENT=0.25 $(TOP_IMAGE)

# Check the top floorplan
TOP_CHECK = KNN_TOP_LAYER=M7 \
  KNN_MAX_ROUTING_LAYER=$$($(TOP_FLOW) -s print-MAX_ROUTING_LAYER | sed 's/^[A-Z_]*: //') \
  KNN_KEEPOUT=$$(( $$($(TOP_FLOW) -s print-KNN_PLL_SIZE | sed 's/^[A-Z_]*: //') \
    + $$($(TOP_FLOW) -s print-KNN_PLL_HALO | sed 's/^[A-Z_]*: //') ))

check-floorplan-top:
	$(TOP_CHECK) KNN_DB=$(TOP_RESULTS)/2_floorplan.odb KNN_STAGE=floorplan \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_floorplan.tcl

# CI: the top's synthesis must read no constraint that matches nothing
TOP_LOGS = $(TOP_WORK)/logs

.PHONY: ci-top-sdc
ci-top-sdc: $(TOP_RESULTS)/1_synth.odb
	@echo "ci-top-sdc: looking for constraints that match nothing"
	@test -s $(TOP_LOGS)/1_synth.log || { echo "ci-top-sdc: FAIL no synthesis log"; exit 1; }
	@if grep -HE "$(UNMATCHED)" $(TOP_LOGS)/1_*.log $$(ls $(TOP_LOGS)/2_*.log 2>/dev/null); then \
	  echo "ci-top-sdc: FAIL a constraint matches nothing"; exit 1; fi
	@echo "ci-top-sdc: every constraint matches"
