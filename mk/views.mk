# Hand-off views

VIEWS_COMMITTED ?= $(ROOT)/views
VIEWS_OUT ?= $(VIEWS_COMMITTED)
VIEWS_REBUILT ?= $(ROOT)/build/views
VIEWS_WORK ?= $(ROOT)/build/views_work
VIEWS_THREADS ?= 4
VIEWS_MODES = func mbist shift
from_root = $(patsubst $(ROOT)/%,%,$(1))

.PHONY: top-abstract views views-part views-top views-rebuilt views-check

# knn_top's LEF and Liberty views from the routed database after the ECO,
# one session a corner, each with the kit's cells and the partition's view
# of that corner alone
TOP_ABSTRACT = $(TOP_VIEWS)/knn_top.lef $(TOP_VIEWS)/knn_top_slow.lib \
  $(TOP_VIEWS)/knn_top_typical.lib $(TOP_VIEWS)/knn_top_fast.lib
TOP_ABSTRACT_PART_LIBS = $(addprefix $(TOP_PART_VIEWS)/,knn_part_slow.lib knn_part_typical.lib knn_part_fast.lib)

top-abstract: $(TOP_ABSTRACT)

$(TOP_STAMPS)/abstract.sha: $(TOP_VIEWS)/6_final.odb $(TOP_ABSTRACT_PART_LIBS) FORCE
	$(call stamp_inputs,$(TOP_FLOW),WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES KNN_FLOW_SDC,\
	  $(TOP_VIEWS)/6_final.odb $(TOP_VIEWS)/6_final.spef $(TOP_ABSTRACT_PART_LIBS) \
	  $(SCRIPTS)/abstract.tcl $(SCRIPTS)/lef_keepout.tcl)

# The top's SDC sets its port drivers even with KNN_TIMING_VIEW set, so the
# views read a copy without them: write_timing_model would add the clock
# driver's delay to every arc.
$(TOP_ABSTRACT) &: $(TOP_STAMPS)/abstract.sha
	sed '/^set_driving_cell/d' $$($(TOP_FLOW) -s print-KNN_FLOW_SDC | sed 's/^KNN_FLOW_SDC: //') \
	  > $(TOP_VIEWS)/knn_top.view.sdc
	for corner in slow typical fast; do \
	  case $$corner in slow) libs=WC_NLDM_LIB_FILES ;; typical) libs=TC_NLDM_LIB_FILES ;; fast) libs=BC_NLDM_LIB_FILES ;; esac; \
	  echo $$($(TOP_FLOW) -s print-$$libs | sed 's/^[A-Z_]*: //') $(TOP_PART_VIEWS)/knn_part_$$corner.lib \
	    > $(TOP_VIEWS)/$$corner.libs; \
	  KNN_DB=$(TOP_VIEWS)/6_final.odb KNN_SPEF=$(TOP_VIEWS)/6_final.spef KNN_SDC=$(TOP_VIEWS)/knn_top.view.sdc \
	  KNN_CORNER=$$corner KNN_LIBS="$$(cat $(TOP_VIEWS)/$$corner.libs)" KNN_VIEWS=$(TOP_VIEWS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(SCRIPTS)/abstract.tcl \
	    > $(TOP_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/abstract_$$corner.log; exit 1; }; \
	  grep "^Wrote" $(TOP_VIEWS)/abstract_$$corner.log; \
	done
	KNN_DB=$(TOP_VIEWS)/6_final.odb KNN_LEF=$(TOP_VIEWS)/knn_top.lef \
	  $(OPENROAD) -exit -no_init -threads 1 $(SCRIPTS)/lef_keepout.tcl > $(TOP_VIEWS)/lef_keepout.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/lef_keepout.log; exit 1; }
	grep "^lef_keepout:" $(TOP_VIEWS)/lef_keepout.log

# Collect the small views in VIEWS_OUT: LEF and Liberty, the SDC of each
# mode, the scan chain map and the pin list of each level, the BIST map, and
# a manifest of the large views with their hashes. The files name their
# sources, so paths are given from the root.
VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEWS_PART_RESULTS = $(call from_root,$(PART_VIEWS))
VIEWS_TOP_RESULTS = $(call from_root,$(TOP_VIEWS))
views_sdc = $(foreach mode,$(VIEWS_MODES),$(ROOT)/constraints/$(1).$(mode).sdc)

# Write the pin list of level $(1) from the final database in $(2)
define pin_list
	@cd $(ROOT) && KNN_DB=$(2)/6_final.odb KNN_PINS=$(VIEWS_DIR)/$(1)_pins.csv \
	  $(OPENROAD) -exit -no_init -threads 1 $(SCRIPTS)/pin_list.tcl > $(VIEWS_WORK)/$(1)_pins.log 2>&1; \
	  status=$$?; grep "^pin_list:" $(VIEWS_WORK)/$(1)_pins.log; exit $$status
endef

views: views-part views-top
	@echo "views: $$(ls $(VIEWS_DIR) | wc -l) files in $(VIEWS_DIR)"

views-part: $(PART_ABSTRACT) $(PART_VIEWS)/6_final.gds hold-check-part
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: knn_part abstracts, mode SDC and scan map into $(VIEWS_DIR)"
	@cp $(PART_ABSTRACT) $(call views_sdc,knn_part) $(VIEWS_DIR)/
	@cp $(PART_RESULTS)/scan_chains.txt $(VIEWS_DIR)/knn_part_scan_chains.txt
	$(call pin_list,knn_part,$(VIEWS_PART_RESULTS))

views-top: $(TOP_ABSTRACT) $(TOP_VIEWS)/6_final.gds $(PART_VIEWS)/6_final.gds hold-check-top
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: knn_top abstracts, mode SDC and scan map into $(VIEWS_DIR)"
	@cp $(TOP_ABSTRACT) $(call views_sdc,knn_top) $(VIEWS_DIR)/
	@cp $(TOP_RESULTS)/scan_chains.txt $(VIEWS_DIR)/knn_top_scan_chains.txt
	$(call pin_list,knn_top,$(VIEWS_TOP_RESULTS))
	@cd $(ROOT) && $(call bist_map,$(VIEWS_TOP_RESULTS)/6_final.v,$(VIEWS_PART_RESULTS)/6_final.v,$(VIEWS_DIR)/knn_bist_map.csv,$(VIEWS_WORK)/bist_map.log); \
	  status=$$?; grep -E "^bist_map: (PASS every|FAIL|wrote)" $(VIEWS_WORK)/bist_map.log; exit $$status
	@cd $(ROOT) && python3 $(SCRIPTS)/views_manifest.py --out $(VIEWS_DIR)/MANIFEST.csv \
	  --level knn_part $(VIEWS_PART_RESULTS) --level knn_top $(VIEWS_TOP_RESULTS)

# Rebuild the views into build/views, where the sign-off's rebuilt check
# reads them, and compare them with the committed folder
views-rebuilt:
	@rm -rf $(VIEWS_REBUILT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_OUT=$(VIEWS_REBUILT)

views-check: views-rebuilt
	python3 $(SCRIPTS)/views_compare.py $(VIEWS_COMMITTED) $(VIEWS_REBUILT)

# Write the generated tables of the hand-off notes from views/ and the two
# sign-off reports
.PHONY: handoff-figures
handoff-figures:
	cd $(ROOT) && python3 $(SCRIPTS)/handoff_figures.py --update doc/handoff.rst
