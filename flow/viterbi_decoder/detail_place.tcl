# Repair and detailed placement

source $::env(PROJECT_ROOT)/flow/common/open_level.tcl
open_level $::env(RESULTS_DIR)/3_1_spares.odb $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup
repair_design -verbose
repair_timing -setup -setup_margin $::env(VITERBI_SETUP_MARGIN) -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_2_detail_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $report
report_worst_slack -max
report_tns
report_design_area

# Cell counts and threshold voltage share
set cells 0
set buffers 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr cells
    if {[string match BUF* $master]} {
        incr buffers
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "placed cells %d, without buffers %d, SLVT %.1f%%" $cells [expr {$cells - $buffers}] \
    [expr {100.0 * $slvt / $cells}]]

# Tie the repair buffers to the supplies
global_connect

write_db $::env(RESULTS_DIR)/3_2_detail_place.odb
write_db $::env(RESULTS_DIR)/3_place.odb
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/3_place.sdc
