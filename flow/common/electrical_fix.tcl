# Slew repair on a routed database, net by net, for the misses that repair_design leaves
#
# Works on the nets that slew_nets (split_loads.tcl) returns:
# - a net driven by a tie cell carries a constant: each buffer on it is replaced by a tie cell of
#   the same kind at the buffer's place, and a far load gets a tie cell of its own beside it;
# - any other net gets the strongest drive of its driver's family, and a repeater half way to
#   its loads when its farthest load lies beyond the reach given.

# The strongest cell of a master's family (same function and threshold voltage), or the master
proc strongest_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> base drive flavor suffix]} {
    return $master_name
  }
  set best $master_name
  set best_drive $drive
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set name [get_name $cell]
    if {[regexp {^[A-Za-z0-9]+?x([0-9]+)f?_ASAP7_75t_[A-Z]+$} $name -> other] && $other > $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc fix_electrical {nets reach report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set changes 0
  set index 0
  foreach net $nets {
    set name [$net getName]
    # Spare tie nets are dont_touch, and the database refuses to rewire them
    if {[$net isDoNotTouch]} {
      puts $report "$name: dont_touch, left"
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts $report "$name: driven by a port, left"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIE* $driver_master]} {
      # A constant: a tie cell beside every load
      set tie_master [$db findMaster $driver_master]
      set tie_pin [[$driver getMTerm] getName]
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        set load [$iterm getInst]
        incr index
        while {[$block findInst electrical_tie_$index] ne "NULL"} {
          incr index
        }
        set tie [odb::dbInst_create $block $tie_master electrical_tie_$index]
        lassign [pin_xy $iterm] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        if {[string match BUF* [[$load getMaster] getName]]} {
          # The buffer passes the constant on: its loads take the new tie cell's output
          set out NULL
          foreach load_iterm [$load getITerms] {
            if {[$load_iterm isOutputSignal]} {
              set out [$load_iterm getNet]
            }
          }
          foreach load_iterm [$load getITerms] {
            $load_iterm disconnect
          }
          odb::dbInst_destroy $load
          [$tie findITerm $tie_pin] connect $out
          puts $report "$name: buffer replaced by tie cell electrical_tie_$index"
        } else {
          set load_net [odb::dbNet_create $block electrical_tie_net_$index]
          $iterm disconnect
          $iterm connect $load_net
          [$tie findITerm $tie_pin] connect $load_net
          puts $report "$name: [$load getName] gets tie cell electrical_tie_$index"
        }
        incr changes
      }
      continue
    }
    # A driven net: the strongest twin, then a repeater half way when the loads lie far
    set twin [strongest_twin $driver_master]
    if {$twin ne $driver_master} {
      replace_cell [$driver_inst getName] [get_full_name [lindex [get_lib_cells */$twin] 0]]
      puts $report "$name: driver [$driver_inst getName] $driver_master -> $twin"
      incr changes
    }
    set far [farthest_load $net]
    if {$far > $reach} {
      lassign [pin_xy $driver] x0 y0
      set sx 0
      set sy 0
      set pins {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [sta_pin $iterm]
      }
      set count [llength $pins]
      set mx [expr {($x0 + double($sx) / $count) / 2.0 / $dbu}]
      set my [expr {($y0 + double($sy) / $count) / 2.0 / $dbu}]
      incr index
      while {[$block findInst electrical_repeater_$index] ne "NULL" || [$block findNet electrical_repeater_net_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $mx $my] -buffer_name electrical_repeater_$index -net_name electrical_repeater_net_$index
      puts $report [format "%s: repeater electrical_repeater_%d at (%.1f %.1f) um, farthest load %.1f um away" \
        $name $index $mx $my [expr {double($far) / $dbu}]]
      incr changes
    }
  }
  return $changes
}

# Clock sinks far from their leaf buffer. A register that the tree builder clustered with
# registers tens of um away sits at the end of a long leaf wire with a slow clock edge: on the
# top built from the partition's final views, g_bank[7]'s request register was clocked by a leaf
# buffer 59.9 um away among the result queue's registers, 73.4 ps of slew at SS against 48 ps at
# its neighbours, and 63.2 ps at TT against the 60 ps limit. Each register clock pin whose slew at
# the slow corner exceeds limit_ps moves to the nearest leaf buffer within radius (database units)
# whose output arrival lies within window_ps of its own leaf's, so that its latency stays nearly
# the same. The partition's clock pins and the bank RAMs, which the clock spine drives from
# buffers of their own, are left alone. Returns the number of pins moved.
proc reassign_far_clock_sinks {limit_ps radius window_ps report} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "viterbi_decoder" || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "no database pin for [get_full_name $pin]"
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts $report "[get_full_name $pin]: [format %.1f $slew] ps, no driver, left"
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lassign [pin_xy $iterm] x y
    set best NULL
    set best_distance $radius
    foreach leaf $leaves {
      if {$leaf eq [$driver getInst]} {
        continue
      }
      set out [$leaf findITerm Y]
      if {$out eq "NULL"} {
        continue
      }
      lassign [pin_xy $out] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set leaf_arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
      if {abs($leaf_arrival - $arrival) > $window_ps} {
        continue
      }
      set best $leaf
      set best_distance $distance
    }
    if {$best eq "NULL"} {
      puts $report "[get_full_name $pin]: [format %.1f $slew] ps, no leaf buffer near enough, left"
      continue
    }
    set target [[$best findITerm Y] getNet]
    # A spare flop is dont_touch, which the database enforces on its pins: lift it for the move
    set sink [$iterm getInst]
    set held [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $sink setDoNotTouch $held
    puts $report [format "%s: %.1f ps on %s from %s, moved to %s (%.1f um away, output arrival %+.1f ps)" \
      [get_full_name $pin] $slew [$net getName] [[$driver getInst] getName] [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] \
      [expr {[get_property [get_pins [$best getName]/Y] arrival_max_rise] - $arrival}]]
    incr moved
  }
  return $moved
}

# Register clock pins (the partition's and the RAMs' left out) over limit_ps of slew at the slow corner
proc far_clock_sink_count {limit_ps} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "viterbi_decoder" || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit_ps} {
      incr count
    }
  }
  return $count
}
