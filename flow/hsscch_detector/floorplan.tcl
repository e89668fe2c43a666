# hsscch_detector floorplan

source [file dirname [info script]]/setup.tcl

read_libraries
read_physical
read_verilog $build/1_synth.v
link_design hsscch_detector
read_sdc $func_sdc

# Outline, 1.6:1, at 56% of all levels' synthesized cells and RAMs
set die_width 266.868
set die_height 166.860

# Core inset by two rows north and south and twenty sites east and west
set core_x 1.080
set core_y 0.540
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform/openRoad/make_tracks.tcl

# Report the areas behind the outline, each flop at its scan twin's area
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_.*)$} [$master getName] -> drive]} {
    set master [[ord::get_db] findMaster SDFH$drive]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match BUF* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Read the partition's cells and RAMs from its own floorplan report
set decoder_report $::env(DECODER_AREA)
set file [open $decoder_report]
set text [read $file]
close $file
if {![regexp {cell area with scan flops: ([0-9.]+) um2} $text -> decoder_cells]
    || ![regexp {macro area: ([0-9.]+) um2} $text -> decoder_rams]} {
  error "$decoder_report gives no cell or RAM area"
}
set decoder_count [llength [instances_of viterbi_decoder]]
set bank_area 0.0
foreach bank [instances_of fakeram7_64x21] {
  set master [$bank getMaster]
  set bank_area [expr {$bank_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set all_levels [expr {$decoder_count * ($decoder_cells + $decoder_rams) + $cell_area + $bank_area}]

# Derive the outline at 56%, then hold the fixed one to it
set derived_width [expr {sqrt($all_levels / 0.56 * 1.6)}]
set derived_height [expr {$derived_width / 1.6}]
set start [expr {$all_levels / ($die_width * $die_height)}]
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization $start

file mkdir $build/reports
set report [open $build/reports/2_1_floorplan_area.txt w]
puts $report [format "decoder cells with scan flops: %d x %.1f um2" $decoder_count $decoder_cells]
puts $report [format "survivor RAMs: %d x %.1f um2" $decoder_count $decoder_rams]
puts $report [format "bank RAMs: %.1f um2" $bank_area]
puts $report [format "top cell area with scan flops, without synthesis buffers: %.1f um2" $cell_area]
puts $report [format "synthesis buffers: %.1f um2" $buffer_area]
puts $report [format "macro area, banks and partitions: %.1f um2" $macro_area]
puts $report [format "all levels: %.1f um2" $all_levels]
puts $report [format "die at 56%%, 1.6:1: %.3f x %.3f um, %.1f um2" $derived_width $derived_height [expr {$all_levels / 0.56}]]
puts $report [format "die: %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "starting utilization of all levels: %.2f%%" [expr {100.0 * $start}]]
close $report
puts [format "hsscch_detector: top cells %.1f um2 with scan flops, all levels %.1f um2, %.2f%% of the die" \
  $cell_area $all_levels [expr {100.0 * $start}]]
# The outline is frozen, so cells added after the freeze raise the starting utilization. The
# layout goes on and the floorplan check (scripts/check_floorplan.py) fails on it.
if {$start > 0.56} {
  puts [format "Warning: all levels fill %.2f%% of the frozen outline, more than 56%%" [expr {100.0 * $start}]]
}

# Check that the partitions and a bank fit one above the other
set block [ord::get_db_block]
set core [$block getCoreArea]
set decoder_master [[lindex [instances_of viterbi_decoder] 0] getMaster]
set bank_master [[lindex [instances_of fakeram7_64x21] 0] getMaster]
set band [expr {[microns [$core dy]] - [microns [$decoder_master getHeight]]}]
if {$band < [microns [$bank_master getHeight]] + 0.5} {
  error "north band of $band um can't hold the banks"
}
puts "hsscch_detector: core [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um, north band [format %.2f $band] um"

save_stage 2_1_floorplan
