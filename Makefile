# Dimity-KNN build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(ROOT)/build/flow
SCRIPTS := $(ROOT)/flow/scripts
OPENROAD ?= openroad
SHELL := /bin/bash
export FLOW_HOME

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE

# Cell lists for make's command line, which the platform cannot overwrite.
# Synthesis keeps DFFHQx4 (no scan twin), scan flops and clock gates out of
# mapping; later stages may resize scan flops and clock gates.
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_PNR = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

TOOL_VERSIONS = $(shell yosys -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

# Stamp a stage with the hash of its inputs: the values of its flow variables,
# the content of every project file they name, and the files given. The
# level's configuration is not hashed whole, so a setting of a later stage
# leaves the earlier stages alone. The stamp
# is rewritten only when the hash changes, so a stage reruns on a change of
# content and never on a date alone.
# $(1) flow command, $(2) variables, $(3) further input files
define stamp_inputs
	@mkdir -p $(@D)
	@$(1) -s $(addprefix print-,$(2)) > $@.vars
	@{ cat $@.vars; echo '$(TOOL_VERSIONS)'; \
	  for file in $$(sed 's/^[A-Za-z0-9_]*://' $@.vars) $(3); do \
	    case "$$file" in $(ROOT)/*) if [ -f "$$file" ]; then sha256sum "$$file"; fi ;; esac; \
	  done; } | sha256sum > $@.new
	@rm -f $@.vars
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# knn_part
PART_CORES ?= 14
PART_WORK = $(BUILD)/knn_part
PART_CONFIG = $(ROOT)/flow/knn_part/config.mk
PART_RESULTS = $(PART_WORK)/results
PART_STAMPS = $(PART_WORK)/stamps
PART_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
  RESULTS_DIR=$(PART_RESULTS) LOG_DIR=$(PART_WORK)/logs REPORTS_DIR=$(PART_WORK)/reports \
  OBJECTS_DIR=$(PART_WORK)/objects NUM_CORES=$(PART_CORES)

PART_SYNTH_VARS = VERILOG_FILES SDC_FILE SYNTH_SCRIPT SYNTH_ARGS ABC_AREA \
  ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE ASAP7_USE_VT CORNER LIB_FILES \
  DFF_LIB_FILE KNN_CLOCK_GATE_MIN_FLOPS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE
PART_FLOORPLAN_VARS = PRE_FLOORPLAN_TCL FOOTPRINT_TCL KNN_UTILIZATION \
  KNN_ASPECT_RATIO KNN_CHANNEL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME PDN_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  ADDITIONAL_LEFS
PART_PLACE_VARS = PLACE_DENSITY POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL SETUP_SLACK_MARGIN \
  KNN_SCAN_CHAINS KNN_BUFFER_TREE_NETS KNN_BUFFER_TREE_FANOUT KNN_BUFFER_TREE_SPAN \
  KNN_BUFFER_TREE_CELLS SKIP_LAST_GASP GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES
PART_CTS_VARS = PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING KNN_FLOW_SDC KNN_READ_EARLY_LEVELS \
  CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES
PART_ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PRE_GLOBAL_ROUTE_TCL \
  POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_ARGS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CORNERS SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS
# The detailed route's own settings, which send the flow back no further
# than the detailed route
PART_DETAIL_ROUTE_VARS = $(PART_ROUTE_VARS) PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL \
  KNN_PAD_KEEPOUT KNN_PAD_KEEPOUT_LAYERS

.PHONY: part-synth part-floorplan part-global-place part-place part-abstract

part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-global-place: $(PART_RESULTS)/3_3_place_gp.odb
part-place: $(PART_RESULTS)/3_place.odb

$(PART_STAMPS)/synth.sha: FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_SYNTH)',$(PART_SYNTH_VARS) DONT_USE_CELLS,)

$(PART_RESULTS)/1_synth.odb: $(PART_STAMPS)/synth.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys do-1_synth

$(PART_STAMPS)/floorplan.sha: $(PART_RESULTS)/1_synth.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_FLOORPLAN_VARS) DONT_USE_CELLS,\
	  $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc $(SCRIPTS)/scan_swap.tcl)

$(PART_RESULTS)/2_floorplan.odb: $(PART_STAMPS)/floorplan.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-floorplan

$(PART_STAMPS)/global_place.sha: $(PART_RESULTS)/2_floorplan.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_PLACE_VARS) DONT_USE_CELLS,\
	  $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/2_floorplan.sdc $(SCRIPTS)/scan_stitch.tcl \
	  $(SCRIPTS)/buffer_tree.tcl)

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_STAMPS)/global_place.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_STAMPS)/place.sha: $(PART_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_PLACE_VARS) DONT_USE_CELLS,\
	  $(PART_RESULTS)/3_3_place_gp.odb)

$(PART_RESULTS)/3_place.odb: $(PART_STAMPS)/place.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing and the final database
.PHONY: part-cts part-global-route part-route part-final part-gds

part-cts: $(PART_RESULTS)/4_cts.odb
part-global-route: $(PART_RESULTS)/5_1_grt.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: $(PART_RESULTS)/6_final.odb
part-gds: $(PART_RESULTS)/6_final.gds

$(PART_STAMPS)/cts.sha: $(PART_RESULTS)/3_place.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_CTS_VARS) DONT_USE_CELLS,\
	  $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc)

$(PART_RESULTS)/4_cts.odb: $(PART_STAMPS)/cts.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-4_1_cts do-4_cts

$(PART_STAMPS)/global_route.sha: $(PART_RESULTS)/4_cts.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_ROUTE_VARS) DONT_USE_CELLS,\
	  $(PART_RESULTS)/4_cts.odb)

$(PART_RESULTS)/5_1_grt.odb: $(PART_STAMPS)/global_route.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-5_1_grt

$(PART_STAMPS)/route.sha: $(PART_RESULTS)/5_1_grt.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_DETAIL_ROUTE_VARS) DONT_USE_CELLS,\
	  $(PART_RESULTS)/5_1_grt.odb $(SCRIPTS)/pad_keepout.tcl)

$(PART_RESULTS)/5_route.odb: $(PART_STAMPS)/route.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PART_STAMPS)/final.sha: $(PART_RESULTS)/5_route.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',PRE_FINAL_REPORT_TCL CORNERS DONT_USE_CELLS,\
	  $(PART_RESULTS)/5_route.odb)

$(PART_RESULTS)/6_final.odb: $(PART_STAMPS)/final.sha
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-gds

# ECO on the routed partition: upsize the drivers of pins over a limit with
# each corner's extracted parasitics, route what changed, then the final
# report and GDS again in a results folder of its own
PART_ECO = $(PART_WORK)/eco
PART_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
  RESULTS_DIR=$(PART_ECO)/results LOG_DIR=$(PART_ECO)/logs REPORTS_DIR=$(PART_ECO)/reports \
  OBJECTS_DIR=$(PART_WORK)/objects NUM_CORES=$(PART_CORES)

.PHONY: part-eco
part-eco: $(PART_ECO)/results/6_final.gds

$(PART_STAMPS)/eco.sha: $(PART_RESULTS)/6_final.odb FORCE
	$(call stamp_inputs,$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(PART_CTS_VARS) KNN_ECO_ROUTE KNN_ECO_SPLIT_LOADS \
	  KNN_PAD_KEEPOUT KNN_PAD_KEEPOUT_LAYERS DONT_USE_CELLS,\
	  $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(SCRIPTS)/part_eco.tcl $(SCRIPTS)/pad_keepout.tcl)

$(PART_ECO)/results/6_1_fill.odb: $(PART_STAMPS)/eco.sha
	@mkdir -p $(PART_ECO)/results $(PART_ECO)/logs $(PART_ECO)/reports
	cp $(PART_RESULTS)/5_route.sdc $(PART_ECO)/results/5_route.sdc
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' KNN_ECO_RESULTS=$(PART_ECO)/results \
	  KNN_ECO_CLOCK_QUERY=$(PART_ECO)/results/clock_drivers.txt \
	  RUN_SCRIPT=$(SCRIPTS)/part_eco.tcl RUN_LOG_NAME_STEM=7_eco_query run > $(PART_ECO)/logs/7_eco_query.log 2>&1 \
	  || { tail -20 $(PART_ECO)/logs/7_eco_query.log; exit 1; }
	$(PART_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' KNN_ECO_RESULTS=$(PART_ECO)/results \
	  KNN_ECO_CLOCK_DRIVERS=$(PART_ECO)/results/clock_drivers.txt \
	  RUN_SCRIPT=$(SCRIPTS)/part_eco.tcl RUN_LOG_NAME_STEM=7_eco run > $(PART_ECO)/logs/7_eco.log 2>&1 \
	  || { tail -20 $(PART_ECO)/logs/7_eco.log; exit 1; }

$(PART_ECO)/results/6_final.odb: $(PART_ECO)/results/6_1_fill.odb
	$(PART_ECO_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-6_final.sdc do-6_report

$(PART_ECO)/results/6_final.gds: $(PART_ECO)/results/6_final.odb
	$(PART_ECO_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-gds

# Post-route ECO round (patch_round.tcl) on the ECO stage's database, timed
# with sign-off's own extraction of it, as at the top: a parasitics-only
# sign-off run on that database, list sessions in shift and mbist mode, then
# a functional session that repairs setup and hold, routes every net again
# and fills; then the final report and GDS in a results folder of their own.
# The flow's last hold repair before it reads global route estimates.
PART_PATCH = $(PART_WORK)/patch
PART_PATCH_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
  RESULTS_DIR=$(PART_PATCH)/results LOG_DIR=$(PART_PATCH)/logs REPORTS_DIR=$(PART_PATCH)/reports \
  OBJECTS_DIR=$(PART_WORK)/objects NUM_CORES=$(PART_CORES) DONT_USE_CELLS='$(DONT_USE_PNR)'
PART_PATCH_SPEF = $(PART_PATCH)/signoff/parasitics/SS.spef
PATCH_VARS = KNN_PATCH_HOLD_MARGIN KNN_PATCH_SETUP_MARGIN KNN_PATCH_LIST_MARGIN \
  KNN_PATCH_REPEATER KNN_PATCH_HOLD_CELL KNN_PATCH_HOLD_DELAYS SLOW_LIB_FILES FAST_LIB_FILES \
  KNN_TYPICAL_LIB_FILES ENABLE_RESISTANCE_AWARE FILL_CELLS KNN_PAD_KEEPOUT KNN_PAD_KEEPOUT_LAYERS \
  DONT_USE_CELLS
PATCH_SCRIPTS = $(SCRIPTS)/patch_round.tcl $(SCRIPTS)/eco_unhold.tcl $(SCRIPTS)/eco_guides.tcl \
  $(SCRIPTS)/check_wires.tcl $(SCRIPTS)/pad_keepout.tcl
PATCH_MODES = shift mbist

.PHONY: part-patch
part-patch: $(PART_PATCH)/results/6_final.gds

$(PART_STAMPS)/patch_spef.sha: $(PART_ECO)/results/6_final.odb FORCE
	$(call stamp_inputs,$(PART_PATCH_FLOW),DONT_USE_CELLS,\
	  $(PART_ECO)/results/6_final.odb signoff/knn_part.toml)

$(PART_PATCH_SPEF): $(PART_STAMPS)/patch_spef.sha
	@mkdir -p $(PART_PATCH)
	cd $(ROOT) && $(SIGNOFF) run signoff/knn_part.toml --only parasitics \
	  -D part_odb=$(call from_root,$(PART_ECO)/results/6_final.odb) -j $(PART_CORES) \
	  --out $(PART_PATCH)/signoff > $(PART_PATCH)/signoff.log 2>&1 || { tail -20 $(PART_PATCH)/signoff.log; exit 1; }
	tail -2 $(PART_PATCH)/signoff.log

$(PART_STAMPS)/patch.sha: $(PART_PATCH_SPEF) FORCE
	$(call stamp_inputs,$(PART_PATCH_FLOW),$(PATCH_VARS),\
	  $(PART_ECO)/results/6_final.odb $(PART_PATCH_SPEF) $(PATCH_SCRIPTS) \
	  $(foreach mode,func $(PATCH_MODES),$(ROOT)/constraints/knn_part.$(mode).sdc))

PART_PATCH_RUN = $(PART_PATCH_FLOW) KNN_PATCH_DB=$(PART_ECO)/results/6_final.odb KNN_PATCH_SPEF=$(PART_PATCH_SPEF) \
  KNN_PATCH_RESULTS=$(PART_PATCH)/results RUN_SCRIPT=$(SCRIPTS)/patch_round.tcl

$(PART_PATCH)/results/6_1_fill.odb: $(PART_STAMPS)/patch.sha
	@mkdir -p $(PART_PATCH)/results $(PART_PATCH)/logs $(PART_PATCH)/reports
	cp $(PART_ECO)/results/5_route.sdc $(PART_PATCH)/results/
	cp $(PART_ECO)/results/6_final.sdc $(PART_PATCH)/results/6_1_fill.sdc
	for mode in $(PATCH_MODES); do \
	  $(PART_PATCH_RUN) KNN_PATCH_STEP=list KNN_PATCH_SDC=$(ROOT)/constraints/knn_part.$$mode.sdc \
	    KNN_PATCH_LIST=$(PART_PATCH)/results/$${mode}_hold.txt RUN_LOG_NAME_STEM=7_patch_$$mode run \
	    > $(PART_PATCH)/logs/7_patch_$$mode.log 2>&1 || { tail -20 $(PART_PATCH)/logs/7_patch_$$mode.log; exit 1; }; \
	  grep "^PATCH.*written" $(PART_PATCH)/logs/7_patch_$$mode.log; \
	done
	$(PART_PATCH_RUN) KNN_PATCH_STEP=route KNN_PATCH_SDC=$(ROOT)/constraints/knn_part.func.sdc \
	  KNN_PATCH_LISTS="$(foreach mode,$(PATCH_MODES),$(PART_PATCH)/results/$(mode)_hold.txt)" \
	  RUN_LOG_NAME_STEM=7_patch_route run > $(PART_PATCH)/logs/7_patch_route.log 2>&1 \
	  || { tail -20 $(PART_PATCH)/logs/7_patch_route.log; exit 1; }
	grep "^PATCH\|^pad_keepout" $(PART_PATCH)/logs/7_patch_route.log | grep -v "clock gate arcs"

$(PART_PATCH)/results/6_final.odb: $(PART_PATCH)/results/6_1_fill.odb
	$(PART_PATCH_FLOW) do-6_final.sdc do-6_report

$(PART_PATCH)/results/6_final.gds: $(PART_PATCH)/results/6_final.odb
	$(PART_PATCH_FLOW) do-gds

# Write the partition's views, one session a corner: the LEF from the routed
# database, each Liberty view with its own corner's cells alone
# The views sit beside the final database, which is the round's.
PART_VIEWS = $(PART_PATCH)/results
PART_ABSTRACT = $(PART_VIEWS)/knn_part.lef $(PART_VIEWS)/knn_part_slow.lib \
  $(PART_VIEWS)/knn_part_typical.lib $(PART_VIEWS)/knn_part_fast.lib

# The GDS is written with the views: a make that writes the partition's
# final database again (its ECO stage's inputs changed) then writes its GDS
# in the same run, before a sign-off run can judge an older one. In run
# record 025, make views-part ran the ECO stage again without the GDS, a
# later make of the top wrote the GDS, and the top's levels check found that
# no partition run had judged it.
part-abstract: $(PART_ABSTRACT) $(PART_VIEWS)/6_final.gds

$(PART_STAMPS)/abstract.sha: $(PART_VIEWS)/6_final.odb FORCE
	$(call stamp_inputs,$(PART_FLOW),SLOW_LIB_FILES FAST_LIB_FILES KNN_FLOW_SDC,\
	  $(PART_VIEWS)/6_final.odb $(PART_VIEWS)/6_final.spef $(SCRIPTS)/abstract.tcl)

$(PART_ABSTRACT) &: $(PART_STAMPS)/abstract.sha
	for corner in slow typical fast; do \
	  case $$corner in slow) libs=WC_NLDM_LIB_FILES ;; typical) libs=TC_NLDM_LIB_FILES ;; fast) libs=BC_NLDM_LIB_FILES ;; esac; \
	  $(PART_FLOW) -s print-$$libs print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' ' > $(PART_VIEWS)/$$corner.libs; \
	  KNN_DB=$(PART_VIEWS)/6_final.odb KNN_SPEF=$(PART_VIEWS)/6_final.spef \
	  KNN_SDC=$$($(PART_FLOW) -s print-KNN_FLOW_SDC | sed 's/^KNN_FLOW_SDC: //') \
	  KNN_CORNER=$$corner KNN_LIBS="$$(cat $(PART_VIEWS)/$$corner.libs)" KNN_VIEWS=$(PART_VIEWS) \
	  $(OPENROAD) -exit -no_init -threads 4 $(SCRIPTS)/abstract.tcl \
	    > $(PART_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(PART_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# Write early views from the placed database, for a top that starts before
# the partition is routed
PART_PLACED_VIEWS = $(PART_WORK)/views
PART_PLACED_ABSTRACT = $(PART_PLACED_VIEWS)/knn_part.lef $(PART_PLACED_VIEWS)/knn_part_slow.lib \
  $(PART_PLACED_VIEWS)/knn_part_fast.lib

.PHONY: part-placed-abstract
part-placed-abstract: $(PART_PLACED_ABSTRACT)

$(PART_STAMPS)/placed_abstract.sha: $(PART_RESULTS)/3_place.odb FORCE
	$(call stamp_inputs,$(PART_FLOW),SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE,\
	  $(PART_RESULTS)/3_place.odb $(SCRIPTS)/abstract.tcl)

$(PART_PLACED_ABSTRACT) &: $(PART_STAMPS)/placed_abstract.sha
	@mkdir -p $(PART_PLACED_VIEWS)
	for corner in slow fast; do \
	  $(PART_FLOW) -s print-$${corner^^}_LIB_FILES | sed 's/^[A-Z_]*: //' > $(PART_PLACED_VIEWS)/$$corner.libs; \
	  KNN_DB=$(PART_RESULTS)/3_place.odb KNN_SDC=$$($(PART_FLOW) -s print-SDC_FILE | sed 's/^SDC_FILE: //') \
	  KNN_CORNER=$$corner KNN_LIBS="$$(cat $(PART_PLACED_VIEWS)/$$corner.libs)" KNN_VIEWS=$(PART_PLACED_VIEWS) \
	  $(OPENROAD) -exit -no_init -threads 4 $(SCRIPTS)/abstract.tcl \
	    > $(PART_PLACED_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(PART_PLACED_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# Report where the units were placed and the paths into the macros
.PHONY: part-macro-report
part-macro-report: $(PART_WORK)/reports/macro_paths.txt

$(PART_WORK)/reports/macro_paths.txt: $(PART_RESULTS)/3_place.odb $(SCRIPTS)/report_macro_paths.tcl
	KNN_DB=$< KNN_SDC=$(ROOT)/constraints/knn_part.flow.sdc \
	  KNN_LIBS="$$($(PART_FLOW) -s print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/report_macro_paths.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -vE '^\[WARNING|^OpenROAD|^Features|^This program|^Components' $@.log > $@

# The same on the final database with its extracted parasitics and clock tree
.PHONY: part-routed-report
part-routed-report: $(PART_WORK)/reports/macro_paths_routed.txt

$(PART_WORK)/reports/macro_paths_routed.txt: $(PART_RESULTS)/6_final.odb $(SCRIPTS)/report_macro_paths.tcl
	KNN_DB=$< KNN_SPEF=$(PART_RESULTS)/6_final.spef KNN_PROPAGATED=1 KNN_SDC=$(ROOT)/constraints/knn_part.flow.sdc \
	  KNN_LIBS="$$($(PART_FLOW) -s print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/report_macro_paths.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -vE '^\[WARNING|^OpenROAD|^Features|^This program|^Components' $@.log > $@

.PHONY: part-image
part-image: $(PART_WORK)/knn_part_placed.png

$(PART_WORK)/knn_part_placed.png: $(PART_RESULTS)/3_place.odb $(SCRIPTS)/save_image.tcl
	KNN_DB=$< KNN_IMAGE=$@ KNN_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/save_image.tcl

# CI: knn_part through global placement, failing on a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply
PART_LOGS = $(PART_WORK)/logs
UNMATCHED = \[WARNING STA-[0-9]+\] [a-z ]+ '.*' not found\.|\[WARNING STA-[0-9]+\] no valid objects specified

.PHONY: ci-flow
ci-flow: $(PART_RESULTS)/3_3_place_gp.odb
	@echo "ci-flow: looking for constraints that match nothing"
	@if grep -HE "$(UNMATCHED)" $(PART_LOGS)/1_synth.log $(PART_LOGS)/2_*.log $(PART_LOGS)/3_[123]_*.log; then \
	  echo "ci-flow: FAIL a constraint matches nothing"; exit 1; fi
	@mkdir -p $(PART_WORK)/ci
	KNN_DB=$< KNN_STAGE=global_place KNN_SDC=$(PART_RESULTS)/2_floorplan.sdc KNN_REPORT_DIR=$(PART_WORK)/ci \
	  KNN_LIBS="$$($(PART_FLOW) -s print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  $(OPENROAD) -exit -no_init -threads 4 $(SCRIPTS)/ci_checks.tcl 2>&1 | tee $(PART_WORK)/ci/ci_checks.log | grep -E "^(PASS|FAIL|ci_checks)"
	@if grep -HE "$(UNMATCHED)" $(PART_WORK)/ci/ci_checks.log; then \
	  echo "ci-flow: FAIL a constraint matches nothing"; exit 1; fi
	@grep -q "^ci_checks: all passed" $(PART_WORK)/ci/ci_checks.log
	$(call check_part,$<)

# Floorplan and scan targets of the placed partition and of the top floorplan
PART_CHECK = KNN_TOP_LAYER=M6 KNN_UTILIZATION=$$($(PART_FLOW) -s print-KNN_UTILIZATION | sed 's/^[A-Z_]*: //') \
  KNN_MAX_ROUTING_LAYER=$$($(PART_FLOW) -s print-MAX_ROUTING_LAYER | sed 's/^[A-Z_]*: //')
# Check the partition's floorplan and a placed database, $(1)
define check_part
	$(PART_CHECK) KNN_DB=$(PART_RESULTS)/2_floorplan.odb KNN_STAGE=floorplan \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_floorplan.tcl
	$(PART_CHECK) KNN_DB=$(1) KNN_STAGE=placed \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_floorplan.tcl
endef

.PHONY: check-floorplan check-floorplan-part check-floorplan-top check-floorplan-fails
check-floorplan: check-floorplan-part check-floorplan-fails
	@if [ -f $(TOP_RESULTS)/2_floorplan.odb ]; then $(MAKE) --no-print-directory check-floorplan-top; \
	else echo "check-floorplan: no top floorplan yet"; fi

check-floorplan-part: $(PART_RESULTS)/3_place.odb
	$(call check_part,$<)

# The committed bad floorplan has a turned macro and a result pin on the
# north edge: the check must reject both
BAD_FLOORPLAN = $(ROOT)/tests/cases/knn_part_bad_floorplan.def
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
check-floorplan-fails:
	@mkdir -p $(BUILD)/check
	@KNN_DB=$(BAD_FLOORPLAN) KNN_STAGE=input KNN_TOP_LAYER=M6 KNN_MAX_ROUTING_LAYER=M6 KNN_UTILIZATION=0.53 \
	  KNN_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef" \
	  $(OPENROAD) -exit -no_init -threads 1 $(SCRIPTS)/check_floorplan.tcl > $(BUILD)/check/bad_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(BUILD)/check/bad_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-fails: the bad floorplan passed"; exit 1; fi; \
	  grep -q "^FAIL .*R90" $(BUILD)/check/bad_floorplan.log || { echo "check-floorplan-fails: turned macro not caught"; exit 1; }; \
	  grep -q "^FAIL .*pr_valid (north)" $(BUILD)/check/bad_floorplan.log || { echo "check-floorplan-fails: north pin not caught"; exit 1; }; \
	  echo "check-floorplan-fails: the bad floorplan was rejected as expected"

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/knn_part $(BUILD)/knn_top $(BUILD)/check

FORCE:

all: part-eco part-abstract part-image top-gds check-floorplan
include $(ROOT)/mk/top.mk
include $(ROOT)/mk/verify.mk
include $(ROOT)/mk/scan.mk
include $(ROOT)/mk/checks.mk
include $(ROOT)/mk/signoff.mk
include $(ROOT)/mk/bist.mk
include $(ROOT)/mk/layout_tests.mk
include $(ROOT)/mk/views.mk
include $(ROOT)/mk/hold_check.mk
