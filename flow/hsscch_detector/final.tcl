# hsscch_detector final database, netlist and parasitics

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_4_fill

# Write the database and the DEF before extraction
connect_supplies
save_stage 6_final
write_def $build/results/6_final.def
# Leave taps, fillers and decaps out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/results/6_final.v
file copy -force $func_sdc $build/results/6_final.sdc

# Extract once, then read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/results/6_final.spef
}

# Time on the extracted parasitics
report_placed_timing 6_final
report_hold_timing 6_final
report_pair_timing 6_final
report_clock_tree 6_final
report_design_area
