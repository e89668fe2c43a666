# flow/hsscch_detector rules

FLOW_HOME ?= /opt/orfs/flow
HSSCCH_CORES ?= 4
ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(HSSCCH_CORES)),)
$(error HSSCCH_CORES must be 1 to 8)
endif

HSSCCH_FLOW   := flow/hsscch_detector
HSSCCH_BUILD  := build/hsscch_detector
HSSCCH_STAMPS := $(HSSCCH_BUILD)/stamps
HSSCCH_STAMP  := flow/common/stamp.sh

# The decoder partition by its abstract and timing views
HSSCCH_DECODER ?= build/viterbi_decoder/views
HSSCCH_VIEWS = $(addprefix $(HSSCCH_DECODER)/viterbi_decoder,.lef _slow.lib _fast.lib _typical.lib)
HSSCCH_DECODER_AREA ?= build/viterbi_decoder/reports/2_1_floorplan_cells.txt

# The partition's views that the routed-database repair, the final stages and the hand-off
# read. They are the ones above unless set apart: the top may be placed and routed on views of
# the partition's global routes while the partition routes, and take the final timing views
# from its repair on. The repair then bars what the final abstract obstructs beyond the routing
# one and routes the nets that cross it again, and stops unless both have the same size and pins
# and the repaired top's wires keep out of every obstruction of the final abstract.
HSSCCH_FINAL_DECODER ?= $(HSSCCH_DECODER)
HSSCCH_FINAL_VIEWS = $(addprefix $(HSSCCH_FINAL_DECODER)/viterbi_decoder,.lef _slow.lib _fast.lib _typical.lib)

# Cells kept from the flow: the platform's list, plus DFFHQx4, which has no scan twin
HSSCCH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

HSSCCH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(HSSCCH_FLOW)/config.mk) \
	PROJECT_ROOT=$(CURDIR) \
	DECODER_VIEWS=$(abspath $(HSSCCH_DECODER)) \
	WORK_HOME=$(abspath $(HSSCCH_BUILD)) \
	RESULTS_DIR=$(abspath $(HSSCCH_BUILD)/results) \
	LOG_DIR=$(abspath $(HSSCCH_BUILD)/logs) \
	REPORTS_DIR=$(abspath $(HSSCCH_BUILD)/reports) \
	OBJECTS_DIR=$(abspath $(HSSCCH_BUILD)/objects) \
	NUM_CORES=$(HSSCCH_CORES) \
	"DONT_USE_CELLS=$(HSSCCH_DONT_USE)"

