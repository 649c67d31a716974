# Checks across both levels

# Inputs, by default the full sign-off runs of both levels
CHECKS_OUT ?= $(ROOT)/build/checks
TOP_RUN ?= $(ROOT)/build/signoff/knn_top
PART_RUN ?= $(ROOT)/build/signoff/knn_part
TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
PART_NETLIST ?= $(PART_RUN)/layout/final.v
TOP_DB ?= $(TOP_RUN)/layout/final.odb
PART_DB ?= $(PART_RUN)/layout/final.odb
TOP_SPEF_SS ?= $(TOP_RUN)/parasitics/SS.spef
TOP_SPEF_FF ?= $(TOP_RUN)/parasitics/FF.spef
PART_SPEF_SS ?= $(PART_RUN)/parasitics/SS.spef
PART_SPEF_FF ?= $(PART_RUN)/parasitics/FF.spef
STA ?= sta
CHECK_THREADS ?= 2

# One corner's libraries, cells and SRAM alike
SS_LIBS = $$($(PART_FLOW) -s print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')
FF_LIBS = $$($(PART_FLOW) -s print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')
CASES = $(ROOT)/tests/cases

.PHONY: checks checks-fail flat-timing flat-timing-fail vt-share vt-share-fail \
  bist-map bist-map-fail level-figures flat-estimate

# Run the level figures after the flat sessions that they read, and every
# check even when an earlier one fails
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
checks:
	@failed=""; for target in flat-timing level-figures vt-share bist-map; do \
	  $(CHECKS_MAKE) $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; echo "checks: PASS"

checks-fail:
	@failed=""; for target in flat-timing-fail vt-share-fail bist-map-fail; do \
	  $(CHECKS_MAKE) $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "checks-fail: FAIL$$failed"; exit 1; fi; echo "checks-fail: PASS"

# Flat timing, in one sta session for each mode and corner, two at a time
FLAT_OUT ?= $(CHECKS_OUT)/flat
FLAT_SESSIONS = func_SS func_FF mbist_SS mbist_FF shift_SS shift_FF
FLAT_SDC = $(ROOT)/constraints/knn_flat.sdc
FLAT_CHECKS_SS = setup hold
FLAT_CHECKS_FF = hold

flat-timing:
	@rm -rf $(FLAT_OUT)
	@echo "flat-timing: $(TOP_NETLIST) with eight copies of $(PART_NETLIST)"
	@$(CHECKS_MAKE) -k -j $(CHECK_THREADS) \
	  $(addprefix flat-session-,$(FLAT_SESSIONS)); \
	  tclsh $(SCRIPTS)/flat_summary.tcl timing $(FLAT_OUT) $(FLAT_SESSIONS)

flat-session-%: MODE = $(word 1,$(subst _, ,$*))
flat-session-%: CORNER = $(word 2,$(subst _, ,$*))
flat-session-%:
	@mkdir -p $(FLAT_OUT)/$*
	@echo "flat-timing: $(MODE) $(CORNER) in $(FLAT_OUT)/$*"
	@KNN_MODE=$(MODE) KNN_CORNER=$(CORNER) KNN_CHECKS="$(FLAT_CHECKS_$(CORNER))" KNN_REPORT_DIR=$(FLAT_OUT)/$* \
	  KNN_LIBS="$($(CORNER)_LIBS)" KNN_TOP_NETLIST=$(TOP_NETLIST) KNN_PART_NETLIST=$(PART_NETLIST) \
	  KNN_TOP_SPEF=$(TOP_SPEF_$(CORNER)) KNN_PART_SPEF=$(PART_SPEF_$(CORNER)) \
	  KNN_SDC=$(ROOT)/constraints/knn_top.$(MODE).sdc KNN_FLAT_SDC=$(FLAT_SDC) \
	  $(STA) -no_init -no_splash -exit -threads 1 $(SCRIPTS)/flat_timing.tcl > $(FLAT_OUT)/$*/session.log 2>&1; \
	  status=$$?; grep -E "^flat_timing: (PASS|FAIL)" $(FLAT_OUT)/$*/session.log \
	    || echo "flat_timing: FAIL $(MODE) $(CORNER): no verdict in $(FLAT_OUT)/$*/session.log"; \
	  [ $$status -eq 0 ] && grep -q "^flat_timing: PASS" $(FLAT_OUT)/$*/session.log

# Reject a partition without parasitics and one whose parasitics cover two
# nets
FLAT_FAIL = $(CHECKS_OUT)/flat_fail
flat-timing-fail:
	@rm -rf $(FLAT_FAIL)
	@echo "flat-timing-fail: partition without SPEF"
	@if $(CHECKS_MAKE) flat-session-func_SS \
	    FLAT_OUT=$(FLAT_FAIL)/no_spef PART_SPEF_SS=; then \
	  echo "flat-timing-fail: FAIL a partition without SPEF passed"; exit 1; fi
	@grep -q "^flat_timing: FAIL func SS: KNN_PART_SPEF is not set" $(FLAT_FAIL)/no_spef/func_SS/session.log \
	  || { echo "flat-timing-fail: FAIL the missing SPEF was not the cause"; exit 1; }
	@echo "flat-timing-fail: partial SPEF $(CASES)/flat_partial_part.spef"
	@if $(CHECKS_MAKE) flat-session-func_SS \
	    FLAT_OUT=$(FLAT_FAIL)/partial_spef PART_SPEF_SS=$(CASES)/flat_partial_part.spef; then \
	  echo "flat-timing-fail: FAIL a partial SPEF passed"; exit 1; fi
	@grep -qE "^flat_timing: FAIL func SS: [0-9]+ unannotated drivers \([0-9]+ or more with loads\)" \
	  $(FLAT_FAIL)/partial_spef/func_SS/session.log \
	  || { echo "flat-timing-fail: FAIL the partial SPEF was not the cause"; exit 1; }
	@echo "flat-timing-fail: PASS both bad inputs were rejected"

# SLVT share of all cells of both levels
VT_OUT = $(CHECKS_OUT)/vt
check_vt = KNN_LIBS="$(SS_LIBS)" KNN_TOP_NETLIST=$(1) KNN_PART_NETLIST=$(2) \
  $(STA) -no_init -no_splash -exit -threads 1 $(SCRIPTS)/check_vt.tcl > $(3) 2>&1

vt-share:
	@mkdir -p $(VT_OUT)
	@$(call check_vt,$(TOP_NETLIST),$(PART_NETLIST),$(VT_OUT)/check_vt.log); \
	  status=$$?; grep "^check_vt:" $(VT_OUT)/check_vt.log; exit $$status

# Reject a pair with two SLVT cells in three in each partition
vt-share-fail:
	@mkdir -p $(VT_OUT)
	@echo "vt-share-fail: $(CASES)/vt_slvt_top.v with $(CASES)/vt_slvt_part.v"
	@$(call check_vt,$(CASES)/vt_slvt_top.v,$(CASES)/vt_slvt_part.v,$(VT_OUT)/bad.log); \
	  status=$$?; grep "^check_vt:" $(VT_OUT)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "vt-share-fail: FAIL the SLVT-heavy netlists passed"; exit 1; fi
	@grep -q "^check_vt: FAIL SLVT share .* is over 35%" $(VT_OUT)/bad.log \
	  || { echo "vt-share-fail: FAIL the share was not the cause"; exit 1; }
	@echo "vt-share-fail: PASS the SLVT-heavy netlists were rejected"

# Macro-to-BIST map, checked on both netlists, as a hand-off file
BIST_OUT = $(CHECKS_OUT)/bist_map
bist_map = KNN_LIBS="$(SS_LIBS)" KNN_TOP_NETLIST=$(1) KNN_PART_NETLIST=$(2) KNN_MAP=$(3) \
  $(STA) -no_init -no_splash -exit -threads 1 $(SCRIPTS)/bist_map.tcl > $(4) 2>&1

bist-map:
	@mkdir -p $(BIST_OUT)
	@$(call bist_map,$(TOP_NETLIST),$(PART_NETLIST),$(BIST_OUT)/knn_bist_map.csv,$(BIST_OUT)/bist_map.log); \
	  status=$$?; grep "^bist_map:" $(BIST_OUT)/bist_map.log; exit $$status

# Reject a pair that crosses the fail bits of rings 3 and 4 in the partition
# and those of macros 25 and 26 at the top, and reads macro 13 on hrdata[12]
bist-map-fail:
	@mkdir -p $(BIST_OUT)
	@echo "bist-map-fail: $(CASES)/bist_map_crossed_top.v with $(CASES)/bist_map_crossed_part.v"
	@$(call bist_map,$(CASES)/bist_map_crossed_top.v,$(CASES)/bist_map_crossed_part.v,$(BIST_OUT)/crossed.csv,$(BIST_OUT)/crossed.log); \
	  status=$$?; grep "^bist_map: FAIL" $(BIST_OUT)/crossed.log; \
	  if [ $$status -eq 0 ]; then echo "bist-map-fail: FAIL the crossed netlists passed"; exit 1; fi
	@for item in "mbist_fail\[3\] reaches g_ring\[4\]" "mbist_fail\[4\] reaches g_ring\[3\]" \
	    "macro 25 .* reaches u_part2/mbist_fail\[6\]" "macro 26 .* reaches u_part2/mbist_fail\[5\]" \
	    "hrdata\[12\] reads the fail bits of macros 13, 44, 76," ; do \
	  grep -q "^bist_map: FAIL $$item" $(BIST_OUT)/crossed.log \
	    || { echo "bist-map-fail: FAIL not caught: $$item"; exit 1; }; done
	@echo "bist-map-fail: PASS every crossed bit was caught"

# Utilization from each level's database, clock figures from the flat sessions
LEVELS_OUT = $(CHECKS_OUT)/levels
level-figures:
	@mkdir -p $(LEVELS_OUT)
	@for level in knn_top knn_part; do \
	  if [ $$level = knn_top ]; then db=$(TOP_DB); else db=$(PART_DB); fi; \
	  KNN_LEVEL=$$level KNN_DB=$$db KNN_FIGURES=$(LEVELS_OUT)/$$level.txt \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 $(SCRIPTS)/flat_utilization.tcl \
	    > $(LEVELS_OUT)/$$level.log 2>&1; status=$$?; \
	  grep "^flat_utilization:" $(LEVELS_OUT)/$$level.log; [ $$status -eq 0 ] || exit 1; \
	done
	@tclsh $(SCRIPTS)/flat_summary.tcl levels $(FLAT_OUT) $(LEVELS_OUT) $(FLAT_SESSIONS)

# Write netlists and placement estimates of the parasitics from the flow's
# databases, laid out like the sign-off folders, for flat timing before
# routing. Both corners get the same estimate, since the platform has one
# set of layer RC values.
ESTIMATE_OUT = $(CHECKS_OUT)/estimate
ESTIMATE_PART_DB ?= $(PART_RESULTS)/3_place.odb
ESTIMATE_TOP_DB ?= $(TOP_RESULTS)/3_place.odb
flat-estimate:
	@for level in knn_part knn_top; do \
	  if [ $$level = knn_top ]; then db=$(ESTIMATE_TOP_DB); else db=$(ESTIMATE_PART_DB); fi; \
	  out=$(ESTIMATE_OUT)/$$level; mkdir -p $$out/layout $$out/parasitics; \
	  KNN_LIBS="$(SS_LIBS)" KNN_DB=$$db KNN_NETLIST=$$out/layout/final.v KNN_SPEF=$$out/parasitics/SS.spef \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) $(SCRIPTS)/flat_export.tcl \
	    > $$out/export.log 2>&1; status=$$?; grep "^flat_export:" $$out/export.log; \
	  [ $$status -eq 0 ] || { echo "flat-estimate: FAIL $$level, see $$out/export.log"; exit 1; }; \
	  cp $$out/parasitics/SS.spef $$out/parasitics/FF.spef; \
	done
	@echo "flat-estimate: PASS, time it with make flat-timing TOP_RUN=$(ESTIMATE_OUT)/knn_top PART_RUN=$(ESTIMATE_OUT)/knn_part"
