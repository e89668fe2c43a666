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
# Rounds 3 and 4 put repeaters on the long nets that the rounds before leave (repeaters.tcl). Each
# round is a session of its own, started by make once the round before has saved its database.
source $::env(PROJECT_ROOT)/flow/common/split_loads.tcl
source $::env(PROJECT_ROOT)/flow/common/repeaters.tcl
set round $::env(VITERBI_ECO_ROUND)
set last [expr {$round == $::env(VITERBI_ECO_ROUNDS)}]
set input [expr {$round == 1 ? "5_2_route" : "5_3_eco_[expr {$round - 1}]"}]
set tag 5_3_eco_$round
puts "eco: round $round of $::env(VITERBI_ECO_ROUNDS) on $input"

# The session that make starts runs the round's sessions (eco_round_sessions)
set access_file $::env(RESULTS_DIR)/${tag}_access.txt
if {![info exists ::env(ECO_ROUND_SESSION)]} {
    eco_round_sessions [info script] $access_file 4 {}
    exit
}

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

# The last round swaps the drivers of nets within a margin of the slew limit to SLVT, and no route
# follows a swap, so the margin holds whatever the rounds before routed. Round 3's reroute left no
# slew miss in one build and four in another (runs/make_signoff.rst).
set slew_limit 320
if {$last} {
    set_max_transition [expr {$slew_limit - $::env(VITERBI_ECO_SLEW_MARGIN)}] [current_design]
}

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
    file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$tag.odb
    file copy -force $::env(RESULTS_DIR)/$input.spef $::env(RESULTS_DIR)/$tag.spef
} else {
    # Repair on the extracted parasitics, then route what moved
    set before [net_signatures $block]
    # Swap short paths to SLVT first: the twins keep every pin in place, so their wires stay
    swap_to_slvt $::env(VITERBI_ECO_SETUP_MARGIN) $::env(VITERBI_SLVT_BUDGET) $::env(REPORTS_DIR)/${tag}_slvt.txt
    if {$last} {
        # Swap ahead of the incremental global route, which would otherwise take the swapped
        # cell's nets as changed and drop their wires. Round 4 of the first 64% build left one pin
        # at 320.4 ps on a NOR2x1 net, and a repeater round with a 20 ps margin on 29 nets made
        # setup -28.9 ps (runs/viterbi_decoder_final.rst).
        set nets [slew_nets]
        set_max_transition $slew_limit [current_design]
        set report [open $::env(REPORTS_DIR)/${tag}_slvt_drivers.txt w]
        set count [slvt_drivers $nets $report]
        puts $report "$count drivers swapped on [llength $nets] nets"
        close $report
        puts "eco: $count drivers swapped to SLVT on [llength $nets] nets within\
            $::env(VITERBI_ECO_SLEW_MARGIN) ps of the slew limit"
    }
    global_route -start_incremental
    set masters [placed_masters $block]
    if {$round >= 3 && !$last} {
        # Long nets on the worst setup paths and nets over the slew limit get a repeater half way
        # to their far loads
        set dbu [$block getDbUnitsPerMicron]
        set nets [lsort -unique [concat [slew_nets] \
            [long_path_nets $::env(VITERBI_ECO_SETUP_MARGIN) [expr {35 * $dbu}] 200]]]
        set report [open $::env(REPORTS_DIR)/${tag}_repeaters.txt w]
        set count [repeat_far_loads $nets [expr {20 * $dbu}] 0.5 50 BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L $report]
        puts $report "$count repeaters on [llength $nets] nets"
        close $report
        puts "eco: $count repeaters on [llength $nets] nets"
        # Time the changed nets on estimated wires and every other net on its extracted wires:
        # the placement estimate covers every net, and the extracted wires are read again over
        # it. Without an estimate the changed nets have no wire at all. The estimate comes after
        # the repeaters: with it in place first, insert_buffer stopped on a floating-point
        # exception in the detailed placer. The global-route estimate needs a finished global
        # route (EST-0005); on round 2's result it read +35.9 ps at SS against -12.7 ps extracted.
        estimate_parasitics -placement
        foreach corner $corners {
            read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
        }
        puts "eco: with the changed nets estimated, slow setup WNS [format %.1f [worst_slack -max -corner slow]] ps"
    } else {
        repair_design -verbose
        repair_timing -setup -setup_margin $::env(VITERBI_ECO_SETUP_MARGIN) -verbose
    }
    repair_timing -hold -hold_margin $::env(VITERBI_ECO_HOLD_MARGIN) -verbose
    if {$round >= 3} {
        # Legalize only the new cells. With every cell free, the placer moved neighbours of the
        # repeaters, their nets were routed again, and two of them came back with twice their
        # capacitance: setup at SS went from -12.7 to -27.8 ps (TNS -1.52 ns).
        set locked [lock_unchanged_cells $block $masters]
        puts "eco: [llength $locked] unchanged cells locked for legalization"
        detailed_placement
        unlock_cells $locked
    } else {
        detailed_placement
    }
    check_placement -verbose
    set changed [destroy_changed_wires $block $before]
    puts "eco: $changed nets to route again"
    global_route -end_incremental
    global_connect
    if {$changed > 0} {
        eco_detailed_route $block $access_file -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt \
            -droute_end_iter $::env(VITERBI_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
        reroute_violations $::env(REPORTS_DIR)/${tag}_drc.rpt 8
        check_route_report $::env(REPORTS_DIR)/${tag}_drc.rpt
    } else {
        # Threshold-voltage twins keep every pin in place: nothing to route, and the detailed
        # router would spend its whole first pass over the block on it
        puts "eco: no net to route again, detailed route not run"
    }
    check_route_complete $::env(REPORTS_DIR)/${tag}_antennas.txt

    # Save before extraction, which drops the router's patches, then time the patched database
    write_db $::env(RESULTS_DIR)/$tag.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$tag.spef
    foreach corner $corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$tag.spef
    }
    report_corners $::env(REPORTS_DIR)/${tag}_after.txt $corners
}

# Pass nothing on from the last round that its own timer finds over a limit
if {$last} {
    set_max_transition $slew_limit [current_design]
    set slew_left [sta::max_slew_violation_count]
    set capacitance_left [sta::max_capacitance_violation_count]
    set setup_left [worst_slack -max]
    set hold_left [worst_slack -min]
    puts [format "eco: after the last round, %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps" \
        $slew_left $capacitance_left $setup_left $hold_left]
    if {$slew_left + $capacitance_left > 0 || $setup_left < 0 || $hold_left < 0} {
        error "eco: violations remain after the last round"
    }
}