HSSCCH_RTL = $(wildcard rtl/top/*.sv) rtl/common/bank_ram.sv rtl/common/reset_sync.sv rtl/common/sync_cell.sv
HSSCCH_SDC = constraints/hsscch_detector.func.sdc constraints/hsscch_detector.shift.sdc
HSSCCH_COMMON = $(HSSCCH_FLOW)/setup.tcl

# Run one of the project's stages on the database of the one before. It is one shell
# command, so that the stamp skips all of it.
hsscch_run = sh -c 'mkdir -p $(HSSCCH_BUILD)/logs && \
	HSSCCH_BUILD=$(abspath $(HSSCCH_BUILD)) DECODER_VIEWS=$(abspath $(HSSCCH_DECODER)) \
	DECODER_AREA=$(abspath $(HSSCCH_DECODER_AREA)) \
	openroad -no_init -no_splash -exit -threads $(HSSCCH_CORES) \
	-log $(HSSCCH_BUILD)/logs/$(1).log $(HSSCCH_FLOW)/$(1).tcl'
hsscch_run_final = $(subst DECODER_VIEWS=$(abspath $(HSSCCH_DECODER)),DECODER_VIEWS=$(abspath $(HSSCCH_FINAL_DECODER)),$(call hsscch_run,$(1)))

.PHONY: synth-hsscch_detector floorplan-hsscch_detector macros-hsscch_detector pins-hsscch_detector \
	pdn-hsscch_detector scan-hsscch_detector global_place-hsscch_detector spares-hsscch_detector place-hsscch_detector \
	early-hsscch_detector image-hsscch_detector check-hsscch_detector cts_tree-hsscch_detector cts-hsscch_detector \
	global_route-hsscch_detector

# Build the partition and its views first when none exist, as on a clean checkout
ifeq ($(wildcard $(HSSCCH_VIEWS)),)
$(HSSCCH_VIEWS): views-viterbi_decoder ;
endif
ifneq ($(HSSCCH_FINAL_DECODER),$(HSSCCH_DECODER))
ifeq ($(wildcard $(HSSCCH_FINAL_VIEWS)),)
$(HSSCCH_FINAL_VIEWS): views-viterbi_decoder ;
endif
endif

# Synthesis at the slow corner, the decoders as macros by their slow view
synth-hsscch_detector: $(HSSCCH_VIEWS)
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/synth $(HSSCCH_RTL) $(HSSCCH_SDC) $(HSSCCH_VIEWS) $(HSSCCH_FLOW)/config.mk -- \
		sh -c 'rm -f $(HSSCCH_BUILD)/results/1_* && $(HSSCCH_ORFS) $(abspath $(HSSCCH_BUILD))/results/1_2_yosys.v && \
		cp $(HSSCCH_BUILD)/results/1_2_yosys.v $(HSSCCH_BUILD)/1_synth.v'

floorplan-hsscch_detector: synth-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/floorplan $(HSSCCH_STAMPS)/synth $(HSSCCH_DECODER_AREA) $(HSSCCH_COMMON) $(HSSCCH_FLOW)/floorplan.tcl -- \
		$(call hsscch_run,floorplan)

macros-hsscch_detector: floorplan-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/macros $(HSSCCH_STAMPS)/floorplan $(HSSCCH_COMMON) $(HSSCCH_FLOW)/macro_place.tcl -- \
		$(call hsscch_run,macro_place)

pins-hsscch_detector: macros-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/pins $(HSSCCH_STAMPS)/macros $(HSSCCH_COMMON) $(HSSCCH_FLOW)/pin_place.tcl -- \
		$(call hsscch_run,pin_place)

pdn-hsscch_detector: pins-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/pdn $(HSSCCH_STAMPS)/pins $(HSSCCH_COMMON) $(HSSCCH_FLOW)/pdn.tcl -- \
		$(call hsscch_run,pdn)

scan-hsscch_detector: pdn-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/scan $(HSSCCH_STAMPS)/pdn $(HSSCCH_COMMON) flow/common/scan.tcl $(HSSCCH_FLOW)/scan.tcl -- \
		$(call hsscch_run,scan)

global_place-hsscch_detector: scan-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/global_place $(HSSCCH_STAMPS)/scan $(HSSCCH_COMMON) flow/common/scan.tcl $(HSSCCH_FLOW)/global_place.tcl -- \
		$(call hsscch_run,global_place)

# Spare cells at the planned places, after global placement and its repair (doc/floorplan.rst,
# section Spare cells); the whole level is legalized with them, and they are held FIRM from here on
HSSCCH_SPARES = flow/common/spares.py flow/common/spares.json
spares-hsscch_detector: global_place-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/spares $(HSSCCH_STAMPS)/global_place $(HSSCCH_SPARES) -- \
		openroad -python -exit flow/common/spares.py insert hsscch_detector $(HSSCCH_BUILD)/results/3_2_resized.odb \
		$(HSSCCH_BUILD)/results/3_2_spares.odb $(HSSCCH_BUILD)/reports/3_2_spares.txt

place-hsscch_detector: spares-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/detail_place $(HSSCCH_STAMPS)/spares $(HSSCCH_COMMON) $(HSSCCH_FLOW)/detail_place.tcl -- \
		$(call hsscch_run,detail_place)

# Clock tree, with setup and hold repair
cts_tree-hsscch_detector: place-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/cts_tree $(HSSCCH_STAMPS)/detail_place $(HSSCCH_SDC) $(HSSCCH_COMMON) $(HSSCCH_FLOW)/cts.tcl \
		$(HSSCCH_FLOW)/clock_report.tcl -- \
		$(call hsscch_run,cts)

# The repairs in a session of their own (cts_repair.tcl says why)
cts-hsscch_detector: cts_tree-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/cts $(HSSCCH_STAMPS)/cts_tree $(HSSCCH_SDC) $(HSSCCH_COMMON) $(HSSCCH_FLOW)/cts_repair.tcl \
		$(HSSCCH_FLOW)/clock_report.tcl flow/common/spare_flops.tcl flow/common/spares.json -- \
		$(call hsscch_run,cts_repair)

global_route-hsscch_detector: cts-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/global_route $(HSSCCH_STAMPS)/cts $(HSSCCH_COMMON) $(HSSCCH_FLOW)/global_route.tcl -- \
		$(call hsscch_run,global_route)

# Floorplan and scan targets on the placed database
check-hsscch_detector: place-hsscch_detector
	openroad -python -exit scripts/check_floorplan.py hsscch_detector $(HSSCCH_BUILD)/results/3_3_detail_place.odb

# Constraints and taps before routing
early-hsscch_detector: place-hsscch_detector
	signoff run signoff/hsscch_detector.toml --early $(HSSCCH_BUILD)/results/3_3_detail_place.odb \
		-D decoder=$(HSSCCH_DECODER) --out build/signoff/early_hsscch_detector

image-hsscch_detector: place-hsscch_detector
	QT_QPA_PLATFORM=offscreen HSSCCH_BUILD=$(abspath $(HSSCCH_BUILD)) DECODER_VIEWS=$(abspath $(HSSCCH_DECODER)) \
	openroad -gui -no_splash -threads $(HSSCCH_CORES) $(HSSCCH_FLOW)/layout_image.tcl -exit

# Routing, fill and the final database
# The router's passes end at 16, and the nets it leaves in violation are ripped up and routed
# again; any violation left then stops the stage. The top's route of the banks-in-pairs layout
# reached one violation, an M4 spacing to a supply shape at x = 93.3 um, in pass 12 and cleared
# it only in pass 21, after nine passes of up to 6 minutes each.
HSSCCH_ROUTE_ITERATIONS = 16

.PHONY: route-hsscch_detector eco-hsscch_detector fill-hsscch_detector final-hsscch_detector gds-hsscch_detector \
	views-hsscch_detector

route-hsscch_detector: global_route-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/route $(HSSCCH_STAMPS)/global_route $(HSSCCH_COMMON) flow/common/route_check.tcl \
		$(HSSCCH_FLOW)/detail_route.tcl -- \
		env HSSCCH_ROUTE_ITERATIONS=$(HSSCCH_ROUTE_ITERATIONS) $(call hsscch_run,detail_route)

# Timing repair on the routed database, with the wires of the touched nets routed again
# Margins in ps. The repair runs in four rounds. The second works on the extracted wires of the
# first: on the second build a bank RAM input met 10 ps of hold on the repair's estimated wires and
# missed by 14.2 ps once they were routed. A margin of 25 ps in one round instead put 2,808 hold
# buffers on 2,102 endpoints (the last one repaired a scan input) and 6,135 nets to route again.
# The third mends only the slew misses that the second leaves: a tie cell beside each load of a
# constant net, and elsewhere the strongest driver and a repeater half way to far loads. The
# fourth does the same on what the third's reroute leaves, moves register clock pins over 60 ps
# of slew at SS to a nearer leaf buffer, and stops the stage on any violation left.
HSSCCH_ECO_SETUP_MARGIN = 10
HSSCCH_ECO_HOLD_MARGIN = 10
# Slew margin in ps below the 320 ps limit, for the far-load buffers and the repair
HSSCCH_ECO_SLEW_MARGIN = 20

# Run the routed-database repair (1), or pass the routed database on unchanged (0)
HSSCCH_ECO ?= 1
# The routed top against the final abstract: $(1) database, $(2) empty to check, or the Tcl file
# that bars the new obstructions for the repair
hsscch_abstract_check = openroad -no_splash -threads 1 -python -exit $(HSSCCH_FLOW)/abstract_check.py \
	$(HSSCCH_BUILD)/results/$(1).odb $(HSSCCH_DECODER)/viterbi_decoder.lef $(HSSCCH_FINAL_DECODER)/viterbi_decoder.lef $(2)

# Each round is a step of its own, with its database (5_3_eco_N), reports and content stamp, run
# after the previous round's session has exited, so that a stopped run starts again at the round
# that failed. Round 1 first checks the routed top against the final abstract.
HSSCCH_ECO_ROUNDS = 4
HSSCCH_ECO_INPUTS = $(HSSCCH_COMMON) flow/common/eco_nets.tcl flow/common/route_check.tcl \
	flow/common/extract_spef.tcl flow/common/split_loads.tcl flow/common/electrical_fix.tcl \
	$(HSSCCH_FLOW)/eco.tcl $(HSSCCH_FLOW)/abstract_check.py $(HSSCCH_FINAL_VIEWS)
hsscch_eco_env = env HSSCCH_ROUTE_ITERATIONS=$(HSSCCH_ROUTE_ITERATIONS) HSSCCH_ECO=$(HSSCCH_ECO) \
	HSSCCH_ECO_SETUP_MARGIN=$(HSSCCH_ECO_SETUP_MARGIN) HSSCCH_ECO_HOLD_MARGIN=$(HSSCCH_ECO_HOLD_MARGIN) \
	HSSCCH_ECO_SLEW_MARGIN=$(HSSCCH_ECO_SLEW_MARGIN) HSSCCH_ECO_ROUNDS=$(HSSCCH_ECO_ROUNDS) HSSCCH_ECO_ROUND=$(1) $(2)
hsscch_eco_run = $(call hsscch_eco_env,$(1),$(2)) $(subst logs/eco.log,logs/eco_$(1).log,$(call hsscch_run_final,eco))

.PHONY: eco_1-hsscch_detector eco_2-hsscch_detector eco_3-hsscch_detector eco_4-hsscch_detector
eco_1-hsscch_detector: route-hsscch_detector $(HSSCCH_FINAL_VIEWS)
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/eco_1 $(HSSCCH_STAMPS)/route $(HSSCCH_ECO_INPUTS) -- \
		sh -c "$(call hsscch_abstract_check,5_2_detail_route,$(HSSCCH_BUILD)/results/abstract.tcl) && \
		$(call hsscch_eco_run,1,HSSCCH_ABSTRACT_TCL=$(abspath $(HSSCCH_BUILD))/results/abstract.tcl)"

define hsscch_eco_round
eco_$(1)-hsscch_detector: eco_$(2)-hsscch_detector
	$$(HSSCCH_STAMP) $$(HSSCCH_STAMPS)/eco_$(1) $$(HSSCCH_STAMPS)/eco_$(2) $$(HSSCCH_ECO_INPUTS) -- \
		$$(call hsscch_eco_run,$(1))
endef
$(eval $(call hsscch_eco_round,2,1))
$(eval $(call hsscch_eco_round,3,2))
$(eval $(call hsscch_eco_round,4,3))

# The last round's database and parasitics go on, once the repaired top's wires keep out of every
# obstruction of the final abstract
eco-hsscch_detector: eco_$(HSSCCH_ECO_ROUNDS)-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/eco $(HSSCCH_STAMPS)/eco_$(HSSCCH_ECO_ROUNDS) $(HSSCCH_FLOW)/abstract_check.py \
		$(HSSCCH_FINAL_VIEWS) -- \
		sh -c "cp $(HSSCCH_BUILD)/results/5_3_eco_$(HSSCCH_ECO_ROUNDS).odb $(HSSCCH_BUILD)/results/5_3_eco.odb && \
		cp $(HSSCCH_BUILD)/results/5_3_eco_$(HSSCCH_ECO_ROUNDS).spef $(HSSCCH_BUILD)/results/5_3_eco.spef && \
		$(call hsscch_abstract_check,5_3_eco,)"

# The repaired database against the limits that the last round enforces; ECO_CHECK_BUILD names
# another build folder, as for a bad input (the top's third-round database, which has two slew
# misses and one far clock pin)
ECO_CHECK_BUILD ?= $(HSSCCH_BUILD)
.PHONY: eco-check-hsscch_detector
eco-check-hsscch_detector:
	HSSCCH_BUILD=$(abspath $(ECO_CHECK_BUILD)) DECODER_VIEWS=$(abspath $(HSSCCH_FINAL_DECODER)) \
	openroad -no_init -no_splash -exit -threads 2 $(HSSCCH_FLOW)/eco_check.tcl

fill-hsscch_detector: eco-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/fill $(HSSCCH_STAMPS)/eco $(HSSCCH_COMMON) $(HSSCCH_FLOW)/fill.tcl -- \
		$(call hsscch_run_final,fill)

final-hsscch_detector: fill-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/final $(HSSCCH_STAMPS)/fill $(HSSCCH_COMMON) $(HSSCCH_FLOW)/final.tcl -- \
		$(call hsscch_run_final,final)

# Stream with the partition's layout merged in
HSSCCH_DECODER_GDS ?= build/viterbi_decoder/results/6_final.gds
gds-hsscch_detector: final-hsscch_detector gds-viterbi_decoder
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/gds $(HSSCCH_STAMPS)/final $(HSSCCH_DECODER_GDS) $(HSSCCH_FLOW)/config.mk -- \
		$(subst DECODER_VIEWS=$(abspath $(HSSCCH_DECODER)),DECODER_VIEWS=$(abspath $(HSSCCH_FINAL_DECODER)),$(HSSCCH_ORFS)) \
		DECODER_GDS=$(abspath $(HSSCCH_DECODER_GDS)) do-gds

# Hand-off views: abstract, one Liberty view a corner in a session of its own, and the
# netlist, parasitics and constraints of the final database
HSSCCH_HANDOFF = build/handoff/hsscch_detector
views-hsscch_detector: gds-hsscch_detector
	$(HSSCCH_STAMP) $(HSSCCH_STAMPS)/views $(HSSCCH_STAMPS)/gds $(HSSCCH_COMMON) $(HSSCCH_FLOW)/views.tcl -- \
		$(MAKE) --no-print-directory hsscch_detector-views-write

.PHONY: hsscch_detector-views-write
hsscch_detector-views-write:
	mkdir -p $(HSSCCH_HANDOFF) $(HSSCCH_BUILD)/logs
	$(foreach corner,slow fast typical,HSSCCH_VIEW_CORNER=$(corner) HSSCCH_HANDOFF=$(abspath $(HSSCCH_HANDOFF)) \
		HSSCCH_BUILD=$(abspath $(HSSCCH_BUILD)) DECODER_VIEWS=$(abspath $(HSSCCH_FINAL_DECODER)) \
		openroad -no_init -no_splash -exit -threads $(HSSCCH_CORES) \
		-log $(HSSCCH_BUILD)/logs/views_$(corner).log $(HSSCCH_FLOW)/views.tcl &&) true
	cp $(addprefix $(HSSCCH_BUILD)/results/6_final.,gds v spef sdc) $(HSSCCH_HANDOFF)/
	@echo "hand-off views of hsscch_detector in $(HSSCCH_HANDOFF)"
