# HS-SCCH detector build

export TMPDIR ?= /tmp
PYTHON ?= python3

.PHONY: all cases ci ci-function ci-function-viterbi_decoder ci-function-hsscch_detector ci-flow gate-viterbi_decoder clean
all: place-hsscch_detector

include model/rules.mk
include tb/rules.mk
include flow/viterbi_decoder/rules.mk
include flow/hsscch_detector/rules.mk
include scripts/targets.mk
include tb/netlist.mk

# Function checks of each level: lock, design, bench and mutants
CI_CHECKS ?= lock,design,bench,mutants

ci-function-viterbi_decoder:
	signoff run signoff/viterbi_decoder.toml --only $(CI_CHECKS) -j $(BENCH_CORES) --out build/signoff/ci_viterbi_decoder

ci-function-hsscch_detector:
	signoff run signoff/hsscch_detector.toml --only $(CI_CHECKS) -j $(BENCH_CORES) --out build/signoff/ci_hsscch_detector

# The partition through placement, its floorplan check and early sign-off, then the top's
# synthesis on the partition's placed views and its early sign-off on that netlist
ci-flow:
	$(MAKE) gate-viterbi_decoder VITERBI_CORES=$(CI_FLOW_CORES)
	$(MAKE) check-viterbi_decoder VITERBI_CORES=$(CI_FLOW_CORES)
	$(MAKE) early-viterbi_decoder VITERBI_CORES=$(CI_FLOW_CORES)
	$(MAKE) views-viterbi_decoder VITERBI_CORES=$(CI_FLOW_CORES) VITERBI_VIEW_SOURCE=3_place
	$(MAKE) synth-hsscch_detector HSSCCH_CORES=$(CI_FLOW_CORES)
	signoff run signoff/hsscch_detector.toml --early build/hsscch_detector/1_synth.v \
		--out build/signoff/early_synth_hsscch_detector

# The placed partition's constraints, macros and supplies
gate-viterbi_decoder: global_place-viterbi_decoder
	$(call viterbi_run,../common/check_placed.tcl,3_1_check) CHECK_STAGE=3_1_global_place

ci-function:
	$(MAKE) ci-function-viterbi_decoder
	$(MAKE) ci-function-hsscch_detector

# Test command of the README: the flow and the function checks side by side. Make stops at
# the first failing step, so the count is printed only when all eleven have passed.
CI_FLOW_CORES ?= 8
ci:
	$(MAKE) model-check cases-replay crossbar
	$(MAKE) -j2 ci-function ci-flow BENCH_CORES=6
	@echo "ci: 11 passed, 0 failed"

clean:
	rm -rf build/*
