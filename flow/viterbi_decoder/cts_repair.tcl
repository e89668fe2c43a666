# Timing repair after the clock tree

# This runs in a session of its own. In the session that built the tree, whose script destroys
# and rewires tree cells by database calls, repair_design stopped on a stale pin (ORD-2018).
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
source $::env(PROJECT_ROOT)/flow/common/slvt_swap.tcl
set corners {slow fast}
open_corners $corners $::env(RESULTS_DIR)/4_1_tree.odb $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the constraints again with the tree's wires estimated, so that the port budgets follow
# the tree's mean arrival
source $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_corners $::env(REPORTS_DIR)/4_cts_before_repair.txt $corners

# Repair setup with margin for the routes, swap what is still short to SLVT, then repair hold
repair_design -verbose
repair_timing -setup -setup_margin $::env(VITERBI_ROUTE_SETUP_MARGIN) -verbose
swap_to_slvt $::env(VITERBI_ROUTE_SETUP_MARGIN) $::env(VITERBI_SLVT_BUDGET) $::env(REPORTS_DIR)/4_cts_slvt.txt
# Keep hold buffers off paths that would fall below the route margin. Left unguarded, a hold
# buffer at the wake-up register held_bank[0] took the port path from job_valid to +8.7 ps.
repair_timing -hold -hold_margin $::env(VITERBI_HOLD_MARGIN) -setup_margin $::env(VITERBI_ROUTE_SETUP_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing after the tree at both corners
estimate_parasitics -placement
report_corners $::env(REPORTS_DIR)/4_cts_timing.txt $corners
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/4_cts_hold.txt
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_skew.txt
report_design_area

# Tie the tree, repair and hold buffers to the supplies
global_connect

# Hold the spare flops, now that the tree has connected them
source $::env(PROJECT_ROOT)/flow/common/spare_flops.tcl
mark_spare_flops

write_db $::env(RESULTS_DIR)/4_cts.odb
