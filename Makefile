# HS-SCCH detector build

export TMPDIR ?= /tmp
PYTHON ?= python3

.PHONY: signoff all cases ci ci-function ci-function-viterbi_decoder ci-function-hsscch_detector ci-flow gate-viterbi_decoder clean
all: place-hsscch_detector

include model/rules.mk
include tb/rules.mk
include flow/viterbi_decoder/rules.mk
include flow/hsscch_detector/rules.mk
include scripts/targets.mk
include tb/netlist.mk
include scripts/timing.mk
include scripts/handoff.mk
include scripts/pictures.mk

# Function checks of each level: lock, design, bench, coverage and mutants
CI_CHECKS ?= lock,design,bench,coverage,mutants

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

# The placed partition's constraints, macros and supplies, with its spare cells
gate-viterbi_decoder: spares-viterbi_decoder
	$(call viterbi_run,../common/check_placed.tcl,3_1_check) CHECK_STAGE=3_1_spares

ci-function:
	$(MAKE) ci-function-viterbi_decoder
	$(MAKE) ci-function-hsscch_detector

# Test command of the README: the quick checks, then the function checks beside the flow. Every
# step runs and leaves its result in CI_STATUS, and the count line is made from those results.
# CI_FAIL=STEP fails that step after it has run, to show that a failure is counted.
CI_FLOW_CORES ?= 8
CI_FIRST ?= model-check cases-replay crossbar crossing-delays
CI_FUNCTION ?= ci-function-viterbi_decoder ci-function-hsscch_detector
CI_FLOW ?= ci-flow
CI_FAIL ?=
CI_STATUS = build/ci/steps.txt
ci_steps = for step in $(1); do \
	if $(MAKE) --no-print-directory $$step && [ "$$step" != "$(CI_FAIL)" ]; then \
		echo "pass  $$step" >> $(CI_STATUS); else echo "FAIL  $$step" >> $(CI_STATUS); fi; done

.PHONY: ci-function-lane ci-flow-lane
ci:
	@mkdir -p build/ci && rm -f $(CI_STATUS) && touch $(CI_STATUS)
	@$(call ci_steps,$(CI_FIRST))
	@$(MAKE) --no-print-directory -j2 ci-function-lane ci-flow-lane BENCH_CORES=6
	@cat $(CI_STATUS)
	@passed=$$(grep -c '^pass' $(CI_STATUS)); failed=$$(grep -c '^FAIL' $(CI_STATUS)); \
	missing=$$(( $(words $(CI_FIRST) $(CI_FUNCTION) $(CI_FLOW)) - passed - failed )); \
	[ $$missing -eq 0 ] || { echo "ci: $$missing steps left no result"; failed=$$((failed + missing)); }; \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-function-lane:
	@$(call ci_steps,$(CI_FUNCTION))

ci-flow-lane:
	@$(call ci_steps,$(CI_FLOW))

