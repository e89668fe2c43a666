# Buffer the far loads of long nets on a routed database
#
# Routed-database repair times the nets it changes on estimates, and a net whose loads lie tens
# of microns from its driver reads much slower once extracted: the slew at its far loads breaks
# the limit and slows the cells they feed. These procedures find such nets on the extracted
# wires and give each group of far loads a buffer of its own at the group's centre.

# Location of an instance pin in database units
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split a list of {iterm x y} by halves along the longer side until each group spans at most
# span dbu each way and has at most fanout members
proc group_loads {loads span fanout} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= 1 || ($dx <= $span && $dy <= $span && [llength $loads] <= $fanout)} {
    return [list $loads]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
                 [group_loads [lrange $sorted $half end] $span $fanout]]
}

# Signal nets with a pin over the slew limit at any loaded corner (the lower of Liberty's limit
# and the constraints' set_max_transition)
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  set pins 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
        set dbnet [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
      } else {
        # A port: its net is the port's own
        set port [get_ports -quiet $pin]
        set dbnet [expr {$port eq "" ? "NULL" : [[sta::sta_to_db_port $port] getNet]}]
      }
      if {$dbnet eq "NULL"} {
        error "slew report names $pin, which has no net"
      }
      lappend names $dbnet
      incr pins
    }
  }
  if {$pins != [sta::max_slew_violation_count]} {
    error "read $pins pins over the slew limit from the report, against a count of [sta::max_slew_violation_count]"
  }
  return [lsort -unique $names]
}

# Nets driven on setup paths below a slack, whose farthest load lies beyond a distance. No stage
# calls it since the partition's third ECO round was dropped (runs/viterbi_decoder_final.rst).
proc long_path_nets {slack_ps distance paths} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                        -slack_max $slack_ps -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set dbnet [sta::sta_to_db_net $net]
      if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} {
        continue
      }
      if {[farthest_load $dbnet] > $distance} {
        lappend names $dbnet
      }
    }
  }
  return [lsort -unique $names]
}

# The driver pin of a net, or NULL when a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Distance in dbu (Manhattan) from a net's driver to its farthest load
proc farthest_load {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_xy $driver] x0 y0
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [pin_xy $iterm] x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  return $far
}

# The timing view's pin of an instance pin
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
  }
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  return $pin
}

# Give each group of a net's loads beyond near dbu of its driver a buffer at the group's centre.
# Takes database nets; returns the number of buffers inserted and writes one line a net into
# the report.
proc split_far_loads {nets buffer_cell near span fanout report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set count 0
  foreach net $nets {
    set name [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts $report "$name: driven by a port, left"
      continue
    }
    lassign [pin_xy $driver] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [pin_xy $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) > $near} {
        lappend far [list $iterm $x $y]
      }
    }
    if {[llength $far] == 0} {
      puts $report "$name: no load beyond [expr {$near / $dbu}] um"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set groups [group_loads $far $span $fanout]
    incr count [llength $groups]
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [sta_pin $iterm]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {double($sx) / [llength $group] / $dbu}]
      set cy [expr {double($sy) / [llength $group] / $dbu}]
      # Name the buffer and its net: left to the tool, the naming crashed (signal 11 in
      # makeNewInstName) on this flat database
      incr inserted
      while {[$block findInst split_load_$inserted] ne "NULL" || [$block findNet split_load_net_$inserted] ne "NULL"} {
        incr inserted
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $cx $cy] -buffer_name split_load_$inserted -net_name split_load_net_$inserted
    }
    puts $report [format "%s: %d of %d loads beyond %.1f um, %d buffers" $name [llength $far] \
      $loads [expr {double($near) / $dbu}] [llength $groups]]
  }
  return $count
}
