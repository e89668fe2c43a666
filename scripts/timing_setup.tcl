# Level loader for sta

set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# The output of a command as a string
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

if {$level ni {viterbi_decoder hsscch_detector}} {
  fail "unknown level $level"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner $corner"
}
puts "timing: $level, $mode mode, $corner corner"

# Read the cells at the corner
# The decoder maps to LVT and SLVT and the top to LVT, so both flavors are read at both levels.
set library $::env(TIMING_LIBRARY)
set tag [dict get {slow SS typical TT fast FF} $corner]
suppress_msg 1212
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $library/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib.gz]
    if {[llength $files] != 1} {
      fail "expected one $group $flavor $tag library in $library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
  set sequential $library/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  need_file $sequential
  read_liberty $sequential
}

# Read the RAMs
# Both RAMs have a typical view only, which serves every corner. The constraints derate them
# by 10%, so figures that rest on them are estimates.
set rams {fakeram7_64x256}
if {$level eq "hsscch_detector"} {
  lappend rams fakeram7_64x21
}
foreach ram $rams {
  need_file $library/$ram.lib
  read_liberty $library/$ram.lib
}

# Read and link the netlists
set decoder_netlist $::env(DECODER_NETLIST)
need_file $decoder_netlist
read_verilog $decoder_netlist
if {$level eq "hsscch_detector"} {
  set top_netlist $::env(TOP_NETLIST)
  need_file $top_netlist
  read_verilog $top_netlist
}
link_design $level

# Stop on an instance without a Liberty cell, such as a module missing from the netlists
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]"
}
puts "timing: linked $level, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, the decoder's into each copy at the top
set decoder_spef $::env(DECODER_SPEF)
need_file $decoder_spef
if {$level eq "viterbi_decoder"} {
  read_spef $decoder_spef
  set decoders {}
} else {
  set top_spef $::env(TOP_SPEF)
  need_file $top_spef
  read_spef $top_spef
  set decoders {}
  foreach cell [get_cells -filter "ref_name == viterbi_decoder" *] {
    lappend decoders [get_full_name $cell]
  }
  set decoders [lsort -dictionary $decoders]
  if {![llength $decoders]} {
    fail "no viterbi_decoder instance in the top netlist"
  }
  foreach decoder $decoders {
    read_spef -path $decoder $decoder_spef
    puts "timing: read $decoder_spef into $decoder"
  }
}

# Stop on a driven net without parasitics
# Drivers with no load, such as the tree's dummy loads and unused inputs, carry no net in the
# SPEF and are left out.
set missing {}
set report [captured {report_parasitic_annotation -report_unannotated}]
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] driven nets have no parasitics: [lrange $missing 0 9]"
}
puts "timing: every driven net has parasitics"

# Hold the test enable of every clock gate low in shift
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so the registers behind
# each decoder's gate would go untimed in shift. With SE at 0 the gate passes the clock on its
# free functional enable, which gives the same clock network as SE at 1.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {$mode eq "shift"} {
  foreach gate $clock_gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
}

# Read the constraints of the mode with the tree built
set sdc $::env(TIMING_CONSTRAINTS)/$level.$mode.sdc
need_file $sdc
set ::clock_tree_built 1
read_sdc $sdc
puts "timing: read $sdc"

# Derate the survivor RAM at the top as the decoder's constraints do
# The top's constraints know only the bank RAM, while the survivor RAM inside each copy has a
# typical view only too, so it takes twice the cells' derate here as well.
if {$level eq "hsscch_detector"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
}
