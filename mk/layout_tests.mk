# Layout tests of the partition netlist

# Every SRAM read data bit must reach one register through buffers only,
# and that register must feed both the function and the BIST compare
READ_PATH_WORK ?= $(ROOT)/build/read_path
READ_PATH_NETLIST ?= $(PART_VIEWS)/6_final.v
READ_PATH_MACROS = 10
READ_PATH_LIBS = $$($(PART_FLOW) -s print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')
READ_PATH_CHECK = python3 $(SCRIPTS)/check_read_path.py --macros $(READ_PATH_MACROS) --liberty $(READ_PATH_LIBS)

.PHONY: read-path-part read-path-fails

read-path-part: $(READ_PATH_NETLIST) $(SCRIPTS)/check_read_path.py
	@mkdir -p $(READ_PATH_WORK)
	@$(READ_PATH_CHECK) --netlist $(READ_PATH_NETLIST) --report $(READ_PATH_WORK)/knn_part_bits.txt \
	  2>&1 | tee $(READ_PATH_WORK)/knn_part.log; exit $${PIPESTATUS[0]}

# The bad copy has a mux on one read data bit, selected by scan_mode
READ_PATH_BAD = $(READ_PATH_WORK)/bad/knn_part_bad.v
READ_PATH_CHANGES = $(READ_PATH_WORK)/bad/changes.txt

$(READ_PATH_BAD) $(READ_PATH_CHANGES) &: $(READ_PATH_NETLIST) $(ROOT)/tests/cases/read_path_break.py
	@mkdir -p $(@D)
	python3 $(ROOT)/tests/cases/read_path_break.py $(READ_PATH_NETLIST) $(READ_PATH_BAD) $(READ_PATH_CHANGES)

# The check must fail on that bit alone, and with status 1: status 2 means
# it could not read the copy, which proves nothing
read-path-fails: $(READ_PATH_BAD) $(READ_PATH_CHANGES) $(SCRIPTS)/check_read_path.py
	@$(READ_PATH_CHECK) --netlist $(READ_PATH_BAD) > $(READ_PATH_WORK)/bad/check.log 2>&1; status=$$?; \
	  grep -E "^FAIL|^check_read_path: (PASS|FAIL)" $(READ_PATH_WORK)/bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "read-path-fails: FAIL the bad netlist passed"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "read-path-fails: FAIL the check could not run (status $$status)"; exit 1; fi; \
	  read -r macro bit mux cell < $(READ_PATH_CHANGES); \
	  grep -qF "FAIL $$macro $$bit: $$cell $$mux " $(READ_PATH_WORK)/bad/check.log \
	    || { echo "read-path-fails: FAIL $$macro $$bit was not named"; exit 1; }; \
	  grep -q "^check_read_path: FAIL 1 of " $(READ_PATH_WORK)/bad/check.log \
	    || { echo "read-path-fails: FAIL more bits than $$macro $$bit failed"; exit 1; }; \
	  echo "read-path-fails: PASS the check named $$macro $$bit and $$mux"

# CI checks the globally placed partition, and the bad copy made from it
.PHONY: ci-read-path
ci-read-path: $(BIST_CI_NETLIST)
	$(MAKE) --no-print-directory read-path-part read-path-fails READ_PATH_NETLIST=$(BIST_CI_NETLIST) \
	  READ_PATH_WORK=$(ROOT)/build/read_path/ci

# Layout rules over the whole die that sign-off's deck samples or cannot
# reach: widths of an even multiple on M4 to M7, and the spaces at short
# edges on M1 to M3. Report in build/layout_rules/LEVEL.txt
LAYOUT_RULES_WORK ?= $(ROOT)/build/layout_rules
LAYOUT_RULES_THREADS ?= 4
LAYOUT_RULES = python3 $(SCRIPTS)/check_layout_rules.py --threads $(LAYOUT_RULES_THREADS)

.PHONY: layout-rules layout-rules-part layout-rules-top layout-rules-fails

layout-rules:
	@failed=""; for level in part top; do \
	  $(MAKE) --no-print-directory layout-rules-$$level || failed="$$failed $$level"; done; \
	  if [ -n "$$failed" ]; then echo "layout-rules: FAIL$$failed"; exit 1; fi; echo "layout-rules: PASS"

layout-rules-part: $(PART_VIEWS)/6_final.gds
	@mkdir -p $(LAYOUT_RULES_WORK)
	@$(LAYOUT_RULES) $< --report $(LAYOUT_RULES_WORK)/knn_part.txt 2>&1 | tee $(LAYOUT_RULES_WORK)/knn_part.log; \
	  exit $${PIPESTATUS[0]}

layout-rules-top: $(TOP_VIEWS)/6_final.gds
	@mkdir -p $(LAYOUT_RULES_WORK)
	@$(LAYOUT_RULES) $< --report $(LAYOUT_RULES_WORK)/knn_top.txt 2>&1 | tee $(LAYOUT_RULES_WORK)/knn_top.log; \
	  exit $${PIPESTATUS[0]}

# The check must find each fault of a layout drawn with them, and no other
layout-rules-fails:
	@mkdir -p $(LAYOUT_RULES_WORK)
	@$(LAYOUT_RULES) --bad-case $(LAYOUT_RULES_WORK)/bad_case.gds 2>&1 | tee $(LAYOUT_RULES_WORK)/bad_case.log; \
	  exit $${PIPESTATUS[0]}
