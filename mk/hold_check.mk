# Hold at every mode and corner on a level's final database, with sign-off's
# extraction of that database: a parasitics-only sign-off run, then one
# session a mode and corner (patch_round.tcl, KNN_PATCH_STEP = check) that
# reads the parasitics and the mode's constraints in sign-off's order and
# fails where hold is under KNN_PATCH_CHECK_HOLD ps (0). The hand-off views
# of a level are collected only after its check passes. The check is the
# flow's own guard on its last stage; sign-off's timing stays the judge.

HOLD_CHECK_PART_DB ?= $(PART_VIEWS)/6_final.odb
HOLD_CHECK_TOP_DB ?= $(TOP_VIEWS)/6_final.odb
HOLD_CHECK_JOBS ?= 3
HOLD_CHECK_THREADS ?= 2
HOLD_CHECK_MODES = func mbist shift
HOLD_CHECK_CORNERS = SS TT FF
HOLD_CHECK_PAIRS = $(foreach mode,$(HOLD_CHECK_MODES),$(foreach corner,$(HOLD_CHECK_CORNERS),$(mode)-$(corner)))
PART_HOLD_CHECK = $(PART_WORK)/hold_check
TOP_HOLD_CHECK = $(TOP_WORK)/hold_check

.PHONY: hold-check hold-check-part hold-check-top

hold-check: hold-check-part hold-check-top

# $(1) level, $(2) final database, $(3) work folder, $(4) sign-off
# configuration, $(5) its variable for the database, $(6) session target stem
define hold_check
	@rm -rf $(3) && mkdir -p $(3)/logs
	cd $(ROOT) && $(SIGNOFF) run $(4) --only parasitics -D $(5)=$(call from_root,$(2)) -j $(HOLD_CHECK_JOBS) \
	  --out $(3)/signoff > $(3)/signoff.log 2>&1 || { tail -20 $(3)/signoff.log; echo "hold-check $(1): FAIL, no extraction"; exit 1; }
	-@$(MAKE) --no-print-directory -k -j $(HOLD_CHECK_JOBS) HOLD_CHECK_DB=$(2) $(addprefix $(6)-,$(HOLD_CHECK_PAIRS))
	@cd $(3)/logs && expected=$(words $(HOLD_CHECK_PAIRS)); \
	  cat $$(ls check_*.log | sort) | grep "^PATCH check:" > ../summary.txt; cat ../summary.txt; \
	  lines=$$(wc -l < ../summary.txt); passed=$$(grep -c "^PATCH check: pass" ../summary.txt); \
	  if [ $$lines -ne $$expected ]; then \
	    echo "hold-check $(1): FAIL, $$lines of $$expected sessions reported"; exit 1; fi; \
	  if [ $$passed -ne $$expected ]; then \
	    echo "hold-check $(1): FAIL, $$((expected - passed)) of $$expected modes and corners under the hold limit"; exit 1; fi; \
	  echo "hold-check $(1): PASS, hold met at $$expected modes and corners"
endef

# One session: $(1) level, $(2) flow command, $(3) work folder, $(4) mode-corner
define hold_check_session
	$(2) NUM_CORES=$(HOLD_CHECK_THREADS) KNN_PATCH_STEP=check \
	  KNN_PATCH_CORNERS=$(word 2,$(subst -, ,$(4))) KNN_PATCH_SDC=$(ROOT)/constraints/$(1).$(word 1,$(subst -, ,$(4))).sdc \
	  KNN_PATCH_DB=$(HOLD_CHECK_DB) KNN_PATCH_SPEF=$(3)/signoff/parasitics/$(word 2,$(subst -, ,$(4))).spef \
	  KNN_PATCH_RESULTS=$(3)/results RESULTS_DIR=$(3)/results LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports \
	  RUN_SCRIPT=$(SCRIPTS)/patch_round.tcl RUN_LOG_NAME_STEM=check_$(subst -,_,$(4)) run > /dev/null 2>&1
endef

# A level's check runs again when its database, the round's script, the
# level's configuration or its mode constraints change in content; the
# stamp 'passed' is written only when it passes.
# $(1) level, $(2) final database, $(3) folder
define hold_check_key
	@mkdir -p $(3)
	@cat $(2) $(SCRIPTS)/patch_round.tcl $(ROOT)/flow/$(1)/config.mk \
	  $(foreach mode,$(HOLD_CHECK_MODES),$(ROOT)/constraints/$(1).$(mode).sdc) | sha256sum > $(3)/key.sha.new
	@if cmp -s $(3)/key.sha.new $(3)/key.sha; then rm $(3)/key.sha.new; else mv $(3)/key.sha.new $(3)/key.sha; rm -f $(3)/passed; fi
endef

hold-check-part: $(PART_HOLD_CHECK)/passed
	@cat $(PART_HOLD_CHECK)/run/summary.txt; echo "hold-check knn_part: PASS ($(PART_HOLD_CHECK)/run)"

hold-check-top: $(TOP_HOLD_CHECK)/passed
	@cat $(TOP_HOLD_CHECK)/run/summary.txt; echo "hold-check knn_top: PASS ($(TOP_HOLD_CHECK)/run)"

$(PART_HOLD_CHECK)/key.sha: $(HOLD_CHECK_PART_DB) FORCE
	$(call hold_check_key,knn_part,$(abspath $(HOLD_CHECK_PART_DB)),$(PART_HOLD_CHECK))

$(TOP_HOLD_CHECK)/key.sha: $(HOLD_CHECK_TOP_DB) FORCE
	$(call hold_check_key,knn_top,$(abspath $(HOLD_CHECK_TOP_DB)),$(TOP_HOLD_CHECK))

$(PART_HOLD_CHECK)/passed: $(PART_HOLD_CHECK)/key.sha
	$(call hold_check,knn_part,$(abspath $(HOLD_CHECK_PART_DB)),$(PART_HOLD_CHECK)/run,signoff/knn_part.toml,part_odb,hold-check-part-session)
	@touch $@

$(TOP_HOLD_CHECK)/passed: $(TOP_HOLD_CHECK)/key.sha
	$(call hold_check,knn_top,$(abspath $(HOLD_CHECK_TOP_DB)),$(TOP_HOLD_CHECK)/run,signoff/knn_top.toml,top_odb,hold-check-top-session)
	@touch $@

hold-check-part-session-%:
	$(call hold_check_session,knn_part,$(PART_PATCH_FLOW),$(PART_HOLD_CHECK)/run,$*)

hold-check-top-session-%:
	$(call hold_check_session,knn_top,$(TOP_PATCH_FLOW),$(TOP_HOLD_CHECK)/run,$*)
