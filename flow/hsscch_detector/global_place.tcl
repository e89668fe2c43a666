# hsscch_detector global placement

source [file dirname [info script]]/setup.tcl
source flow/common/scan.tcl
load_stage 2_5_scan

set db [ord::get_db]
set block [ord::get_db_block]

# Drop synthesis buffers, then place once without timing to find where the flops lie
remove_buffers
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Flops of one clock in a snake along strips of eight rows, alternating direction.
# The placement is not yet legal, so keying rows by exact y gave nearly a row per flop,
# and the chains zigzagged across the band (338 scan nets over one cut at x = 92 um).
proc snake {flops} {
  global block
  set strip [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set rows [dict create]
  foreach flop [lsort -integer -index 1 $flops] {
    dict lappend rows [expr {[lindex $flop 0] / $strip}] [lindex $flop 2]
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
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_placed_timing 3_1_global_place

# Repair slew, load and fanout, then setup
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_placed_timing 3_2_resized

save_stage 3_2_resized
