# hsscch_detector timing repair on the routed database

source [file dirname [info script]]/setup.tcl
source flow/common/eco_nets.tcl
source flow/common/eco_route.tcl
source flow/common/route_check.tcl
source flow/common/split_loads.tcl
source flow/common/electrical_fix.tcl
set ::clock_tree_built 1

# Round 1 repairs the routed database, round 2 the result of round 1 on its own extracted wires,
# since the wires of the nets that round 1 routed again were only estimated when it repaired them.
# Rounds 3 and 4 mend the slew misses left net by net; round 4 also moves far clock sinks and
# stops the stage on any violation left.
# Each round runs in a session of its own, reads the previous round's database and writes its
# own (5_3_eco_N), with its parasitics and reports under the same name.
set round $::env(HSSCCH_ECO_ROUND)
set last_round $::env(HSSCCH_ECO_ROUNDS)
set input [expr {$round == 1 ? "5_2_detail_route" : "5_3_eco_[expr {$round - 1}]"}]
set tag 5_3_eco_$round
puts "eco: round $round of $last_round on $input"

# The session that make starts runs the round's sessions (eco_round_sessions), each with its log
set access_file $build/results/${tag}_access.txt
if {![info exists ::env(ECO_ROUND_SESSION)]} {
  eco_round_sessions [info script] $access_file 4 [list -log $build/logs/eco_${round}_session_SESSION.log]
  exit
}
load_stage $input
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.20
set setup_margin $::env(HSSCCH_ECO_SETUP_MARGIN)
set hold_margin $::env(HSSCCH_ECO_HOLD_MARGIN)

# Extract the routed wires in a session of its own, then time both corners on them. Extraction
# drops the router's patches from the database it works on, and the repair's router then found
# 1,258 nets broken and crashed.
exec env EXTRACT_DB=$build/results/$input.odb EXTRACT_RULES=$platform/rcx_patterns.rules \
  EXTRACT_SPEF=$build/results/$input.spef \
  openroad -no_init -no_splash -exit -threads 1 flow/common/extract_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/results/$input.spef
}
report_placed_timing ${tag}_before
report_hold_timing ${tag}_before

# Where the partition's final abstract obstructs more than the one the top was routed on, bar
# those regions and route the nets that cross them again (file made by abstract_check.py)
set abstract_nets {}
if {$round == 1 && [info exists ::env(HSSCCH_ABSTRACT_TCL)] && [file exists $::env(HSSCCH_ABSTRACT_TCL)]} {
  source $::env(HSSCCH_ABSTRACT_TCL)
  puts "eco: [llength $abstract_nets] nets cross obstructions new in the partition's final abstract"
}

