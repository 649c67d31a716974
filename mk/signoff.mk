# Full sign-off of both levels

SIGNOFF_RUNS = $(ROOT)/build/signoff
PART_SIGNOFF = $(SIGNOFF_RUNS)/knn_part
TOP_SIGNOFF = $(SIGNOFF_RUNS)/knn_top

.PHONY: signoff signoff-part signoff-top signoff-scan signoff-bist signoff-read-path signoff-checks signoff-summary

# Run every step even when one fails, then fail on the summary. The views
# are rebuilt first into build/views, which both levels' rebuilt checks
# compare with views/. The
# partition's run must sit at build/signoff/knn_part, where the top's levels
# check looks for it.
signoff:
	@failed=""; for target in views-rebuilt signoff-part signoff-top signoff-scan signoff-bist signoff-read-path reset-check signoff-checks \
	  layout-rules; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  $(MAKE) --no-print-directory signoff-summary; \
	  if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; echo "signoff: PASS"

# Each level's whole run, logged beside its folder because a run empties it
signoff-part: $(PART_VIEWS)/6_final.gds $(PART_ABSTRACT)
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run signoff/knn_part.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_RUNS)/knn_part.log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_RUNS)/knn_part.log; exit $$status

signoff-top: $(TOP_VIEWS)/6_final.gds
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run signoff/knn_top.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_RUNS)/knn_top.log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_RUNS)/knn_top.log; exit $$status

# Shift every chain of the final netlists that sign-off wrote
signoff-scan:
	$(MAKE) --no-print-directory scan-shift-part scan-shift-top \
	  SCAN_PART_NETLIST=$(PART_SIGNOFF)/layout/final.v SCAN_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v

# Memory BIST over AHB-Lite on the final netlists that sign-off wrote,
# clean and with one stuck bit in each macro, and a copy with two fail bits
# swapped that must fail
signoff-bist:
	$(MAKE) --no-print-directory bist-gate-signoff \
	  BIST_PART_NETLIST=$(PART_SIGNOFF)/layout/final.v BIST_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v

# Each SRAM read bit reaches its read register through buffers only, on the
# partition netlist that sign-off wrote, and a copy with a mux fails
signoff-read-path:
	$(MAKE) --no-print-directory read-path-part read-path-fails READ_PATH_NETLIST=$(PART_SIGNOFF)/layout/final.v

# Flat timing, the SLVT share, the level figures and the BIST map
signoff-checks:
	$(MAKE) --no-print-directory checks PART_RUN=$(PART_SIGNOFF) TOP_RUN=$(TOP_SIGNOFF)

signoff-summary:
	python3 $(ROOT)/flow/scripts/signoff_summary.py $(PART_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
	  | tee $(SIGNOFF_RUNS)/summary.txt
