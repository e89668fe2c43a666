# hsscch_detector: the repaired routed database against the limits that its last ECO round
# enforces, on its own extracted wires. It fails on any slew or capacitance violation at SS or FF
# and on any register clock pin over 60 ps of slew at SS (the TT limit; the partition's clock pins
# left out). It judges a database that the eco stage has written; sign-off judges the final one.

source [file dirname [info script]]/setup.tcl
source flow/common/split_loads.tcl
source flow/common/electrical_fix.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
set spef $build/results/5_3_eco.spef
if {![file exists $spef]} {
  error "eco check: no $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set sinks [far_clock_sink_count 60]
report_check_types -max_slew -max_capacitance -violators
puts "eco check: $slew slew and $capacitance capacitance violations, $sinks register clock pins over 60 ps"
if {$slew + $capacitance + $sinks > 0} {
  puts "FAIL  eco check"
  exit 1
}
puts "PASS  eco check"
