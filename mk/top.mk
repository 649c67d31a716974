# knn_top build

TOP_CORES ?= 4
TOP_WORK = $(BUILD)/knn_top
TOP_CONFIG = $(ROOT)/flow/knn_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_WORK)/logs REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=$(TOP_CORES) KNN_PART_VIEWS=$(PART_VIEWS)

TOP_SYNTH_VARS = $(PART_SYNTH_VARS)
TOP_FLOORPLAN_VARS = PRE_FLOORPLAN_TCL FOOTPRINT_TCL KNN_ASPECT_RATIO KNN_CHANNEL \
  KNN_PLL_SIZE KNN_PLL_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME PDN_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS

.PHONY: top-synth top-floorplan

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/knn_top_floorplan.png

$(TOP_STAMPS)/synth.sha: $(PART_ABSTRACT) FORCE
	$(call stamp_inputs,$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_SYNTH)',$(TOP_SYNTH_VARS) DONT_USE_CELLS,\
	  $(TOP_CONFIG) $(PART_ABSTRACT))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys do-1_synth

$(TOP_STAMPS)/floorplan.sha: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call stamp_inputs,$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)',$(TOP_FLOORPLAN_VARS) DONT_USE_CELLS,\
	  $(TOP_CONFIG) $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(SCRIPTS)/scan_swap.tcl \
	  $(PART_ABSTRACT))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_PNR)' do-floorplan

$(TOP_WORK)/knn_top_floorplan.png: $(TOP_RESULTS)/2_floorplan.odb $(SCRIPTS)/save_image.tcl
	KNN_DB=$< KNN_IMAGE=$@ KNN_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/save_image.tcl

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
