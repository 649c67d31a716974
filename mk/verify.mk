# Verification and CI targets

SIGNOFF ?= signoff
SIGNOFF_OUT = $(ROOT)/build/signoff
SIGNOFF_CORES ?= 8

.PHONY: test ci lock-check bench-top bench-part mutants-top model-check reset-check early-part early-top

# lock, design description and the bench at both levels
lock-check:
	$(SIGNOFF) lock

bench-top:
	$(SIGNOFF) run signoff/knn_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bench_top

bench-part:
	$(SIGNOFF) run signoff/knn_part.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bench_part

# mutants over the whole RTL, which the top's configuration covers
mutants-top:
	$(SIGNOFF) run signoff/knn_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_mutants_top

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

test: lock-check model-check bench-top bench-part mutants-top reset-check

ci: test ci-flow early-part early-top ci-top-sdc check-floorplan-fails
