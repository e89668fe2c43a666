# hsscch_detector repairs after the clock tree

# The repairs run in a session of their own. In the session that builds the tree, whose script
# destroys and rewires tree cells by database calls, the partition's repair_design stopped on a
# stale pin (ORD-2018).
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_1_cts_tree
set_wire_rc -clock -layer M5
source [file dirname [info script]]/clock_report.tcl
set decoder_pins [lmap inst [instances_of viterbi_decoder] {$inst findITerm core_clk}]
set bank_pins [lmap inst [instances_of fakeram7_64x21] {$inst findITerm clk}]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_placed_timing 4_1_cts
report_hold_timing 4_1_cts
report_pair_timing 4_1_cts
report_clock_tree 4_1_cts
report_whole_clock 4_1_cts
report_design_area

# Tie the tree and repair buffers to the supplies
connect_supplies

# Hold the spare flops, now that the tree has connected them
source flow/common/spare_flops.tcl
mark_spare_flops

save_stage 4_1_cts
