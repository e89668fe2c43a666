# hsscch_detector hand-off views of one corner

source [file dirname [info script]]/setup.tcl
set corner $::env(HSSCCH_VIEW_CORNER)
set handoff $::env(HSSCCH_HANDOFF)

# Read one corner only, so that each view carries its own corner's delays
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
read_liberty $views/viterbi_decoder_$corner.lib
read_db $build/results/6_final.odb
set ::clock_tree_built 1
# The functional constraints without their input driving cells: write_timing_model counts a
# clock port's driving cell into every arc, which makes hold at the chip read better than it is
set text [read [set file [open $func_sdc]]]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "no set_driving_cell in $func_sdc to leave out of the views"
}
set views_sdc $build/results/hsscch_detector.views.sdc
set file [open $views_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $views_sdc
read_spef $build/results/6_final.spef

# Count the tree into the arcs, and nothing ahead of the clock ports
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hsscch_detector_$corner -cell_name hsscch_detector \
  $handoff/hsscch_detector_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/hsscch_detector.lef
}
