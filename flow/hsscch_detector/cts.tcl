# hsscch_detector clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_3_detail_place

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Take the banks' clock pins off the clock net. The tree builder would put them on a
# macro tree of their own, clocked apart from the bank registers next to them.
set banks [instances_of fakeram7_64x21]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}

# Estimate clock wires by M5, the middle of the clock layers
set_wire_rc -clock -layer M5

# Read the partitions' clock insertion from their slow view, which the tree builder
# balances against the top's registers
set file [open $views/viterbi_decoder_slow.lib]
set text [read $file]
close $file
set insertion none
regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion
puts "hsscch_detector: partition clock insertion at the slow corner from its view: $insertion ps"

# A view written before the partition has its tree gives the delay of an unbuffered
# clock net, longer than a period, which no tree at the top can balance. The partitions
# are then balanced at their clock pins.
set insertion_option {}
if {$insertion eq "none" || $insertion > 1250} {
  set insertion_option -no_insertion_delay
  puts "hsscch_detector: partition insertion left out of the balance"
}

# Build the tree over the top's registers and the partitions' clock pins
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$insertion_option

# The register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Clock each bank by a buffer of its own beside the leaf buffer of the request register that
# drives its enable. On the leaf net itself, the RAM's clock pin slowed the register's clock edge
# (75 ps of slew at TT) and arrived up to 60 ps after the registers.
set db [ord::get_db]
set block [ord::get_db_block]
set bank_clock_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach bank $banks {
  set register [driving_register [$bank findITerm ce_in]]
  if {$register eq "NULL"} {
    error "no register drives the enable of [$bank getName]"
  }
  set leaf [[$register findITerm CLK] getNet]
  set source $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set clk [$bank findITerm clk]
  set buffer [odb::dbInst_create $block $bank_clock_master bank_clock_buffer$index]
  set net [odb::dbNet_create $block bank_clock$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clk connect $net
  set box [$clk getBBox]
  $buffer setLocation [expr {[$box xMin] - 2000}] [expr {[$box yMin]}]
  $buffer setPlacementStatus PLACED
  puts "hsscch_detector: [$bank getName] clocked by [$buffer getName] from [$source getName], beside [$register getName]"
  incr index
}

# Time with the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree 4_1_cts_built

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_placed_timing 4_1_cts
report_hold_timing 4_1_cts
report_pair_timing 4_1_cts
report_clock_tree 4_1_cts
report_design_area

# Tie the tree and repair buffers to the supplies
connect_supplies

save_stage 4_1_cts
