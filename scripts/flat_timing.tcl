# Flat timing across the hierarchy

set started [clock seconds]
source [file dirname [info script]]/timing_setup.tcl

# Worst slack in ps of the paths that match, or "none"
proc worst_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Cells of a decoder copy whose names match, or all its registers
proc decoder_cells {decoder pattern} {
  set found {}
  set prefix [expr {$decoder eq "" ? "" : "$decoder/"}]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {$prefix ne "" && [string first $prefix $name] != 0} {
      continue
    }
    if {[regexp "^[string map {. \\.} $prefix]$pattern" $name]} {
      lappend found $cell
    }
  }
  return $found
}

# Top registers by name prefix, since brackets in bank names rule out patterns
proc top_cells {prefix} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  return $found
}

set report_path $out/flat_timing.$level.$mode.$corner.txt
set report [open $report_path w]
set failures {}

# Report the worst setup and hold
puts "flat timing: worst paths"
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set setup_total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report "Flat timing of $level, $mode mode, $corner corner"
puts $report ""
puts $report [format "%-40s %10s %10s" "" "worst ps" "total ps"]
puts $report [format "%-40s %10s %10s" setup $setup $setup_total]
puts $report [format "%-40s %10s %10s" hold $hold $hold_total]

# Time the paths between registers alone
# At the top the constraints' mean arrival counts the decoder copies' registers too, so every
# port budget moves with their clock offset.
set registers [all_registers -cells]
set internal_setup [worst_slack max -from $registers -to $registers]
set internal_hold [worst_slack min -from $registers -to $registers]
puts $report [format "%-40s %10s" "setup between registers" $internal_setup]
puts $report [format "%-40s %10s" "hold between registers" $internal_hold]
if {$setup < 0} {
  lappend failures "setup slack $setup ps"
}
if {$hold < 0} {
  lappend failures "hold slack $hold ps"
}

# Report hold between registers of one decoder, to set against the decoder alone
puts "flat timing: hold inside each decoder"
set copies [expr {[llength $decoders] ? $decoders : [list ""]}]
foreach decoder $copies {
  set registers [decoder_cells $decoder .*]
  set inside [worst_slack min -from $registers -to $registers]
  set label [expr {$decoder eq "" ? "hold inside the decoder" : "hold inside $decoder"}]
  puts $report [format "%-40s %10s" $label $inside]
}

# Measure the request and return paths of every decoder-bank pair
# The request path runs from the decoder's fetch register to the bank request register, and
# the return path from the bank read register to the decoder's branch-metric input register.
set rst_path $out/pair_slack.rst
if {$level eq "hsscch_detector" && $mode eq "func" && $corner eq "slow"} {
  file delete $rst_path
  set table [dict create]
  foreach decoder $decoders {
    set fetch [decoder_cells $decoder {u_fetch_unit[./]fetch_(valid|bank|addr)}]
    set word [decoder_cells $decoder {u_fetch_unit[./]word_}]
    if {![llength $fetch] || ![llength $word]} {
      fail "no fetch or branch-metric input registers in $decoder"
    }
    puts "flat timing: pairs of $decoder"
    for {set bank 0} {$bank < 8} {incr bank} {
      set request [top_cells "g_bank\[$bank\].u_soft_bank.request_"]
      set read [top_cells "g_bank\[$bank\].u_soft_bank.read_"]
      if {![llength $request] || ![llength $read]} {
        fail "no request or read registers at bank $bank"
      }
      dict set table $decoder $bank request [worst_slack max -from $fetch -to $request]
      dict set table $decoder $bank return [worst_slack max -from $read -to $word]
      foreach path {request return} {
        set slack [dict get $table $decoder $bank $path]
        if {$slack eq "none"} {
          lappend failures "no $path path between $decoder and bank $bank"
        } elseif {$slack < 0} {
          lappend failures "$path path between $decoder and bank $bank at $slack ps"
        }
      }
    }
  }

  puts $report ""
  puts $report "Worst setup slack in ps of each decoder-bank pair"
  puts $report [format "%-12s %-5s %10s %10s" decoder bank request return]
  foreach decoder $decoders {
    for {set bank 0} {$bank < 8} {incr bank} {
      puts $report [format "%-12s %-5s %10s %10s" $decoder $bank \
        [dict get $table $decoder $bank request] [dict get $table $decoder $bank return]]
    }
  }

  # Write the pair table for the documents
  set rst [open $rst_path w]
  set width [expr {max(9, [string length [lindex $decoders end]])}]
  set rule [string repeat "=" 6]
  foreach path {request return} {
    foreach decoder $decoders {
      append rule " [string repeat = $width]"
    }
  }
  puts $rst ".. Generated by scripts/flat_timing.tcl (make flat-timing); do not edit."
  puts $rst ""
  puts $rst "Worst setup slack in ps at SS in functional mode, from flat timing of ``$top_netlist``"
  puts $rst "with ``$top_spef``, and ``$decoder_netlist`` with ``$decoder_spef`` in each copy."
  puts $rst ""
  puts $rst $rule
  set heading [format %-6s bank]
  set subheading [format %-6s ""]
  foreach path {request return} {
    foreach decoder $decoders {
      append heading [format " %-${width}s" $path]
      append subheading [format " %-${width}s" $decoder]
    }
  }
  puts $rst [string trimright $heading]
  puts $rst [string trimright $subheading]
  puts $rst $rule
  for {set bank 0} {$bank < 8} {incr bank} {
    set row [format %-6s $bank]
    foreach path {request return} {
      foreach decoder $decoders {
        set slack [dict get $table $decoder $bank $path]
        if {$slack ne "none"} {
          set slack [format %+.1f $slack]
        }
        append row [format " %-${width}s" $slack]
      }
    }
    puts $rst [string trimright $row]
  }
  puts $rst $rule
  close $rst
  puts "flat timing: pair table in $rst_path"
}

# Keep the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $out/flat_timing.$level.$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $out/flat_timing.$level.$mode.$corner.hold.rpt

puts $report ""
puts $report "Session time [expr {[clock seconds] - $started}] s"
close $report
puts [string trimright [exec cat $report_path]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: flat timing of $level, $mode mode, $corner corner"
