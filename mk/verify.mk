# Verification and CI targets

SIGNOFF ?= signoff
SIGNOFF_OUT = $(ROOT)/build/signoff
SIGNOFF_CORES ?= 8

.PHONY: test ci ci-steps ci-scan lock-check bench-top bench-top-engines2 bench-part mutants-top coverage-top \
  model-check reset-check early-part early-top

# lock, design description and the bench at both levels
lock-check:
	$(SIGNOFF) lock

bench-top:
	$(SIGNOFF) run signoff/knn_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bench_top

# the two-engine build keeps its self-checks, apart from the goals
bench-top-engines2:
	$(SIGNOFF) run signoff/knn_top.toml -D design=designs/knn_top_engines2.json --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bench_top_engines2

bench-part:
	$(SIGNOFF) run signoff/knn_part.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bench_part

# mutants over the whole RTL, which the top's configuration covers
mutants-top:
	$(SIGNOFF) run signoff/knn_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_mutants_top

coverage-top:
	$(SIGNOFF) run signoff/knn_top.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_coverage_top

# the reference model's own checks and the re-check of every case file
model-check:
	python3 model/test_model.py
	python3 model/knn_model.py tests/cases/*.hex

# four-state reset simulation, and its failure on a broken reset
reset-check:
	bash tests/reset_x/run.sh
	bash tests/reset_x/run.sh --expect-fail tests/reset_x/broken_reset.patch

# constraints and taps before routing, on the placed partition and the synthesized top
early-part: $(PART_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/knn_part.toml --early $< -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_early_part

early-top: $(TOP_RESULTS)/1_synth.odb
	$(SIGNOFF) run signoff/knn_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_early_top

test: lock-check model-check bench-top bench-top-engines2 bench-part mutants-top coverage-top reset-check

# CI synthesizes the top against the placed partition's views, so that it
# never waits for the partition to be routed
ci:
	$(MAKE) --no-print-directory ci-steps TOP_PART_VIEWS=$(PART_PLACED_VIEWS) TOP_PART_DEPS='$(PART_PLACED_ABSTRACT)'

ci-steps: test ci-flow ci-scan ci-bist-gate ci-read-path early-part early-top ci-top-sdc check-floorplan-fails \
  layout-rules-fails

# the chains stitched at global placement, and the check's failure on a bad copy
ci-scan: $(PART_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory scan-check-part scan-check-fails SCAN_PART_DB=$(PART_RESULTS)/3_3_place_gp.odb
