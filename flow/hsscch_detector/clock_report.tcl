# hsscch_detector clock figures

# Read the partitions' insertion from their views
# The late-derated max_clock_tree_path of the slow view came within 3 ps of the mean arrival at
# the partition's sinks in the release's whole-design clock check, so it is the partition's
# target at the slow corner.
proc view_insertion {corner kind} {
  global views
  set file [open $views/viterbi_decoder_$corner.lib]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "no $kind clock tree path in $views/viterbi_decoder_$corner.lib"
  }
  return $value
}
foreach corner {slow typical fast} {
  set insertion($corner) [view_insertion $corner max]
  puts [format "hsscch_detector: partition clock insertion at the %s corner from its view: %.1f to %.1f ps" \
    $corner [view_insertion $corner min] $insertion($corner)]
}
if {$insertion(slow) > 1250} {
  error "the partition's slow view has no clock tree ($insertion(slow) ps of insertion)"
}

# Latest rising arrival at a pin, in ps
# With both corners loaded this is the slow corner's.
proc arrival {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Report the whole design's clock at the slow corner
# The partitions' sinks are estimates from their pins and views.
proc report_whole_clock {stage} {
  global build decoder_pins bank_pins insertion
  set registers {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {viterbi_decoder fakeram7_64x21}} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set registers [lsort -real $registers]
  set banks [lsort -real [lmap pin $bank_pins {arrival $pin}]]
  set pins [lsort -real [lmap pin $decoder_pins {arrival $pin}]]
  set first [expr {[lindex $pins 0] + 1.05 * [view_insertion slow min]}]
  set last [expr {[lindex $pins end] + 1.05 * $insertion(slow)}]
  set report [open $build/reports/$stage.whole_clock.txt w]
  puts $report [format "top registers: %.1f to %.1f ps" [lindex $registers 0] [lindex $registers end]]
  puts $report [format "bank RAMs: %.1f to %.1f ps" [lindex $banks 0] [lindex $banks end]]
  puts $report [format "partition pins: %.1f to %.1f ps, sinks estimated at %.1f to %.1f ps" [lindex $pins 0] [lindex $pins end] $first $last]
  close $report
  puts "hsscch_detector: whole-design clock at the slow corner"
  puts -nonewline [read [set file [open $build/reports/$stage.whole_clock.txt]]]
  close $file
}
