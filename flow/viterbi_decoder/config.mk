# Viterbi decoder partition, ORFS settings

export DESIGN_NAME     = viterbi_decoder
export DESIGN_NICKNAME = viterbi_decoder
export PLATFORM        = asap7

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/decoder/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/survivor_ram.sv
export SDC_FILE      = $(PROJECT_ROOT)/constraints/viterbi_decoder.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Survivor RAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis at the slow corner
export CORNER            = WC
export ASAP7_USE_VT      = LVT SLVT
export ADDER_MAP_FILE   :=
export SYNTH_ARGS        = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Partition outline, derived in the floorplan document
# The copies stand in a row across the top's core with a channel beside each, and the
# width is a whole number of supply strap pitches.
export VITERBI_ROW_WIDTH    = 264.708
export VITERBI_COPIES       = 3
export VITERBI_CHANNEL      = 1.08
export VITERBI_SUPPLY_PIN_PITCH = 10.8
export VITERBI_CORE_MARGIN  = 1.08
export VITERBI_START_UTILIZATION_MAX ?= 0.64

# Survivor RAM column and its keep-outs in um
export VITERBI_MACRO_HALO      = 2.16
export VITERBI_MACRO_PIN_CHANNEL = 3.24

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export VITERBI_PIN_LAYER     = M5
export VITERBI_SUPPLY_PIN_LAYER = M7

# Placement
export PLACE_DENSITY ?= 0.66
export VITERBI_SETUP_MARGIN = 0

# Setup target of the repairs after the tree, and the share of cells that may be swapped to SLVT
# to reach it (the specification allows 32%)
export VITERBI_ROUTE_SETUP_MARGIN = 40
export VITERBI_SLVT_BUDGET = 12
