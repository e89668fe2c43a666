# Final database, netlist and parasitics

source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_corners $corners $::env(RESULTS_DIR)/5_4_fill.odb $::env(SDC_FILE)

# Write the database and the DEF before extraction, which drops the router's patches
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/6_final.sdc

# Extract once and read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Routed timing at both corners
report_corners $::env(REPORTS_DIR)/6_final_timing.txt $corners
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/6_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/6_final_hold.txt
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.txt
report_design_area
