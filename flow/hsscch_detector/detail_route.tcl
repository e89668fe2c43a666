# hsscch_detector detailed routing

source [file dirname [info script]]/setup.tcl
source flow/common/route_check.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Route along the global routes
detailed_route -output_drc $build/reports/5_2_detail_route_drc.rpt \
  -droute_end_iter $::env(HSSCCH_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# Route the nets left in violation again, save, then stop on opens, antennas or any violation
reroute_violations $build/reports/5_2_detail_route_drc.rpt 8
save_stage 5_2_detail_route
check_route_complete $build/reports/5_2_detail_route_antennas.txt
check_route_report $build/reports/5_2_detail_route_drc.rpt
