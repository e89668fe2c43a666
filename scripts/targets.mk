# Project targets that sign-off does not judge

TARGETS_BUILD ?= build/targets
TARGETS_OPENROAD = openroad -threads 1 -python -exit

# Final databases of both levels and their sign-off reports
TARGETS_DECODER_DB ?= build/viterbi_decoder/results/6_final.odb
TARGETS_TOP_DB ?= build/hsscch_detector/results/6_final.odb
TARGETS_DECODER_REPORT ?= build/signoff/viterbi_decoder/report.json
TARGETS_TOP_REPORT ?= build/signoff/hsscch_detector/report.json

# Placed databases from which the bad inputs are made
TARGETS_BAD_DECODER_DB ?= build/viterbi_decoder/results/3_place.odb
TARGETS_BAD_TOP_DB ?= build/hsscch_detector/results/3_3_detail_place.odb
TARGETS_TOP_AREA ?= build/hsscch_detector/reports/2_1_floorplan_area.txt

.PHONY: targets targets-bad-inputs

# Utilization, SLVT share and pin sides, then the IR drop of both levels added per rail.
# Both run, and either failing fails the target.
targets:
	@status=0; \
	$(TARGETS_OPENROAD) scripts/check_targets.py $(TARGETS_DECODER_DB) $(TARGETS_TOP_DB) || status=1; \
	$(PYTHON) scripts/check_ir_sum.py $(TARGETS_TOP_REPORT) $(TARGETS_DECODER_REPORT) || status=1; \
	exit $$status

# Run a check on a bad input: it must fail, and on the named item
# $(call targets_expect_fail,NAME,ITEM,COMMAND)
define targets_expect_fail
	@echo "bad input $(1): expecting FAIL $(2)"
	@! $(3) > $(TARGETS_BUILD)/bad/$(1).log 2>&1
	@grep "^FAIL  $(2)" $(TARGETS_BUILD)/bad/$(1).log || \
		{ echo "$(1): no failure of $(2), see $(TARGETS_BUILD)/bad/$(1).log"; exit 1; }
endef

targets_plant = $(TARGETS_OPENROAD) scripts/check_targets.py --plant $(1) $(2) $(TARGETS_BUILD)/bad/$(1).odb \
	> $(TARGETS_BUILD)/bad/plant_$(1).log 2>&1

# Each check once on an input that misses its target
targets-bad-inputs:
	@mkdir -p $(TARGETS_BUILD)/bad
	@$(call targets_plant,slvt,$(TARGETS_BAD_DECODER_DB))
	$(call targets_expect_fail,slvt,slvt/all_levels,$(TARGETS_OPENROAD) scripts/check_targets.py \
		$(TARGETS_BUILD)/bad/slvt.odb $(TARGETS_BAD_TOP_DB))
	@$(call targets_plant,crowded,$(TARGETS_BAD_DECODER_DB))
	$(call targets_expect_fail,crowded,utilization/viterbi_decoder,$(TARGETS_OPENROAD) scripts/check_targets.py \
		$(TARGETS_BUILD)/bad/crowded.odb $(TARGETS_BAD_TOP_DB))
	@$(call targets_plant,pin_side,$(TARGETS_BAD_TOP_DB))
	$(call targets_expect_fail,pin_side,pins/hsscch_detector,$(TARGETS_OPENROAD) scripts/check_targets.py \
		$(TARGETS_BAD_DECODER_DB) $(TARGETS_BUILD)/bad/pin_side.odb)
	$(call targets_expect_fail,pin_side_floorplan,pins/sides_and_layers,$(TARGETS_OPENROAD) scripts/check_floorplan.py \
		hsscch_detector $(TARGETS_BUILD)/bad/pin_side.odb $(TARGETS_TOP_AREA))
	@$(call targets_plant,wire_m8,$(TARGETS_BAD_DECODER_DB))
	$(call targets_expect_fail,wire_m8,layers/signal_wires,$(TARGETS_OPENROAD) scripts/check_floorplan.py \
		viterbi_decoder $(TARGETS_BUILD)/bad/wire_m8.odb)
	@$(call targets_plant,bank_turned,$(TARGETS_BAD_TOP_DB))
	$(call targets_expect_fail,bank_turned,banks/pair_facing/0,$(TARGETS_OPENROAD) scripts/check_floorplan.py \
		hsscch_detector $(TARGETS_BUILD)/bad/bank_turned.odb $(TARGETS_TOP_AREA))
	@$(call targets_plant,chain_cut,$(TARGETS_BAD_TOP_DB))
	$(call targets_expect_fail,chain_cut,scan/chains,$(TARGETS_OPENROAD) scripts/check_floorplan.py \
		hsscch_detector $(TARGETS_BUILD)/bad/chain_cut.odb $(TARGETS_TOP_AREA))
	@$(PYTHON) scripts/check_ir_sum.py --plant high $(TARGETS_BUILD)/bad/ir_high > /dev/null
	$(call targets_expect_fail,ir_high,ir/VDD,$(PYTHON) scripts/check_ir_sum.py \
		$(TARGETS_BUILD)/bad/ir_high/hsscch_detector/report.json $(TARGETS_BUILD)/bad/ir_high/viterbi_decoder/report.json)
	@$(PYTHON) scripts/check_ir_sum.py --plant missing $(TARGETS_BUILD)/bad/ir_missing > /dev/null
	$(call targets_expect_fail,ir_missing,ir/viterbi_decoder,$(PYTHON) scripts/check_ir_sum.py \
		$(TARGETS_BUILD)/bad/ir_missing/hsscch_detector/report.json $(TARGETS_BUILD)/bad/ir_missing/viterbi_decoder/report.json)
	@echo "targets-bad-inputs: every check failed on its bad input"
