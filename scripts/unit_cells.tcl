# Top-level cells by unit, outside the flow
#
# usage: yosys -c scripts/unit_cells.tcl, after make synth-hsscch_detector

yosys -import

# Find the design that the flow elaborated
set build [expr {[info exists ::env(HSSCCH_BUILD)] ? $::env(HSSCCH_BUILD) : "build/hsscch_detector"}]
set rtlil $build/results/1_1_yosys_canonicalize.rtlil
if {![file exists $rtlil]} {
  puts stderr "unit_cells: $rtlil not found, run make synth-hsscch_detector first"
  exit 1
}

# Use the libraries and kept-out cells of the top's synthesis
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set liberty_args {}
foreach lib {
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  fakeram7_64x21.lib
} {
  lappend liberty_args -liberty $lib_dir/$lib
}
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $cell
}

# Read the design
puts "unit_cells: reading $rtlil"
read_rtlil $rtlil
hierarchy -check -top hsscch_detector

# Synthesize without flattening
puts "unit_cells: synthesizing with the hierarchy kept"
synth -top hsscch_detector

# Map flops and logic at 1,250 ps
puts "unit_cells: mapping to the LVT cells at SS"
dfflibmap {*}$liberty_args {*}$dont_use_args
abc -D 1250 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Count the cells of every module
puts "unit_cells: cells by unit"
set out_dir [expr {[info exists ::env(UNIT_CELLS_OUT)] ? $::env(UNIT_CELLS_OUT) : "build/unit_cells"}]
file mkdir $out_dir
tee -o $out_dir/unit_cells.txt stat -top hsscch_detector {*}$liberty_args
puts "unit_cells: written to $out_dir/unit_cells.txt"
