# flow/viterbi_decoder rules after placement

# Clock tree: SLVT buffers up to x12, the largest at the root
VITERBI_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# Scan flops may be resized from the tree on; synthesis and the scan swap keep them out
VITERBI_ROUTE_DONT_USE = $(filter-out SDF*,$(VITERBI_DONT_USE))

# Hold margin in ps at both corners; flat timing reads hold inside a block a few ps worse than alone
VITERBI_HOLD_MARGIN = 15

# Detailed route to the router's own limit; the stage fails on any violation left
VITERBI_ROUTE_ITERATIONS = 64

# Routed-database repair margins in ps; sign-off's extraction and flat timing read a few ps worse.
# The slew margin is kept below the 320 ps limit by the last round, which routes nothing: the
# partition of release 1.0 signed off with its worst pin at 319.7 ps.
VITERBI_ECO_SETUP_MARGIN = 10
VITERBI_ECO_HOLD_MARGIN = 10
VITERBI_ECO_SLEW_MARGIN = 20

# Run the routed-database repair (1), or pass the routed database on unchanged (0)
VITERBI_ECO ?= 1

# Repair rounds, each on the extracted wires of the one before: repair_timing in rounds 1 and 2,
# repeaters on the long nets and slew misses left in rounds 3 and 4, SLVT drivers on the nets
# within the slew margin in round 5 (flow/viterbi_decoder/eco.tcl). On the 64% partition round 3
# left 13 slew misses on the net of one of its own repeaters, and round 4 one pin at 320.4 ps.
VITERBI_ECO_ROUNDS = 5
VITERBI_ECO_ROUND_LIST = $(shell seq 1 $(VITERBI_ECO_ROUNDS))

# Views for the top level, from the placed (3_place) or the final (6_final) database
VITERBI_VIEWS = $(VITERBI_BUILD)/views
VITERBI_VIEW_SOURCE ?= 6_final
VITERBI_VIEW_CORNERS = slow fast typical

VITERBI_ROUTE_COMMON = $(VITERBI_COMMON) $(VITERBI_FLOW)/route.mk $(VITERBI_FLOW)/corners.tcl \
	flow/common/slvt_swap.tcl flow/common/route_check.tcl

# Run one of the stages after placement with its settings
# $(1) stage script, $(2) log name
viterbi_route_run = $(call viterbi_run,$(1),$(2)) \
	'VITERBI_CLOCK_BUFFERS=$(VITERBI_CLOCK_BUFFERS)' \
	VITERBI_HOLD_MARGIN=$(VITERBI_HOLD_MARGIN) \
	VITERBI_ROUTE_ITERATIONS=$(VITERBI_ROUTE_ITERATIONS) \
	VITERBI_ECO=$(VITERBI_ECO) VITERBI_ECO_ROUNDS=$(VITERBI_ECO_ROUNDS) VITERBI_ECO_SETUP_MARGIN=$(VITERBI_ECO_SETUP_MARGIN) \
	VITERBI_ECO_HOLD_MARGIN=$(VITERBI_ECO_HOLD_MARGIN) VITERBI_ECO_SLEW_MARGIN=$(VITERBI_ECO_SLEW_MARGIN) \
	'DONT_USE_CELLS=$(VITERBI_ROUTE_DONT_USE)'

.PHONY: cts_tree-viterbi_decoder cts-viterbi_decoder global_route-viterbi_decoder route-viterbi_decoder eco-viterbi_decoder fill-viterbi_decoder \
	final-viterbi_decoder gds-viterbi_decoder views-viterbi_decoder

# The tree, then the repairs in a session of their own (cts_repair.tcl says why)
cts_tree-viterbi_decoder: place-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/cts_tree $(VITERBI_STAMPS)/detail_place $(VITERBI_ROUTE_COMMON) $(VITERBI_FLOW)/cts.tcl -- \
		$(call viterbi_route_run,cts.tcl,4_1_cts_tree)

cts-viterbi_decoder: cts_tree-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/cts $(VITERBI_STAMPS)/cts_tree $(VITERBI_ROUTE_COMMON) $(VITERBI_FLOW)/cts_repair.tcl \
		flow/common/spare_flops.tcl flow/common/spares.json -- \
		$(call viterbi_route_run,cts_repair.tcl,4_cts)

global_route-viterbi_decoder: cts-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/global_route $(VITERBI_STAMPS)/cts $(VITERBI_ROUTE_COMMON) \
		$(VITERBI_FLOW)/global_route.tcl -- \
		$(call viterbi_route_run,global_route.tcl,5_1_global_route)

