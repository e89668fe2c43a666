# hsscch_detector flow setup

set build $::env(HSSCCH_BUILD)
set views $::env(DECODER_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set func_sdc constraints/hsscch_detector.func.sdc

# Libraries at the slow and fast corners, decoder views included
proc read_libraries {} {
  global platform views
  source $platform/liberty_suppressions.tcl
  # The bank view is one file for both corners
  suppress_message STA 1140
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x21.lib
    read_liberty -corner $corner $views/viterbi_decoder_$corner.lib
  }
}

proc read_physical {} {
  global platform views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram7_64x21.lef
  read_lef $views/viterbi_decoder.lef
}

# Wire parasitics
# The platform leaves M8 and M9 without resistance, which stops the drop analysis, so they
# take the resistance of the kit's extraction rules and the capacitance of M7.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Signals on M2 to M7, clocks from M4
proc set_routing {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Leave scan free in the flow, so that shift paths are timed and buffered too. The chain ports
# take shift mode's hold budget (no input or output delay beyond the clock's mean arrival), since
# the functional constraints hold them constant and hold repair would pass them by.
proc free_scan {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in[*]]
  set last [expr {[llength [get_ports scan_in[*]]] - 1}]
  for {set chain 0} {$chain <= $last} {incr chain} {
    set clock [expr {$chain == $last ? "reg_clk" : "core_clk"}]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_out[$chain]]
  }
}

proc load_stage {name} {
  global build func_sdc
  puts "hsscch_detector: reading $name"
  read_libraries
  read_db $build/results/$name.odb
  read_sdc $func_sdc
  free_scan
  set_parasitics
  set_routing
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {name} {
  global build
  file mkdir $build/results
  write_db $build/results/$name.odb
  puts "hsscch_detector: wrote $build/results/$name.odb"
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Registers whose names begin with a prefix; brackets in bank names rule out patterns
proc registers_with_prefix {prefix} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  return $found
}

# Worst slack of the paths that match, in ps, or "none"
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Request path (decoder fetch register to bank request register) and return path (bank
# read register to decoder branch-metric input register) of every decoder-bank pair.
# The part inside the partition comes from its timing view.
proc report_pair_timing {stage} {
  global build
  set report [open $build/reports/$stage.pairs.txt w]
  puts $report [format "%-10s %-5s %12s %12s" decoder bank "request ps" "return ps"]
  set decoders {}
  foreach cell [get_cells -filter "ref_name == viterbi_decoder" *] {
    lappend decoders [get_full_name $cell]
  }
  foreach decoder [lsort -dictionary $decoders] {
    set fetch [get_pins [list $decoder/fetch_valid $decoder/fetch_bank* $decoder/fetch_addr*]]
    set word [get_pins [list $decoder/fetch_rvalid $decoder/fetch_rdata*]]
    for {set bank 0} {$bank < 8} {incr bank} {
      set request [registers_with_prefix "g_bank\[$bank\].u_soft_bank.request_"]
      set read [registers_with_prefix "g_bank\[$bank\].u_soft_bank.read_"]
      set request_slack [worst_slack -through $fetch -to [get_pins -of_objects $request -filter "direction == input"]]
      set return_slack [worst_slack -from $read -to $word]
      puts $report [format "%-10s %-5s %12s %12s" $decoder $bank $request_slack $return_slack]
    }
  }
  close $report
  puts "hsscch_detector: decoder-bank pairs at the slow corner"
  puts -nonewline [read [set file [open $build/reports/$stage.pairs.txt]]]
  close $file
}

# Hold at both corners
proc report_hold_timing {stage} {
  global build
  set report $build/reports/$stage.hold.rpt
  file delete $report
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -format end >> $report
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts "hsscch_detector: $stage hold at the $corner corner: worst [format %.1f $worst] ps"
  }
}

# Clock arrival at the top's registers, the banks and the partitions' clock pins
proc report_clock_tree {stage} {
  global build
  set report [open $build/reports/$stage.clock.txt w]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {viterbi_decoder fakeram7_64x21}} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  puts $report [format "top core_clk registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
  foreach {master clock} {fakeram7_64x21 clk viterbi_decoder core_clk} {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == $clock"]
      puts $report [format "%s/%s: arrival %.1f ps" [get_full_name $cell] $clock [get_property $pin arrival_max_rise]]
    }
  }
  close $report
  puts "hsscch_detector: clock arrivals at the slow corner"
  puts -nonewline [read [set file [open $build/reports/$stage.clock.txt]]]
  close $file
}

proc report_placed_timing {stage} {
  global build
  set report $build/reports/$stage.timing.rpt
  file mkdir $build/reports
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end > $report
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts "hsscch_detector: $stage at the slow corner: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
}

# Fail when a supply shape of the top enters a partition's outline. Only the vias from the top's
# M8 straps down to the partitions' own M7 supply pins may lie inside, and only on those pins.
proc check_partition_keepout {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set faults 0
  foreach decoder [instances_of viterbi_decoder] {
    set outline [$decoder getBBox]
    # The partition's M7 supply pins, in the top's coordinates
    set pins {}
    foreach iterm [$decoder getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M7"} {
          lappend pins $rect
        }
      }
    }
    if {[llength $pins] == 0} {
      error "[$decoder getName] has no M7 supply pin"
    }
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] <= [$outline xMin] || [$box xMin] >= [$outline xMax]
              || [$box yMax] <= [$outline yMin] || [$box yMin] >= [$outline yMax]} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            set bottom [expr {$via eq "NULL" ? [[[$box getBlockVia] getBottomLayer] getRoutingLevel] \
                                             : [[$via getBottomLayer] getRoutingLevel]}]
            if {$bottom == $top_level} {
              set on_pin 0
              foreach rect $pins {
                if {[$box xMin] >= [$rect xMin] && [$box xMax] <= [$rect xMax]
                    && [$box yMin] >= [$rect yMin] && [$box yMax] <= [$rect yMax]} {
                  set on_pin 1
                  break
                }
              }
              if {$on_pin} continue
            } elseif {$bottom > $top_level} {
              continue
            }
            set layer "via from level $bottom"
          } else {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level} continue
            set layer [[$box getTechLayer] getName]
          }
          if {$faults < 20} {
            puts [format "keep-out: %s %s at (%.3f %.3f %.3f %.3f) inside %s" $net_name $layer \
              [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
              [$decoder getName]]
          }
          incr faults
        }
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply shapes of the top lie inside partition outlines"
  }
  puts "keep-out: no supply shape of the top inside a partition outline"
}
