# Clock tree and timing repair

source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
source $::env(PROJECT_ROOT)/flow/common/slvt_swap.tcl
set corners {slow fast}
open_corners $corners $::env(RESULTS_DIR)/3_place.odb $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed, not at the platform's average layer
set_wire_rc -clock -layer M5

# Take the RAM clock pins off the tree builder's macro tree
set ram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ram_pins $pin
        $pin disconnect
    }
}

# Build the tree behind the clock gate from the clock port
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(VITERBI_CLOCK_BUFFERS) -root_buf [lindex $::env(VITERBI_CLOCK_BUFFERS) end]

# Hang each RAM clock pin on the leaf net of the flop nearest to it
foreach pin $ram_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance Inf
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set box [$clock getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $clock
        }
    }
    $pin connect [$nearest getNet]
    puts [format "%s clock on %s, %.1f um from %s" [[$pin getInst] getName] [[$nearest getNet] getName] \
        [expr {$distance / [$block getDbUnitsPerMicron]}] [[$nearest getInst] getName]]
}

# Legalize the tree buffers
detailed_placement

# Read the constraints again with the tree built, so that the port budgets follow its latency
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_corners $::env(REPORTS_DIR)/4_cts_before_repair.txt $corners

# Repair setup with margin for the routes, swap what is still short to SLVT, then repair hold
repair_design -verbose
repair_timing -setup -setup_margin $::env(VITERBI_ROUTE_SETUP_MARGIN) -verbose
swap_to_slvt $::env(VITERBI_ROUTE_SETUP_MARGIN) $::env(VITERBI_SLVT_BUDGET) $::env(REPORTS_DIR)/4_cts_slvt.txt
repair_timing -hold -hold_margin $::env(VITERBI_HOLD_MARGIN) -verbose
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

write_db $::env(RESULTS_DIR)/4_cts.odb