route-viterbi_decoder: global_route-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/route $(VITERBI_STAMPS)/global_route $(VITERBI_ROUTE_COMMON) \
		$(VITERBI_FLOW)/detail_route.tcl -- \
		$(call viterbi_route_run,detail_route.tcl,5_2_detail_route)

# Timing repair on the routed database, with the wires of the touched nets routed again. Each
# round is a step of its own with its own database, so that one session holds memory at a time
# (up to 16 GB in the detailed router) and a stopped run starts again at the round that failed.
VITERBI_ECO_INPUTS = $(VITERBI_ROUTE_COMMON) flow/common/eco_nets.tcl flow/common/extract_spef.tcl \
	flow/common/split_loads.tcl flow/common/repeaters.tcl $(VITERBI_FLOW)/eco.tcl
viterbi_eco_before = $(if $(filter 1,$(1)),route,eco_$(shell expr $(1) - 1))

# $(1) round
define viterbi_eco_round
.PHONY: eco_$(1)-viterbi_decoder
eco_$(1)-viterbi_decoder: $(call viterbi_eco_before,$(1))-viterbi_decoder
	$$(VITERBI_STAMP) $$(VITERBI_STAMPS)/eco_$(1) $$(VITERBI_STAMPS)/$(call viterbi_eco_before,$(1)) $$(VITERBI_ECO_INPUTS) -- \
		$$(call viterbi_route_run,eco.tcl,5_3_eco_$(1)) VITERBI_ECO_ROUND=$(1)
endef
$(foreach round,$(VITERBI_ECO_ROUND_LIST),$(eval $(call viterbi_eco_round,$(round))))

eco-viterbi_decoder: eco_$(VITERBI_ECO_ROUNDS)-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/eco $(VITERBI_STAMPS)/eco_$(VITERBI_ECO_ROUNDS) -- \
		cp $(VITERBI_BUILD)/results/5_3_eco_$(VITERBI_ECO_ROUNDS).odb $(VITERBI_BUILD)/results/5_3_eco.odb

fill-viterbi_decoder: eco-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/fill $(VITERBI_STAMPS)/eco $(VITERBI_ROUTE_COMMON) $(VITERBI_FLOW)/fill.tcl -- \
		$(call viterbi_route_run,fill.tcl,5_3_fill)

final-viterbi_decoder: fill-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/final $(VITERBI_STAMPS)/fill $(VITERBI_ROUTE_COMMON) $(VITERBI_FLOW)/final.tcl -- \
		$(call viterbi_route_run,final.tcl,6_final)

# Stream from the flow's results folder, where the layout's LEF paths resolve, so that vias are kept
gds-viterbi_decoder: final-viterbi_decoder
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/gds $(VITERBI_STAMPS)/final $(VITERBI_SETTINGS) -- \
		$(VITERBI_ORFS) do-gds

# One openroad session a corner, from the constraints without the port driver, which the
# timing model would otherwise count into every arc
VITERBI_VIEWS_WRITE = $(MAKE) --no-print-directory viterbi_decoder-views-write VITERBI_VIEW_SOURCE=$(VITERBI_VIEW_SOURCE)
VITERBI_VIEW_STAGE = $(if $(filter 3_place,$(VITERBI_VIEW_SOURCE)),detail_place,final)
views-viterbi_decoder: $(if $(filter 3_place,$(VITERBI_VIEW_SOURCE)),place-viterbi_decoder,final-viterbi_decoder)
	$(VITERBI_STAMP) $(VITERBI_STAMPS)/views_$(VITERBI_VIEW_SOURCE) $(VITERBI_STAMPS)/$(VITERBI_VIEW_STAGE) \
		$(VITERBI_ROUTE_COMMON) $(VITERBI_FLOW)/views.tcl -- \
		$(VITERBI_VIEWS_WRITE)

.PHONY: viterbi_decoder-views-write
viterbi_decoder-views-write:
	mkdir -p $(VITERBI_VIEWS)
	grep -q '^set_driving_cell' constraints/viterbi_decoder.func.sdc
	grep -v '^set_driving_cell' constraints/viterbi_decoder.func.sdc >$(VITERBI_VIEWS)/viterbi_decoder.views.sdc
	$(foreach corner,$(VITERBI_VIEW_CORNERS),$(call viterbi_run,views.tcl,7_views_$(corner)) \
		VITERBI_VIEW_CORNER=$(corner) VITERBI_VIEW_SOURCE=$(VITERBI_VIEW_SOURCE) \
		VITERBI_VIEWS=$(abspath $(VITERBI_VIEWS)) &&) true
	@echo "views of $(VITERBI_VIEW_SOURCE) in $(VITERBI_VIEWS)"
