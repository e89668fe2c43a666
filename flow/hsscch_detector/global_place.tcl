# hsscch_detector global placement

source [file dirname [info script]]/setup.tcl
source flow/common/scan.tcl
load_stage 2_5_scan

set db [ord::get_db]
set block [ord::get_db_block]

# Drop synthesis buffers
remove_buffers

# Keep the band's units in the order of the data flow during global placement: the input units
# west by the soft-bit pins, the banks, crossbar, scheduler and report arbiter in the middle over
# the partitions' fetch and report pins, and the selector, CRC checker and result queue east by the
# result pins. Strung along the whole band, these units overflowed its routing. The placer treats
# regions as fences, so every cell of the band joins one: each unit's named registers seed its
# region, and the unnamed logic takes the region of most of its neighbours.
set core [$block getCoreArea]
set band_bottom 0
foreach decoder [instances_of viterbi_decoder] {
  set band_bottom [expr {max($band_bottom, [[$decoder getBBox] yMax])}]
}
set band_bottom [expr {$band_bottom + round(2.16 * [$block getDbUnitsPerMicron])}]
set west_edge [expr {[$core xMin] + round(0.30 * [$core dx])}]
set east_edge [expr {[$core xMin] + round(0.78 * [$core dx])}]
set band_regions [dict create \
  input_units [list [$core xMin] $west_edge {g_carrier}] \
  bank_access [list $west_edge $east_edge {g_bank u_bank_crossbar u_scheduler u_report_arbiter u_code_selector u_config_store u_config_sync u_register_block}] \
  result_path [list $east_edge [$core xMax] {u_crc_checker u_result_queue}]]
foreach name [dict keys $band_regions] {
  lassign [dict get $band_regions $name] left right
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $band_bottom $right [$core yMax]
  odb::dbGroup_create $region $name
}

# Put every movable cell without a region into one
proc fence_band_units {} {
  global block band_regions
  set movable {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend movable $inst
    }
  }

  # Seed with the cells already fenced and the units' named cells
  set label [dict create]
  set frontier {}
  foreach inst $movable {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict set label $inst [$group getName]
      lappend frontier $inst
      continue
    }
    dict for {name region} $band_regions {
      foreach prefix [lindex $region 2] {
        if {[string first $prefix [$inst getName]] == 0} {
          dict set label $inst $name
          lappend frontier $inst
          break
        }
      }
    }
  }

  # Give every other cell the region that most of its neighbours have, each net weighted by the
  # inverse of its size, until no label changes. Taking the first seed that a cell reaches instead
  # split the code selector's logic over all three regions.
  set free {}
  set nets [dict create]
  foreach inst $movable {
    if {[dict exists $label $inst]} continue
    lappend free $inst
    set own {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 32} continue
      set others {}
      foreach other $pins {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
      lappend own [list [expr {1.0 / [llength $pins]}] $others]
    }
    dict set nets $inst $own
  }
  for {set round 0} {$round < 40} {incr round} {
    set changes 0
    foreach inst $free {
      set score [dict create]
      foreach entry [dict get $nets $inst] {
        lassign $entry weight others
        foreach other $others {
          if {[dict exists $label $other]} {
            set name [dict get $label $other]
            set sum [expr {[dict exists $score $name] ? [dict get $score $name] : 0.0}]
            dict set score $name [expr {$sum + $weight}]
          }
        }
      }
      set best ""
      set best_score 0.0
      dict for {name value} $score {
        if {$value > $best_score} {
          set best $name
          set best_score $value
        }
      }
      if {$best ne "" && (![dict exists $label $inst] || [dict get $label $inst] ne $best)} {
        dict set label $inst $best
        incr changes
      }
    }
    if {$changes == 0} break
  }
  puts "hsscch_detector: region labels settled after [expr {$round + 1}] rounds"

  # Cells that no net reaches go in the middle
  set counts [dict create input_units 0 bank_access 0 result_path 0]
  foreach inst $movable {
    set name bank_access
    if {[dict exists $label $inst]} {
      set name [dict get $label $inst]
    }
    if {[$inst getGroup] eq "NULL"} {
      [$block findGroup $name] addInst $inst
    }
    dict incr counts $name
  }
  dict for {name count} $counts {
    lassign [dict get $band_regions $name] left right
    puts [format "hsscch_detector: region %s, %.1f to %.1f um, %d cells" $name [microns $left] [microns $right] $count]
  }
}
fence_band_units

# Place once without timing to find where the flops lie
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Flops of one clock in a snake along the rows, alternating direction
proc snake {flops} {
  set rows [dict create]
  foreach flop [lsort -integer -index 1 $flops] {
    dict lappend rows [lindex $flop 0] [lindex $flop 2]
  }
  set order {}
  set forward 1
  foreach y [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $y]
    lappend order {*}[expr {$forward ? $row : [lreverse $row]}]
    set forward [expr {!$forward}]
  }
  return $order
}

# Gate a chain's last output with the scan enable onto its scan_out port, so that
# the port stays low in functional mode
proc drive_scan_out {index net} {
  global block db
  set port [$block findBTerm "scan_out\[$index\]"]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_out_gate$index]
  set port_net [odb::dbNet_create $block scan_out_chain$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $port_net
  $port disconnect
  $port connect $port_net
}

# One chain from scan_in to scan_out through its flops; a chain never ends on a
# synchronizer's first stage, whose output may go metastable
proc stitch_chain {index members} {
  global block
  if {[string match *stage1_reg* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
  }
  drive_scan_out $index $previous
  puts "hsscch_detector: chain $index, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Sort the top's flops by clock
set core_net [[$block findBTerm core_clk] getNet]
set reg_net [[$block findBTerm reg_clk] getNet]
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $core_net} {
    lappend core_flops [list $y $x $inst]
  } elseif {$clock eq $reg_net} {
    lappend reg_flops [list $y $x $inst]
  } else {
    error "[$inst getName] is clocked by [$clock getName]"
  }
}

# Decoder chains come first, four to a decoder, gated onto their ports
set chain 0
foreach decoder [instances_of viterbi_decoder] {
  for {set bit 0} {$bit < 4} {incr bit} {
    set pin [$decoder findITerm "scan_out\[$bit\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$decoder getName]_scan_out$bit"]
      $pin connect $net
    }
    drive_scan_out $chain $net
    incr chain
  }
}

# Then three core_clk chains cut from one snake, and the reg_clk chain
set order [snake $core_flops]
set total [llength $order]
for {set part 0} {$part < 3} {incr part} {
  stitch_chain $chain [lrange $order [expr {$total * $part / 3}] [expr {$total * ($part + 1) / 3 - 1}]]
  incr chain
}
stitch_chain $chain [snake $reg_flops]
connect_supplies

# Buffer every port, then place again for timing
buffer_ports
fence_band_units
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Lift the fences, so that repair, tree and hold buffers can go wherever they are needed
foreach name [dict keys $band_regions] {
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion $name]
}
estimate_parasitics -placement
report_placed_timing 3_1_global_place

# Repair slew, load and fanout, then setup
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_placed_timing 3_2_resized

save_stage 3_2_resized
