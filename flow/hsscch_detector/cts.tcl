# hsscch_detector clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_3_detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set spine_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set_wire_rc -clock -layer M5

source [file dirname [info script]]/clock_report.tcl

# Find the clock port and its sinks
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set decoder_pins {}
set bank_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    viterbi_decoder { lappend decoder_pins $iterm }
    fakeram7_64x21 { lappend bank_pins $iterm }
    default {
      if {![[[$iterm getInst] getMaster] isSequential]} {
        error "core_clk drives [[$iterm getInst] getName], which is not a register"
      }
      lappend register_pins $iterm
    }
  }
}
puts "hsscch_detector: core_clk drives [llength $decoder_pins] partitions, [llength $bank_pins] bank RAMs and [llength $register_pins] registers"
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the partitions' pins and pair the banks from west to east
set decoder_pins [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $decoder_pins]
set bank_pins [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $bank_pins]
set pairs {}
foreach {west east} $bank_pins {
  if {[pin_x $east] - [pin_x $west] > 20 * $dbu} {
    error "bank RAMs [[$west getInst] getName] and [[$east getInst] getName] are not a pair"
  }
  lappend pairs [list $west $east]
}

# Place one spine buffer
# Locations snap to the site grid and the row below. Detailed placement legalizes them later.
proc spine_buffer {name master x y input} {
  global block
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set x [expr {int($x - [$master getWidth] / 2) / $site * $site}]
  set y [expr {[$core yMin] + int($y - [$core yMin]) / $height * $height}]
  set inst [odb::dbInst_create $block $master $name]
  # The net must not take the instance's name: a SPEF reader takes the net's nodes NAME:N for
  # pins of the instance NAME, finds none and drops the net's parasitics
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Put a delay stage ahead of a spine buffer, beside it
proc add_stage {inst} {
  global block delay_master
  set input [$inst findITerm A]
  set net [$input getNet]
  set box [$inst getBBox]
  set count 0
  while {[$block findInst [$inst getName]_delay$count] ne "NULL"} {
    incr count
  }
  $input disconnect
  set output [spine_buffer [$inst getName]_delay$count $delay_master \
    [expr {[$box xMin] - ($count + 1) * [$delay_master getWidth]}] [$box yMin] $net]
  $input connect $output
  return [$block findInst [$inst getName]_delay$count]
}

# Take such a stage out again
proc remove_stage {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Spine coordinates from the floorplan
# Every spine net has one driver and one load, or loads side by side, so that the router
# takes each tap's wire as a plain L of the planned length. The spine runs along the band's
# lowest rows, below the bank RAMs, whose M4 obstructions turned the first routes of its
# nets from the port into detours. The partitions' pins lie on one line, so their drivers
# stand half a pin pitch either side of the port and reach their pins over equal wires.
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set spine_y [expr {[pin_y [lindex $decoder_pins 0]] + 2.5 * $dbu}]
set decoder_pitch [expr {([pin_x [lindex $decoder_pins end]] - [pin_x [lindex $decoder_pins 0]]) / 2}]
foreach pin $decoder_pins {
  if {abs([pin_x $pin] - $port_x) > 0.5 * $dbu && abs(abs([pin_x $pin] - $port_x) - $decoder_pitch) > 0.5 * $dbu} {
    error "partition clock pin [[$pin getInst] getName] is off the spine's taps"
  }
}
puts [format "hsscch_detector: clock port at x = %.2f um, partition pins at y = %.2f um, pitch %.2f um" \
  [microns $port_x] [microns [pin_y [lindex $decoder_pins 0]]] [microns $decoder_pitch]]

# Build the partition spine
# The inner driver on the east side feeds the band, in the place that mirrors the middle
# partition's driver.
set root_y [expr {$spine_y + 2 * $dbu}]
set root_west [spine_buffer clock_root_west $spine_master [expr {$port_x - $dbu}] $root_y $root_net]
set root_east [spine_buffer clock_root_east $spine_master [expr {$port_x + $dbu}] $root_y $root_net]
set spine_nets {}
foreach side {west east} root [list $root_west $root_east] sign {-1 1} {
  foreach index {0 1} {
    lappend spine_nets [spine_buffer clock_spine_${side}$index $spine_master \
      [expr {$port_x + $sign * ($decoder_pitch / 2 + (2 * $index - 1) * $dbu)}] $spine_y $root]
  }
}
lassign $spine_nets west_outer west_inner east_outer band_source
foreach pin $decoder_pins net [list $west_outer $west_inner $east_outer] {
  $pin connect $net
}

# Build the band spine to the bank pairs
set pair_x {}
foreach pair $pairs {
  lappend pair_x [expr {([pin_x [lindex $pair 0]] + [pin_x [lindex $pair 1]]) / 2}]
}
set pair_pitch [expr {([lindex $pair_x end] - [lindex $pair_x 0]) / 3}]
set pair_y [expr {[pin_y [lindex $bank_pins 0]] - 6 * $dbu}]
puts [format "hsscch_detector: bank pairs at x = %s um, pitch %.2f um" \
  [join [lmap x $pair_x {format %.2f [microns $x]}] ", "] [microns $pair_pitch]]
set band_nets {}
foreach side {west east} sign {-1 1} {
  set band [spine_buffer clock_tap_band_$side $spine_master [expr {$port_x + $sign * $dbu}] $spine_y $band_source]
  foreach index {0 1} {
    lappend band_nets [spine_buffer clock_band_${side}$index $spine_master \
      [expr {$port_x + $sign * ($pair_pitch + (2 * $index - 1) * $dbu)}] $spine_y $band]
  }
}
set band_nets [list [lindex $band_nets 1] [lindex $band_nets 0] [lindex $band_nets 2] [lindex $band_nets 3]]

# Tap each pair, with the pair's RAMs on a buffer of their own and its registers below
set pair_taps {}
set bank_buffers {}
set index 0
foreach pair $pairs x $pair_x source $band_nets {
  set tap [spine_buffer clock_tap_pair$index $spine_master $x $pair_y $source]
  set bank_net [spine_buffer clock_banks$index $spine_master $x [expr {$pair_y + 3 * $dbu}] $tap]
  foreach pin $pair {
    $pin connect $bank_net
  }
  lappend bank_buffers [$block findInst clock_banks$index]
  lappend pair_taps $tap
  incr index
}

# Split the registers into groups of equal count along x, one a pair
# Equal groups give the tree builder trees of equal depth. The group's tap buffer stands at
# the group's centre and hangs on the tap of the pair with the same index.
set ordered {}
foreach pin $register_pins {
  set box [[$pin getInst] getBBox]
  lappend ordered [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}
set ordered [lsort -integer -index 0 $ordered]
set size [expr {int(ceil(double([llength $ordered]) / [llength $pairs]))}]
set register_nets {}
set group_of [dict create]
for {set group 0} {$group < [llength $pairs]} {incr group} {
  set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign $member x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $members]}]
  set y [expr {$y_sum / [llength $members]}]
  set net [spine_buffer clock_registers$group $spine_master $x $y [lindex $pair_taps $group]]
  foreach member $members {
    set pin [lindex $member 2]
    $pin connect $net
    dict set group_of [[$pin getInst] getId] $group
  }
  lappend register_nets $net
  puts [format "hsscch_detector: register group %d: %d registers from x = %.1f to %.1f um, tap at (%.1f, %.1f) um, %.1f um from pair %d" \
    $group [llength $members] [microns [lindex $members 0 0]] [microns [lindex $members end 0]] \
    [microns $x] [microns $y] [microns [expr {abs($x - [lindex $pair_x $group])}]] $group]
}