# Repair only when a corner misses its margin
set repair [expr {[llength $abstract_nets] > 0}]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  set repair 1
}
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  if {[sta::time_sta_ui [[lindex $ends 0] slack]] < $hold_margin} {
    set repair 1
  }
}
# Count slew and capacitance misses; the fanout count crashes where no limit is set
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
if {$electrical > 0} {
  set repair 1
}
# Round 4, the last, also moves register clock pins over 60 ps of slew at SS off far leaf
# buffers: the TT limit is 60 ps, and a pin's slew at SS is the larger (73.4 against 63.2 ps at
# the one pin that missed)
set clock_slew_limit 60
set far_sinks 0
if {$round >= 4} {
  set far_sinks [far_clock_sink_count $clock_slew_limit]
  puts "eco: $far_sinks register clock pins over $clock_slew_limit ps of slew"
  if {$far_sinks > 0} {
    set repair 1
  }
}
if {!$::env(HSSCCH_ECO) || !$repair} {
  # Copy the routed database, since extraction has dropped the router's patches from this one
  puts "eco: no change (repair [expr {$::env(HSSCCH_ECO) ? {not needed} : {turned off}}])"
  file copy -force $build/results/$input.odb $build/results/$tag.odb
  file copy -force $build/results/$input.spef $build/results/$tag.spef
} else {
  # Repair on the extracted parasitics, then route what moved
  set before [net_signatures $block]
  # Start the incremental global route ahead of every change, so that it routes the new nets too:
  # on the partition, far-load buffers put in before it were left without guides
  global_route -start_incremental
  if {$round >= 4} {
    set report [open $build/reports/${tag}_clock_sinks.txt w]
    set moved [reassign_far_clock_sinks $clock_slew_limit [expr {20 * [$block getDbUnitsPerMicron]}] 10 $report]
    puts $report "$moved of $far_sinks pins moved"
    close $report
    puts "eco: $moved of $far_sinks register clock pins moved to a nearer leaf buffer"
  }
  if {$round >= 3} {
    # Round 3 mends the slew misses that rounds 1 and 2 leave, net by net: on the final top of the
    # rebuild, 11 of the 13 were inputs of far-load buffers still far from their driver (a tie
    # cell 85 um away on a constant net, an input port's BUFx2 135 um away). Repeaters go on nets
    # whose farthest load lies beyond 40 um: with 60 um, the one miss left after round 3 (an
    # OR4x2, already the strongest of its family, 58.7 um from its one load) got no change.
    set slew [slew_nets]
    set report [open $build/reports/${tag}_electrical.txt w]
    puts $report "[llength $slew] nets over the slew limit"
    set changes [fix_electrical $slew [expr {40 * [$block getDbUnitsPerMicron]}] $report]
    puts $report "$changes changes"
    close $report
    puts "eco: $changes changes on [llength $slew] nets over the slew limit"
    repair_timing -hold -hold_margin $hold_margin
  } else {
  # Repair slew to the limit less a margin. repair_design found 7 of the partition's 72 pins over
  # the limit on its routed database, all far loads of long nets, so those loads get buffers of
  # their own first.
  set_max_transition [expr {320 - $::env(HSSCCH_ECO_SLEW_MARGIN)}] [current_design]
  set slew [slew_nets]
  set report [open $build/reports/${tag}_split.txt w]
  puts $report "[llength $slew] nets over [expr {320 - $::env(HSSCCH_ECO_SLEW_MARGIN)}] ps of slew"
  set buffers [split_far_loads $slew BUFx4f_ASAP7_75t_L [expr {10 * [$block getDbUnitsPerMicron]}] \
    [expr {24 * [$block getDbUnitsPerMicron]}] 16 $report]
  puts $report "$buffers buffers inserted"
  close $report
  puts "eco: $buffers buffers on the far loads of [llength $slew] nets"
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement -verbose
  set changed [destroy_changed_wires $block $before]
  foreach name $abstract_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the abstract check is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental -allow_congestion
  connect_supplies
  eco_detailed_route $block $access_file -output_drc $build/reports/${tag}_drc.rpt \
    -droute_end_iter $::env(HSSCCH_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
  reroute_violations $build/reports/${tag}_drc.rpt 8
  check_route_complete $build/reports/${tag}_antennas.txt
  check_route_report $build/reports/${tag}_drc.rpt

  # Save before extraction, which drops the router's patches, then time the patched database
  save_stage $tag
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/results/$tag.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/results/$tag.spef
  }
  report_placed_timing $tag
  report_hold_timing $tag
  report_pair_timing $tag

  # The last round passes nothing on that its own timer finds over a limit: on the top built
  # from the partition's final views, round 3's reroute left two input-port nets of 178 um at
  # 329.8 and 328.6 ps, and that database went on to sign-off
  if {$round >= 4} {
    set slew_left [sta::max_slew_violation_count]
    set capacitance_left [sta::max_capacitance_violation_count]
    set sinks_left [far_clock_sink_count $clock_slew_limit]
    puts "eco: after round $round, $slew_left slew and $capacitance_left capacitance violations,\
      $sinks_left register clock pins over $clock_slew_limit ps"
    if {$slew_left + $capacitance_left + $sinks_left > 0} {
      error "eco: violations remain after the last round"
    }
  }
}
