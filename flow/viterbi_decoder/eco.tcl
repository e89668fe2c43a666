# Timing repair on the routed database

source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_nets.tcl
source $::env(PROJECT_ROOT)/flow/common/route_check.tcl
source $::env(PROJECT_ROOT)/flow/common/slvt_swap.tcl
set corners {slow fast}
set ::clock_tree_built 1

# Round 1 repairs the routed database, round 2 the result of round 1 on its own extracted wires,
# since the wires of the nets that round 1 routed again were only estimated when it repaired them.
# In the 64% partition round 1 reached +10.1 ps on its estimates and -42.6 ps once extracted.
set round [expr {[info exists ::env(VITERBI_ECO_ROUND)] ? $::env(VITERBI_ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "5_2_route" : "5_3_eco"}]
set tag [expr {$round == 1 ? "5_3_eco" : "5_3_eco_2"}]
puts "eco: round $round on $input"
open_corners $corners $::env(RESULTS_DIR)/$input.odb $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Extract the routed wires in a session of its own, then time both corners on them. Extraction
# drops the router's patches from the database it works on, and the repair's router then finds
# those nets broken.
exec env EXTRACT_DB=$::env(RESULTS_DIR)/$input.odb EXTRACT_RULES=$::env(RCX_RULES) \
    EXTRACT_SPEF=$::env(RESULTS_DIR)/$input.spef \
    openroad -no_init -no_splash -exit -threads 1 $::env(PROJECT_ROOT)/flow/common/extract_spef.tcl \
    >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
report_corners $::env(REPORTS_DIR)/${tag}_before.txt $corners

# Repair only when a corner misses its margin
set setup_ok [expr {[worst_slack -max] >= $::env(VITERBI_ECO_SETUP_MARGIN)}]
set hold_ok 1
foreach corner $corners {
    if {[worst_slack -min -corner $corner] < $::env(VITERBI_ECO_HOLD_MARGIN)} {
        set hold_ok 0
    }
}
# Count slew and capacitance misses; the fanout count crashes where no limit is set
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
if {!$::env(VITERBI_ECO) || ($setup_ok && $hold_ok && $electrical == 0)} {
    puts "eco: no change (repair [expr {$::env(VITERBI_ECO) ? {not needed} : {turned off}}])"
    if {$input ne "5_3_eco"} {
        file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/5_3_eco.odb
    }
} else {
    # Repair on the extracted parasitics, then route what moved
    set before [net_signatures $block]
    # Swap short paths to SLVT first: the twins keep every pin in place, so their wires stay
    swap_to_slvt $::env(VITERBI_ECO_SETUP_MARGIN) $::env(VITERBI_SLVT_BUDGET) $::env(REPORTS_DIR)/${tag}_slvt.txt
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -setup_margin $::env(VITERBI_ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(VITERBI_ECO_HOLD_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    set changed [destroy_changed_wires $block $before]
    puts "eco: $changed nets to route again"
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt \
        -droute_end_iter $::env(VITERBI_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
    reroute_violations $::env(REPORTS_DIR)/${tag}_drc.rpt 8
    check_route_complete $::env(REPORTS_DIR)/${tag}_antennas.txt
    check_route_report $::env(REPORTS_DIR)/${tag}_drc.rpt

    # Save before extraction, which drops the router's patches, then time the patched database
    write_db $::env(RESULTS_DIR)/5_3_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_3_eco.spef
    foreach corner $corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
    }
    report_corners $::env(REPORTS_DIR)/${tag}_after.txt $corners
}

# Round 2 in a session of its own, on the saved database of round 1
if {$round == 1} {
    exec env VITERBI_ECO_ROUND=2 openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        [info script] >@ stdout 2>@ stderr
}