clean:
	rm -rf build/*

# Every level from its RTL to GDS, sign-off at each level, then the project's own checks.
# Each step runs even when one before it failed, unless a step that it needs failed: it then
# fails at once, so that no step builds again what a failed one left. The list of failures ends
# the run. Steps that share no input run side by side: the partition's sign-off and netlist
# checks beside the top's layout (8 + 8 threads), then the top's sign-off beside the top's
# netlist checks, the spare check and the static timing sessions, four at a time. The status
# lines may come in any order. Each layout stage's wall time and peak memory go to build/signoff/stage_usage.txt.
SIGNOFF_CORES ?= 8
SIGNOFF_TIMING_JOBS ?= 4
# --record renews runs/signoff.csv from both levels' whole runs
SIGNOFF_RECORD ?=
SIGNOFF_STATUS = build/signoff/make_signoff.txt
SIGNOFF_PARTITION = viterbi_decoder layout and views
SIGNOFF_TOP = hsscch_detector layout and views
signoff_step = ($(1)) && echo "pass  $(2)" >> $(SIGNOFF_STATUS) || echo "FAIL  $(2)" >> $(SIGNOFF_STATUS)
# $(1) command, $(2) step name, $(3) pattern of the failed steps that stop it
signoff_after = if grep -q -E '$(3)' $(SIGNOFF_STATUS); then \
	echo "FAIL  $(2) (not run: a step that it needs failed)" >> $(SIGNOFF_STATUS); else $(call signoff_step,$(1),$(2)); fi
signoff_needs_partition = ^FAIL  viterbi_decoder layout and views$$
signoff_needs_both = ^FAIL  (viterbi_decoder|hsscch_detector) layout and views$$

signoff:
	mkdir -p build/signoff && rm -f $(SIGNOFF_STATUS)
	@$(call signoff_step,$(MAKE) gds-viterbi_decoder views-viterbi_decoder VITERBI_CORES=$(SIGNOFF_CORES),$(SIGNOFF_PARTITION))
	@{ $(call signoff_after,signoff run signoff/viterbi_decoder.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD),signoff viterbi_decoder,$(signoff_needs_partition)); \
	  $(call signoff_after,openroad -threads 1 -python -exit scripts/check_floorplan.py viterbi_decoder $(VITERBI_BUILD)/results/3_place.odb,floorplan viterbi_decoder,$(signoff_needs_partition)); \
	  $(call signoff_after,$(MAKE) scan-flush-viterbi_decoder,scan flush viterbi_decoder,$(signoff_needs_partition)); \
	  $(call signoff_after,$(MAKE) four-state-viterbi_decoder,four-state simulation viterbi_decoder,$(signoff_needs_partition)); } & \
	$(call signoff_after,$(MAKE) gds-hsscch_detector views-hsscch_detector HSSCCH_CORES=$(SIGNOFF_CORES),$(SIGNOFF_TOP),$(signoff_needs_partition)); \
	wait
	@$(call signoff_after,signoff run signoff/hsscch_detector.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD),signoff hsscch_detector,$(signoff_needs_both)) & \
	{ $(call signoff_after,openroad -threads 1 -python -exit scripts/check_floorplan.py hsscch_detector $(HSSCCH_BUILD)/results/3_3_detail_place.odb $(HSSCCH_BUILD)/reports/2_1_floorplan_area.txt,floorplan hsscch_detector,$(signoff_needs_both)); \
	  $(call signoff_after,$(MAKE) scan-flush-hsscch_detector,scan flush hsscch_detector,$(signoff_needs_both)); \
	  $(call signoff_after,$(MAKE) four-state-hsscch_detector,four-state simulation hsscch_detector,$(signoff_needs_both)); \
	  $(call signoff_after,$(MAKE) spares spares-fault,spare cells,$(signoff_needs_both)); } & \
	{ $(call signoff_after,$(MAKE) -j $(SIGNOFF_TIMING_JOBS) clock-tree,clock trees,$(signoff_needs_both)); \
	  $(call signoff_after,$(MAKE) -j $(SIGNOFF_TIMING_JOBS) flat-timing,flat timing,$(signoff_needs_both)); } & \
	wait
	@$(call signoff_after,$(MAKE) targets,targets,$(signoff_needs_both))
	@$(PYTHON) scripts/stage_usage.py $(VITERBI_BUILD)/stamps $(HSSCCH_BUILD)/stamps | tee build/signoff/stage_usage.txt
	@cat $(SIGNOFF_STATUS)
	@! grep -q '^FAIL' $(SIGNOFF_STATUS)

# Spare cells of both final databases against the plan (doc/floorplan.rst, section Spare cells)
SPARES_OUT = build/signoff/spares
.PHONY: spares spares-fault
# SPARES_USED names a file of the spares that a later change uses, a name a line
SPARES_USED ?=
spares:
	mkdir -p $(SPARES_OUT)
	openroad -python -exit scripts/check_spares.py $(if $(SPARES_USED),--used $(SPARES_USED)) viterbi_decoder \
		$(VITERBI_BUILD)/results/6_final.odb $(SPARES_OUT)/viterbi_decoder.txt
	openroad -python -exit scripts/check_spares.py $(if $(SPARES_USED),--used $(SPARES_USED)) hsscch_detector \
		$(HSSCCH_BUILD)/results/6_final.odb $(SPARES_OUT)/hsscch_detector.txt

# The same check on a copy of the partition's final database with one cluster removed, the four
# in the north-west corner removed, and dont_touch lifted from one spare: it must fail on the
# counts, the distances and the cells
SPARES_FAULT = spare_traceback_1 spare_fetch_unit_0 spare_fetch_unit_1 spare_job_intake_0 spare_decoder_control_1 \
	--untouch spare_traceback_0_nand2_0
spares-fault:
	mkdir -p $(SPARES_OUT)
	openroad -python -exit scripts/spare_fault.py $(VITERBI_BUILD)/results/6_final.odb $(SPARES_OUT)/fault.odb \
		$(SPARES_FAULT)
	! openroad -python -exit scripts/check_spares.py viterbi_decoder $(SPARES_OUT)/fault.odb $(SPARES_OUT)/fault.txt
	grep -q '^FAIL  count/traceback/' $(SPARES_OUT)/fault.txt
	grep -q '^FAIL  distance/fetch_unit' $(SPARES_OUT)/fault.txt
	grep -q '^FAIL  cells: .*spare_traceback_0_nand2_0' $(SPARES_OUT)/fault.txt
	@echo "spares-fault: the check failed on the counts, distances and cells of the copy, as it must"

# The spare plan's change set mapped onto the top's final database, spare by spare
.PHONY: change-set
change-set:
	openroad -python -exit scripts/change_set.py $(HSSCCH_BUILD)/results/6_final.odb doc/generated/change_set_$(RELEASE).rst

# Pictures of the routed levels
routed_image = QT_QPA_PLATFORM=offscreen IMAGE_DB=$(1) IMAGE_PNG=$(2) IMAGE_WIDTH=$(3) \
	openroad -gui -no_splash -threads 2 flow/common/routed_image.tcl -exit

# Release tables from the last make signoff in build/ (RELEASE_RUN names that run)
RELEASE_RUN ?= make signoff in build/
# make clock-tree's reports, if another run than make signoff's wrote them
RELEASE_TIMING ?= build/timing
# The release that the tables describe
RELEASE ?= next
# read: the tables give make release-bars' verdicts too; none: they say that it was not run
RELEASE_BARS ?= read
.PHONY: release-notes release-bars
release-notes:
	python3 scripts/release_notes.py --run "$(RELEASE_RUN)" --timing $(RELEASE_TIMING) --release-bars $(RELEASE_BARS) \
		--out doc/generated/release_$(RELEASE)_status.rst

# The release bars on the layouts that make signoff built: nothing may be open. One level at a
# time, since the top's proofs alone take about 40 GB.
release-bars:
	signoff run signoff/viterbi_decoder.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release_viterbi_decoder
	signoff run signoff/hsscch_detector.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release_hsscch_detector

.PHONY: images
images:
	$(call routed_image,$(VITERBI_BUILD)/results/6_final.odb,$(VITERBI_BUILD)/reports/6_final.png,400)
	$(call routed_image,$(HSSCCH_BUILD)/results/6_final.odb,$(HSSCCH_BUILD)/reports/6_final.png,1000)
