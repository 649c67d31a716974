# Scan chain check and shift simulation

# The specification's chain counts
SCAN_PART_CHAINS = 4
SCAN_TOP_CHAINS = 8

SCAN_WORK ?= $(ROOT)/build/scan
SCAN_THREADS ?= 4
SCAN_PART_DB ?= $(PART_RESULTS)/3_place.odb
SCAN_PART_MAP ?= $(PART_RESULTS)/scan_chains.txt
SCAN_PART_NETLIST ?= $(SCAN_WORK)/knn_part.v
SCAN_TOP_DB ?= $(TOP_RESULTS)/3_place.odb
SCAN_TOP_MAP ?= $(TOP_RESULTS)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(SCAN_WORK)/knn_top.v
SCAN_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram_256x64.lef

.PHONY: scan-check-part scan-check-top scan-check-fails scan-shift-part scan-shift-top scan-shift-fails

# Write a netlist from a database when none is given
$(SCAN_WORK)/knn_part.v: $(SCAN_PART_DB) $(ROOT)/tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	KNN_DB=$< KNN_NETLIST=$@ $(OPENROAD) -exit -no_init -threads 2 $(ROOT)/tests/scan_shift/write_netlist.tcl

$(SCAN_WORK)/knn_top.v: $(SCAN_TOP_DB) $(ROOT)/tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	KNN_DB=$< KNN_NETLIST=$@ $(OPENROAD) -exit -no_init -threads 2 $(ROOT)/tests/scan_shift/write_netlist.tcl

# Check the chains of a database against its map
scan-check-part: $(SCAN_PART_DB)
	KNN_DB=$(SCAN_PART_DB) KNN_SCAN_MAP=$(SCAN_PART_MAP) KNN_SCAN_CHAINS=$(SCAN_PART_CHAINS) \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_scan.tcl

scan-check-top: $(SCAN_TOP_DB)
	KNN_DB=$(SCAN_TOP_DB) KNN_SCAN_MAP=$(SCAN_TOP_MAP) KNN_SCAN_CHAINS=$(SCAN_TOP_CHAINS) \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_scan.tcl

# Shift every chain of a netlist
scan-shift-part: $(SCAN_PART_NETLIST)
	bash $(ROOT)/tests/scan_shift/run.sh --level part --netlist $(SCAN_PART_NETLIST) --map $(SCAN_PART_MAP) \
	  --work $(SCAN_WORK)/shift_part --threads $(SCAN_THREADS)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
	bash $(ROOT)/tests/scan_shift/run.sh --level top --netlist $(SCAN_TOP_NETLIST) --map $(SCAN_TOP_MAP) \
	  --part-netlist $(SCAN_PART_NETLIST) --part-map $(SCAN_PART_MAP) \
	  --work $(SCAN_WORK)/shift_top --threads $(SCAN_THREADS)

# The bad copy of the partition netlist has two flops of chain 1 swapped,
# the link into chain 2 cut and a flop of chain 3 clocked from scan_mode
SCAN_BAD = $(SCAN_WORK)/bad/knn_part_bad.v
SCAN_BAD_CHANGES = $(SCAN_WORK)/bad/changes.txt

$(SCAN_BAD) $(SCAN_BAD_CHANGES) &: $(SCAN_PART_NETLIST) $(ROOT)/tests/cases/scan_break.py
	@mkdir -p $(@D)
	python3 $(ROOT)/tests/cases/scan_break.py $(SCAN_PART_NETLIST) $(SCAN_PART_MAP) $(SCAN_BAD) $(SCAN_BAD_CHANGES)

scan-shift-fails: $(SCAN_BAD) $(SCAN_BAD_CHANGES)
	bash $(ROOT)/tests/scan_shift/run.sh --level part --netlist $(SCAN_BAD) --map $(SCAN_PART_MAP) \
	  --work $(SCAN_WORK)/shift_bad --threads $(SCAN_THREADS) --expect-fail $(SCAN_BAD_CHANGES)

# The check must reject every change to the bad copy, and a limit one flop
# below the longest chain of the good map
scan-check-fails: $(SCAN_BAD) $(SCAN_BAD_CHANGES)
	@KNN_DB=$(SCAN_BAD) KNN_LEFS="$(SCAN_LEFS)" KNN_DESIGN=knn_part KNN_SCAN_MAP=$(SCAN_PART_MAP) \
	  KNN_SCAN_CHAINS=$(SCAN_PART_CHAINS) $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_scan.tcl \
	  > $(SCAN_WORK)/bad/check_scan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|check_scan)|^  " $(SCAN_WORK)/bad/check_scan.log; \
	  if [ $$status -eq 0 ]; then echo "scan-check-fails: the bad netlist passed"; exit 1; fi; \
	  while read -r kind name chain; do \
	    case $$kind in \
	      swapped) grep -qF "order: $$name at position" $(SCAN_WORK)/bad/check_scan.log ;; \
	      broken) grep -qF "broken at position" $(SCAN_WORK)/bad/check_scan.log \
	        && grep -qF "the scan input of $$name comes from" $(SCAN_WORK)/bad/check_scan.log ;; \
	      reclocked) grep -qF "$$name is clocked from scan_mode" $(SCAN_WORK)/bad/check_scan.log ;; \
	      *) false ;; \
	    esac || { echo "scan-check-fails: $$kind $$name not caught"; exit 1; }; \
	    echo "scan-check-fails: caught $$kind $$name"; \
	  done < $(SCAN_BAD_CHANGES)
	@limit=$$(awk '$$1 == "chain" && $$3 > longest { longest = $$3 } END { print longest - 1 }' $(SCAN_PART_MAP)); \
	  KNN_DB=$(SCAN_PART_NETLIST) KNN_LEFS="$(SCAN_LEFS)" KNN_DESIGN=knn_part KNN_SCAN_MAP=$(SCAN_PART_MAP) \
	  KNN_SCAN_CHAINS=$(SCAN_PART_CHAINS) KNN_SCAN_MAX_FLOPS=$$limit \
	  $(OPENROAD) -exit -no_init -threads 2 $(SCRIPTS)/check_scan.tcl > $(SCAN_WORK)/bad/check_scan_limit.log 2>&1; \
	  status=$$?; grep -E "over the limit|^check_scan" $(SCAN_WORK)/bad/check_scan_limit.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL chain .* over the limit of $$limit" $(SCAN_WORK)/bad/check_scan_limit.log; then \
	    echo "scan-check-fails: a chain over $$limit flops passed"; exit 1; fi
	@echo "scan-check-fails: the bad netlist and the lowered limit were rejected as expected"