# Build the register trees below the taps, and reg_clk's own tree
set tree_nets [lmap net $register_nets {$net getName}]
lappend tree_nets reg_clk
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Time with the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# Mean register arrival of each group, and the partitions' sinks from their pins
# The partitions' sinks take the constraints' late derate of 1.05 on the view's insertion.
proc measure {} {
  global decoder_pins insertion group_of register_nets
  set values [lrepeat [llength $register_nets] {}]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set id [[$iterm getInst] getId]
    if {[dict exists $group_of $id]} {
      set group [dict get $group_of $id]
      lset values $group [concat [lindex $values $group] [get_property $pin arrival_max_rise]]
    }
  }
  set means [lmap list $values {mean $list}]
  set partitions [mean [lmap pin $decoder_pins {expr {[arrival $pin] + 1.05 * $insertion(slow)}}]]
  return [list $means $partitions]
}

# Add delay stages ahead of a set of spine buffers while each brings a figure nearer its target
# The figure is a command that returns the distance to the target in ps, negative while early.
proc add_stages {buffers figure} {
  set count 0
  set distance [eval $figure]
  while {$count < 12 && $distance < 0} {
    set stages [lmap inst $buffers {add_stage $inst}]
    estimate_parasitics -placement
    set next [eval $figure]
    if {abs($next) >= abs($distance)} {
      foreach stage $stages {
        remove_stage $stage
      }
      estimate_parasitics -placement
      break
    }
    set distance $next
    incr count
  }
  return [list $count $distance]
}

