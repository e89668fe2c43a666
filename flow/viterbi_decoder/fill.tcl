# Filler cells

source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
set ::clock_tree_built 1
open_corners {slow} $::env(RESULTS_DIR)/5_3_eco.odb $::env(SDC_FILE)

# Fill every gap in the rows and tie the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_fill.odb
