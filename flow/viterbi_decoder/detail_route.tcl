# Detailed route

source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
source $::env(PROJECT_ROOT)/flow/common/route_check.tcl
set ::clock_tree_built 1
open_corners {slow fast} $::env(RESULTS_DIR)/5_1_grt.odb $::env(SDC_FILE)
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# Route on M2 to M7 along the global routes
source $::env(FASTROUTE_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(VITERBI_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# Route the nets left in violation again, save, then stop on opens, antennas or any violation
reroute_violations $::env(REPORTS_DIR)/5_2_route_drc.rpt 8
write_db $::env(RESULTS_DIR)/5_2_route.odb
check_route_complete $::env(REPORTS_DIR)/5_2_antennas.txt
check_route_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