# Size delay stages alike to the figure nearest zero
# Whole BUFx4 stages come in steps of about 25 ps at SS, so the last one takes the drive
# that lands nearest.
proc trim {stages figure} {
  global db
  set best [[lindex $stages 0] getMaster]
  set best_distance [eval $figure]
  foreach name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    foreach stage $stages {
      $stage swapMaster [$db findMaster $name]
    }
    estimate_parasitics -placement
    set distance [eval $figure]
    if {abs($distance) < abs($best_distance)} {
      set best [$db findMaster $name]
      set best_distance $distance
    }
  }
  foreach stage $stages {
    $stage swapMaster $best
  }
  estimate_parasitics -placement
  return [eval $figure]
}

# First delay stage ahead of a spine buffer, or none
proc stage_ahead {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *_delay* [[$driver getInst] getName]]} {
    return {}
  }
  return [$driver getInst]
}

# Balance the registers against the partitions' sinks
# Delay goes on both band branches, or on every partition tap, so that each spine stays even.
# The registers aim 16 ps ahead, because on global routes their trees came out 16.4 ps later
# at SS than on this stage's estimate, while the spine's straight M4 runs kept their delay.
set register_route_margin 16
lassign [measure] means partitions
puts [format "hsscch_detector: register groups at %s ps, partitions' sinks at %.1f ps" \
  [join [lmap value $means {format %.1f $value}] ", "] $partitions]
set band_branches [list [$block findInst clock_tap_band_west] [$block findInst clock_tap_band_east]]
set decoder_taps [lmap name {clock_spine_west0 clock_spine_west1 clock_spine_east0} {$block findInst $name}]
set band_figure {apply {{} {
  global register_route_margin
  lassign [measure] means partitions
  expr {[mean $means] + $register_route_margin - $partitions}
}}}
set decoder_figure {apply {{} {
  global register_route_margin
  lassign [measure] means partitions
  expr {$partitions - [mean $means] - $register_route_margin}
}}}
lassign [add_stages $band_branches $band_figure] band_stages
lassign [add_stages $decoder_taps $decoder_figure] decoder_stages
if {$band_stages > 0} {
  trim [lmap inst $band_branches {stage_ahead $inst}] $band_figure
} elseif {$decoder_stages > 0} {
  trim [lmap inst $decoder_taps {stage_ahead $inst}] $decoder_figure
}
lassign [measure] means partitions
puts [format "hsscch_detector: %d delay stages on the band branches, %d on the partition taps; register groups at %s ps, partitions' sinks at %.1f ps" \
  $band_stages $decoder_stages [join [lmap value $means {format %.1f $value}] ", "] $partitions]

# Time each pair's RAMs just ahead of the register group on its tap
# The RAMs lead by 10 ps, which they have in hold at their inputs and in setup on their reads.
set bank_lead 10
set bank_figure {apply {{} {
  global pair group bank_lead
  lassign [measure] means
  expr {[mean [lmap pin $pair {arrival $pin}]] - ([lindex $means $group] - $bank_lead)}
}}}
set group 0
foreach buffer $bank_buffers pair $pairs {
  lassign [add_stages [list $buffer] $bank_figure] stages distance
  if {$stages > 0} {
    set distance [trim [list [stage_ahead $buffer]] $bank_figure]
  }
  puts [format "hsscch_detector: bank pair %d on %d delay stages, %.1f ps from its target" $group $stages $distance]
  incr group
}

report_clock_tree 4_1_cts_built
report_whole_clock 4_1_cts_built

# Hand the tree to a session of its own for the repairs (cts_repair.tcl)
save_stage 4_1_cts_tree
