# Hand-off views and pin order

HANDOFF_ROOT ?= build/handoff
HANDOFF_LEVELS = viterbi_decoder hsscch_detector
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Files of one level's folder
handoff_files = 6_final.gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib 6_final.v 6_final.spef \
	6_final.sdc $(1).func.sdc $(1).shift.sdc

.PHONY: handoff handoff-gather handoff-corners handoff-gather-viterbi_decoder handoff-gather-hsscch_detector pin-order

# Both levels to GDS with their views, then the files that the flows leave in their own folders.
# The levels are built in order, so that the top is synthesized on the partition's final views
# even where older views are left from placement.
.NOTPARALLEL: handoff
handoff: gds-viterbi_decoder views-viterbi_decoder gds-hsscch_detector views-hsscch_detector
	$(MAKE) --no-print-directory handoff-gather

handoff-gather: handoff-gather-viterbi_decoder handoff-gather-hsscch_detector
	@echo "hand-off views in $(addprefix $(HANDOFF_ROOT)/,$(HANDOFF_LEVELS))"

# The flow extracts with model 0 of the kit's rules, so it writes one SPEF a level. A rules file
# with more models needs one SPEF for each, and stops the hand-off until the final stages write them.
handoff-corners:
	@test -s $(HANDOFF_RCX_RULES) || { echo "FAIL  extraction rules $(HANDOFF_RCX_RULES) can't be read"; exit 1; }
	@models=$$(grep -c '^DensityModel [0-9]' $(HANDOFF_RCX_RULES)); \
	echo "handoff: $$models extraction corner(s) in $(HANDOFF_RCX_RULES)"; \
	test "$$models" = 1 || { echo "FAIL  the hand-off writes one SPEF a level, the rules give $$models corners"; exit 1; }

# Check that every file of a level is there and holds that level
# $(1) level
define handoff_check
	@echo "handoff: checking $(HANDOFF_ROOT)/$(1)"
	@cd $(HANDOFF_ROOT)/$(1) || exit 1; status=0; \
	for file in $(call handoff_files,$(1)); do \
		if [ -s $$file ]; then echo "  $$file"; else echo "FAIL  $(1)/$$file is missing or empty"; status=1; fi; \
	done; \
	grep -qx 'MACRO $(1)' $(1).lef && grep -q '^ *PIN ' $(1).lef && grep -q '^ *OBS' $(1).lef || \
		{ echo "FAIL  $(1)/$(1).lef has no macro with pins and obstructions"; status=1; }; \
	for corner in slow typical fast; do \
		grep -q 'cell *( *"*$(1)"* *)' $(1)_$$corner.lib || { echo "FAIL  $(1)/$(1)_$$corner.lib has no cell $(1)"; status=1; }; \
	done; \
	grep -q '^module $(1) ' 6_final.v || { echo "FAIL  $(1)/6_final.v has no module $(1)"; status=1; }; \
	grep -qx '\*DESIGN "$(1)"' 6_final.spef || { echo "FAIL  $(1)/6_final.spef is not of $(1)"; status=1; }; \
	for sdc in 6_final.sdc $(1).func.sdc $(1).shift.sdc; do \
		grep -q '^create_clock' $$sdc || { echo "FAIL  $(1)/$$sdc defines no clock"; status=1; }; \
	done; \
	exit $$status
endef

# Partition: layout, netlist and parasitics from its results, abstract and Liberty from its views
handoff-gather-viterbi_decoder: handoff-corners
	mkdir -p $(HANDOFF_ROOT)/viterbi_decoder
	cp $(addprefix $(VITERBI_BUILD)/results/6_final.,gds v spef sdc) $(HANDOFF_ROOT)/viterbi_decoder/
	cp $(addprefix $(VITERBI_VIEWS)/viterbi_decoder,.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF_ROOT)/viterbi_decoder/
	cp $(VITERBI_SDC) $(HANDOFF_ROOT)/viterbi_decoder/
	$(call handoff_check,viterbi_decoder)

# Top: views-hsscch_detector writes its files to HSSCCH_HANDOFF, so only the mode constraints
# are added, unless the hand-off goes to another folder
HANDOFF_TOP = $(HANDOFF_ROOT)/hsscch_detector
handoff-gather-hsscch_detector: handoff-corners
	mkdir -p $(HANDOFF_TOP)
	$(if $(filter $(abspath $(HSSCCH_HANDOFF)),$(abspath $(HANDOFF_TOP))),, \
		cp $(addprefix $(HSSCCH_HANDOFF)/,$(filter-out %.func.sdc %.shift.sdc,$(call handoff_files,hsscch_detector))) \
		$(HANDOFF_TOP)/)
	cp $(HSSCCH_SDC) $(HANDOFF_TOP)/
	$(call handoff_check,hsscch_detector)

# Pin order of the top from its final layout
pin-order: final-hsscch_detector
	openroad -threads 1 -python -exit scripts/pin_order.py $(HSSCCH_BUILD)/results/6_final.odb doc/pin_order.rst
