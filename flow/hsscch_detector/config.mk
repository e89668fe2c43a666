# hsscch_detector synthesis settings

export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = hsscch_detector
export DESIGN_NICKNAME = hsscch_detector
export PLATFORM = asap7

# Top RTL and its wrappers; the decoder comes in as a macro by its Liberty view
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                        $(addprefix $(PROJECT_ROOT)/rtl/common/,bank_ram.sv reset_sync.sv sync_cell.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/hsscch_detector.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Slow corner, LVT cells only
export CORNER = WC
export ASAP7_USE_VT = LVT

# Decoder partition as a hardened macro, by its slow view, and the bank RAMs
export DECODER_VIEWS ?= $(PROJECT_ROOT)/build/viterbi_decoder/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef \
                         $(DECODER_VIEWS)/viterbi_decoder.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib \
                         $(DECODER_VIEWS)/viterbi_decoder_slow.lib

# Signals on M2 to M7; M8 and M9 carry the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Mapping for speed: no adder cells, ABC maps the arithmetic
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0

# Stream with the partition's layout; the RAMs have no layout in the kit
export DECODER_GDS ?= $(PROJECT_ROOT)/build/viterbi_decoder/results/6_final.gds
export ADDITIONAL_GDS = $(DECODER_GDS)
