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
