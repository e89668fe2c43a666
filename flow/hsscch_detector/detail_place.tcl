# hsscch_detector detailed placement

source [file dirname [info script]]/setup.tcl
load_stage 3_2_spares

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed_timing 3_3_detail_place
report_pair_timing 3_3_detail_place
report_design_area

connect_supplies

save_stage 3_3_detail_place
