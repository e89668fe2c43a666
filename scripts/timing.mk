# Clock trees and flat timing across the levels

FLOW_HOME ?= /opt/orfs/flow
TIMING_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_CONSTRAINTS ?= constraints

# Final netlists and parasitics of both levels
DECODER_NETLIST ?= build/viterbi_decoder/results/6_final.v
DECODER_SPEF ?= build/viterbi_decoder/results/6_final.spef
TOP_NETLIST ?= build/hsscch_detector/results/6_final.v
TOP_SPEF ?= build/hsscch_detector/results/6_final.spef

TIMING_OUT ?= build/timing
TIMING_LEVELS ?= viterbi_decoder hsscch_detector
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast
# The clock trees are reported at the typical corner too, where sign-off holds clock slew
CLOCK_TREE_CORNERS ?= slow typical fast
TIMING_THREADS ?= 1

TIMING_SESSIONS := $(foreach level,$(TIMING_LEVELS),\
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(level).$(mode).$(corner))))
CLOCK_TREE_SESSIONS := $(foreach level,$(TIMING_LEVELS),\
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),$(level).$(mode).$(corner))))

# One sta session a level, mode and corner; NAME.LEVEL.MODE.CORNER runs scripts/NAME.tcl
timing_env = TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(TIMING_OUT) \
	TIMING_LIBRARY=$(TIMING_LIBRARY) TIMING_CONSTRAINTS=$(TIMING_CONSTRAINTS) \
	DECODER_NETLIST=$(DECODER_NETLIST) DECODER_SPEF=$(DECODER_SPEF) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF)
timing_words = $(subst ., ,$(1))
timing_run = mkdir -p $(TIMING_OUT) && \
	$(call timing_env,$(word 2,$(2)),$(word 3,$(2)),$(word 4,$(2))) \
	sta -no_splash -threads $(TIMING_THREADS) -exit scripts/$(word 1,$(2)).tcl

.PHONY: clock-tree flat-timing timing-bad-input

# A failing session leaves a .failed mark, so that every session runs before the verdict
timing-session-%:
	@rm -f $(TIMING_OUT)/$*.failed
	@echo "timing: starting $*, log in $(TIMING_OUT)/$*.log"
	@$(call timing_run,,$(call timing_words,$*)) > $(TIMING_OUT)/$*.log 2>&1 || touch $(TIMING_OUT)/$*.failed; \
		echo "timing: finished $*"; \
		grep -h '^FAIL\|^PASS\|^clock tree: [a-z_]* \|^setup \|^hold ' $(TIMING_OUT)/$*.log | sed 's/^/  /'

clock-tree: $(addprefix timing-session-clock_tree.,$(CLOCK_TREE_SESSIONS))
	@failed=$$(for session in $(CLOCK_TREE_SESSIONS); do ls $(TIMING_OUT)/clock_tree.$$session.failed 2>/dev/null; done | wc -l); \
		echo "clock-tree: $$failed of $(words $(CLOCK_TREE_SESSIONS)) sessions failed"; test $$failed -eq 0

flat-timing: $(addprefix timing-session-flat_timing.,$(TIMING_SESSIONS))
	@failed=$$(for session in $(TIMING_SESSIONS); do ls $(TIMING_OUT)/flat_timing.$$session.failed 2>/dev/null; done | wc -l); \
		echo "flat-timing: $$failed of $(words $(TIMING_SESSIONS)) sessions failed"; test $$failed -eq 0

# Both scripts must stop on the top's parasitics read into the decoder, whose nets they miss
timing-bad-input:
	@mkdir -p $(TIMING_OUT)/bad_input
	@for script in clock_tree flat_timing; do \
		if $(call timing_env,viterbi_decoder,func,slow) TIMING_OUT=$(TIMING_OUT)/bad_input DECODER_SPEF=$(TOP_SPEF) \
			sta -no_splash -threads $(TIMING_THREADS) -exit scripts/$$script.tcl > $(TIMING_OUT)/bad_input/$$script.log 2>&1; then \
			echo "timing-bad-input: $$script passed on the top's parasitics"; exit 1; \
		fi; \
		echo "timing-bad-input: $$script stopped as it must:"; grep '^FAIL' $(TIMING_OUT)/bad_input/$$script.log | sed 's/^/  /'; \
	done
