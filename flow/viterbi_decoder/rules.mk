# flow/viterbi_decoder rules

VITERBI_CORES ?= 8
ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(VITERBI_CORES)),)
$(error VITERBI_CORES must be 1 to 8)
endif

VITERBI_FLOW   := flow/viterbi_decoder
VITERBI_BUILD  := build/viterbi_decoder
VITERBI_STAMPS := $(VITERBI_BUILD)/stamps
VITERBI_STAMP  := flow/common/stamp.sh

# Cells kept from the flow: the platform's list, plus DFFHQx4, which has no scan twin
VITERBI_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

VITERBI_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(VITERBI_FLOW)/config.mk) \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(abspath $(VITERBI_BUILD)) \
	RESULTS_DIR=$(abspath $(VITERBI_BUILD)/results) \
	LOG_DIR=$(abspath $(VITERBI_BUILD)/logs) \
	REPORTS_DIR=$(abspath $(VITERBI_BUILD)/reports) \
	OBJECTS_DIR=$(abspath $(VITERBI_BUILD)/objects) \
	NUM_CORES=$(VITERBI_CORES)

VITERBI_RTL = $(wildcard rtl/decoder/*.sv) rtl/common/clock_gate.sv rtl/common/survivor_ram.sv
VITERBI_SDC = constraints/viterbi_decoder.func.sdc constraints/viterbi_decoder.shift.sdc
VITERBI_SETTINGS = $(VITERBI_FLOW)/config.mk $(VITERBI_FLOW)/rules.mk
VITERBI_COMMON = $(VITERBI_SETTINGS) flow/common/open_level.tcl

# Run one of the project's stages in the flow's environment
# $(1) stage script, $(2) log name
viterbi_run = $(VITERBI_ORFS) run RUN_SCRIPT=$(abspath $(VITERBI_FLOW)/$(1)) RUN_LOG_NAME_STEM=$(2) \
	'DONT_USE_CELLS=$(VITERBI_DONT_USE)'

.PHONY: synth-viterbi_decoder floorplan-viterbi_decoder macros-viterbi_decoder pins-viterbi_decoder \
	pdn-viterbi_decoder scan-viterbi_decoder global_place-viterbi_decoder spares-viterbi_decoder place-viterbi_decoder \
	check-viterbi_decoder early-viterbi_decoder image-viterbi_decoder

# Synthesis at the slow corner; SLVT is left to timing repair
synth-viterbi_decoder:
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/synth $(VITERBI_RTL) $(VITERBI_SDC) $(VITERBI_SETTINGS) -- \
		$(VITERBI_ORFS) clean_synth synth 'DONT_USE_CELLS=$(VITERBI_DONT_USE) *_ASAP7_75t_SL'

floorplan-viterbi_decoder: synth-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/floorplan $(VITERBI_STAMPS)/synth $(VITERBI_COMMON) $(VITERBI_FLOW)/floorplan.tcl -- \
		$(call viterbi_run,floorplan.tcl,2_1_floorplan)

macros-viterbi_decoder: floorplan-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/macros $(VITERBI_STAMPS)/floorplan $(VITERBI_COMMON) $(VITERBI_FLOW)/macro_place.tcl -- \
		$(call viterbi_run,macro_place.tcl,2_2_macros)

pins-viterbi_decoder: macros-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/pins $(VITERBI_STAMPS)/macros $(VITERBI_COMMON) $(VITERBI_FLOW)/pin_place.tcl -- \
		$(call viterbi_run,pin_place.tcl,2_3_pins)

pdn-viterbi_decoder: pins-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/pdn $(VITERBI_STAMPS)/pins $(VITERBI_COMMON) $(VITERBI_FLOW)/pdn.tcl -- \
		$(call viterbi_run,pdn.tcl,2_4_pdn)

scan-viterbi_decoder: pdn-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/scan $(VITERBI_STAMPS)/pdn $(VITERBI_COMMON) flow/common/scan.tcl $(VITERBI_FLOW)/scan_replace.tcl -- \
		$(call viterbi_run,scan_replace.tcl,2_5_scan)

global_place-viterbi_decoder: scan-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/global_place $(VITERBI_STAMPS)/scan $(VITERBI_COMMON) flow/common/scan.tcl $(VITERBI_FLOW)/global_place.tcl -- \
		$(call viterbi_run,global_place.tcl,3_1_global_place)

# Spare cells at the planned places, after global placement (doc/floorplan.rst, section Spare
# cells); the whole level is legalized with them, and they are held FIRM from here on
VITERBI_SPARES = flow/common/spares.py flow/common/spares.json
spares-viterbi_decoder: global_place-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/spares $(VITERBI_STAMPS)/global_place $(VITERBI_SPARES) -- \
		openroad -python -exit flow/common/spares.py insert viterbi_decoder $(VITERBI_BUILD)/results/3_1_global_place.odb \
		$(VITERBI_BUILD)/results/3_1_spares.odb $(VITERBI_BUILD)/reports/3_1_spares.txt

place-viterbi_decoder: spares-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/detail_place $(VITERBI_STAMPS)/spares $(VITERBI_COMMON) $(VITERBI_FLOW)/detail_place.tcl -- \
		$(call viterbi_run,detail_place.tcl,3_2_detail_place)

# Floorplan and scan targets on the placed database
check-viterbi_decoder: place-viterbi_decoder
	openroad -python -exit scripts/check_floorplan.py viterbi_decoder $(VITERBI_BUILD)/results/3_place.odb

# Constraints and taps before routing
early-viterbi_decoder: place-viterbi_decoder
	signoff run signoff/viterbi_decoder.toml --early $(VITERBI_BUILD)/results/3_place.odb \
		--out build/signoff/early_viterbi_decoder

image-viterbi_decoder: place-viterbi_decoder
	$(call viterbi_run,layout_image.tcl,3_image)
	klayout -zz -rd def_file=$(VITERBI_BUILD)/reports/3_place.def \
		-rd lef_files="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(VITERBI_PICTURE_LEFS))" \
		-rd png_file=$(VITERBI_BUILD)/reports/3_place.png -r scripts/layout_image.py

VITERBI_PICTURE_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef

# Clock tree, routing, finishing and views
include $(VITERBI_FLOW)/route.mk
