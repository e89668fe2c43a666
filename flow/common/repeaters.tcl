# Repeaters on long nets of a routed database
#
# A net whose loads lie tens of microns from its driver is slow at those loads once its wires are
# extracted: the wire's delay grows with the square of its length. A repeater half way to the far
# loads halves each stretch of wire. The driver keeps its near loads and the repeater, and the
# repeater drives the far loads. Buffers at the far loads' own centre (split_far_loads) leave the
# whole stretch on the driver instead; on the partition that read 86 ps worse at SS
# (runs/viterbi_decoder_final.rst).
#
# Needs split_loads.tcl (pin_xy, net_driver, sta_pin).

# Give each net one repeater that drives its loads beyond near dbu of the driver. The repeater
# stands the given fraction of the way from the driver to the far loads' centre. Nets whose
# worst slack lies below critical_ps get fast_cell, the others cell. Takes database nets;
# returns the number of repeaters and writes one line a net into the report.
proc repeat_far_loads {nets near fraction critical_ps fast_cell cell report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set index 0
  foreach net $nets {
    set name [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts $report "$name: driven by a port, left"
      continue
    }
    lassign [pin_xy $driver] x0 y0
    set pins {}
    set sx 0
    set sy 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      incr loads
      lassign [pin_xy $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) > $near} {
        lappend pins [sta_pin $iterm]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $pins] == 0} {
      puts $report "$name: no load beyond [expr {double($near) / $dbu}] um"
      continue
    }
    set cx [expr {double($sx) / [llength $pins]}]
    set cy [expr {double($sy) / [llength $pins]}]
    set rx [expr {($x0 + $fraction * ($cx - $x0)) / $dbu}]
    set ry [expr {($y0 + $fraction * ($cy - $y0)) / $dbu}]
    set slack [get_property [sta_pin $driver] slack_max]
    set buffer [expr {$slack < $critical_ps ? $fast_cell : $cell}]
    incr count
    incr index
    while {[$block findInst repeater_$index] ne "NULL" || [$block findNet repeater_net_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $rx $ry] -buffer_name repeater_$index -net_name repeater_net_$index
    puts $report [format "%s: slack %.1f ps, %d of %d loads beyond %.1f um, centre %.1f um away; %s repeater_%d at (%.1f %.1f) um" \
      $name $slack [llength $pins] $loads [expr {double($near) / $dbu}] \
      [expr {(abs($cx - $x0) + abs($cy - $y0)) / $dbu}] $buffer $index $rx $ry]
  }
  return $count
}

# Instances that the detailed placer may move, by name, with their masters
proc placed_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Lock every instance that still has the master it had before the edits, or its twin of another
# threshold voltage (same footprint), so that legalization moves only new and resized cells and
# the nets of their neighbours keep their wires. Returns the locked instances, for unlock_cells.
proc lock_unchanged_cells {block before} {
  set locked {}
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    regsub {_(L|SL|R)$} $master {} footprint
    regsub {_(L|SL|R)$} [[$inst getMaster] getName] {} now
    if {$now eq $footprint && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Swap the driver of each net to its SLVT twin, which drives harder from the same footprint, so
# that no wire has to be routed again. Takes database nets; returns the number of cells swapped
# and writes one line a net into the report.
proc slvt_drivers {nets report} {
  set count 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts $report "[$net getName]: driven by a port, left"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [string match ICG* $base]} {
      puts $report "[$net getName]: driver [$inst getName] is $master, left"
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} {
      puts $report "[$net getName]: driver [$inst getName] $master has no SLVT twin, left"
      continue
    }
    replace_cell [$inst getName] [get_full_name [lindex $twin 0]]
    puts $report "[$net getName]: driver [$inst getName] $master -> ${base}_ASAP7_75t_SL"
    incr count
  }
  return $count
}
