# Clock tree insertion, skew and slew

source [file dirname [info script]]/timing_setup.tcl

# Targets in ps at every corner (Floorplan, section Clock budget)
# The decoder's skew is the 20 ps that the add-compare-select loop allows for it. The whole
# design's insertion is held to 400 ps, so that the derates cost a path between the levels
# about 40 ps. Every sink within 30 ps of one common mean gives 60 ps of skew over the whole
# design. The top's spine takes about 120 ps to a partition pin, which leaves the decoder
# 260 ps behind its pin once the margins and the top's spread are kept, and 270 ps alone, where
# the constraints' BUFx4 drives its port in place of the top's BUFx12. The slew bounds
# are the plan's, well below the Liberty limits, so that no clock wire is left unbuffered.
set targets [dict create \
  viterbi_decoder {skew 20 insertion 270 slew 60} \
  hsscch_detector {skew 60 insertion 400 slew 80}]

# Read the spare cell prefix from the plan
# Spare flops are sinks like any register, balanced with their region's registers, and are
# counted apart in the report only.
set plan [file join [file dirname [info script]] .. flow common spares.json]
need_file $plan
set file [open $plan]
set text [read $file]
close $file
if {![regexp {"prefix"\s*:\s*"([^"]+)"} $text -> spare_prefix]} {
  fail "no spare cell prefix in $plan"
}

# Register clock pins, macros included
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}

# Walk the core clock tree from its port through buffers, inverters and clock gates
set tree_pins {}
set sinks {}
set stray {}
set gated [dict create]
set root [get_nets -quiet core_clk]
if {![llength $root]} {
  fail "no net core_clk at the clock port"
}
set frontier [list [list $root 0]]
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net behind_gate
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_hierarchical]} {
      set inside [get_nets -quiet $name]
      if {![llength $inside]} {
        fail "no net inside $name"
      }
      lappend frontier [list $inside $behind_gate]
      continue
    }
    lappend tree_pins $load
    if {[dict exists $sink_pins $name]} {
      lappend sinks $load
      dict set gated $name $behind_gate
      continue
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set through $behind_gate
    } elseif {[get_property $cell is_clock_gate]} {
      set through 1
    } else {
      lappend stray $name
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] && $next ne "NULL"} {
        lappend tree_pins $output
        lappend frontier [list $next $through]
      }
    }
  }
}
set spare_sinks {}
foreach pin $sinks {
  if {[string first $spare_prefix [get_name [get_cells -of_objects $pin]]] == 0} {
    lappend spare_sinks $pin
  }
}
puts "clock tree: [llength $sinks] sinks ([llength $spare_sinks] of them spare flops), [llength $tree_pins] pins on the tree"
if {![llength $sinks]} {
  fail "core_clk reaches no register"
}
if {[llength $stray]} {
  fail "core_clk reaches [llength $stray] pins that are neither clock pins nor tree cells: [lrange $stray 0 9]"
}
set unreached [expr {[llength [all_registers -clock_pins -clock core_clk]] - [llength $sinks]}]
if {$unreached} {
  fail "$unreached core_clk register clock pins lie off the tree walked from the port"
}

# Group of a sink
# At the top, each decoder copy's registers are reached through its clock pin, so their
# arrival is the top's arrival at that pin plus the copy's own tree.
proc sink_group {pin} {
  global level decoders gated
  set name [get_full_name $pin]
  set ram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
  set prefix ""
  foreach decoder $decoders {
    if {[string first $decoder/ $name] == 0} {
      set prefix "$decoder "
    }
  }
  if {$level eq "hsscch_detector" && $prefix eq ""} {
    return [expr {$ram ? "banks" : "top registers"}]
  }
  if {$ram} {
    return "${prefix}survivor RAMs"
  }
  if {[dict get $gated $name]} {
    return "${prefix}gated registers"
  }
  return "${prefix}free registers"
}

# Read the arrival at every sink
set arrivals [dict create]
set spare_arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict lappend arrivals [sink_group $pin] $arrival
  if {$pin in $spare_sinks} {
    lappend spare_arrivals $arrival
  }
}

# Count, first, last and mean of a list of arrivals
proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
}

# Report each group and the whole tree
# Arrivals are the latest rising edge at the pin, late derate included.
set report_path $out/clock_tree.$level.$mode.$corner.txt
set report [open $report_path w]
puts $report "Clock tree of $level, $mode mode, $corner corner"
puts $report ""
puts $report [format "%-32s %6s %9s %9s %9s %9s" group sinks "first ps" "last ps" "mean ps" "skew ps"]
set all {}
foreach group [lsort -dictionary [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  lassign [summary $values] count first last mean
  puts $report [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f" $group $count $first $last $mean [expr {$last - $first}]]
  lappend all {*}$values
}
lassign [summary $all] count first last mean
set skew [expr {$last - $first}]
set insertion $last
puts $report [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f" "all sinks" $count $first $last $mean $skew]
if {[llength $spare_arrivals]} {
  lassign [summary $spare_arrivals] spare_count spare_first spare_last spare_mean
  puts $report [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f" "spare flops, counted above" $spare_count \
    $spare_first $spare_last $spare_mean [expr {$spare_last - $spare_first}]]
}

# Compare the means that the port budgets of the two levels count from
if {[llength $decoders]} {
  set inside {}
  dict for {group values} $arrivals {
    if {[string match "u_*" $group]} {
      lappend inside {*}$values
    }
  }
  if {[dict exists $arrivals "top registers"] && [llength $inside]} {
    set top_mean [lindex [summary [dict get $arrivals "top registers"]] 3]
    set inside_mean [lindex [summary $inside] 3]
    puts $report [format "%-32s %9.1f ps (top registers %.1f, partitions' sinks %.1f)" "difference of the means" \
      [expr {$top_mean - $inside_mean}] $top_mean $inside_mean]
  }
}

# Split each copy's arrivals at the top's leaf driver of its clock pin, whose wire to the
# partition pin counts with the copy
if {[llength $decoders]} {
  puts $report ""
  puts $report [format "%-12s %-28s %10s %22s" decoder "top leaf driver" "arrival ps" "driver to sinks ps"]
}
foreach decoder $decoders {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $decoder/core_clk]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "no single driver of $decoder/core_clk"
  }
  set top_arrival [get_property $driver arrival_max_rise]
  set own {}
  foreach group [dict keys $arrivals] {
    if {[string first "$decoder " $group] == 0} {
      foreach value [dict get $arrivals $group] {
        lappend own [expr {$value - $top_arrival}]
      }
    }
  }
  lassign [summary $own] count first last mean
  puts $report [format "%-12s %-28s %10.1f %10.1f to %7.1f" $decoder [get_full_name $driver] $top_arrival $first $last]
}

# Read the Liberty slew limit of every pin of the tree
# The constraints set no clock-path transition limit, so the Liberty max_transition binds.
set limits [dict create]
set nets [dict create]
foreach pin $tree_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL"} {
    dict set nets [get_full_name $net] $net
  }
}
dict for {name net} $nets {
  set text [captured [list report_check_types -max_slew -verbose -net $net -max_count 100000]]
  foreach line [split $text \n] {
    regexp {^Pin (\S+) [v^]} $line -> pin_name
    if {[regexp {^max slew\s+([-0-9.]+)} $line -> limit]} {
      dict set limits $pin_name $limit
    }
  }
}

# Read the RAMs' default limit from their Liberty files
# OpenSTA applies no library default to a RAM's clock pin, so the checks above leave it out.
foreach ram $rams {
  set file [open $library/$ram.lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
    fail "no default_max_transition in ns in $library/$ram.lib"
  }
  set ram_limit($ram) [expr {$limit * 1000.0}]
}

# Measure the slew at every pin of the tree
set slews {}
set unchecked 0
foreach pin $tree_pins {
  set name [get_full_name $pin]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $limits $name] || [info exists ram_limit($cell)]} {
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : $ram_limit($cell)}]
    set margin [expr {$limit - $slew}]
  } else {
    set limit none
    set margin none
    incr unchecked
  }
  lappend slews [list $slew $limit $margin $name $cell]
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst_margin none
foreach entry $slews {
  set margin [lindex $entry 2]
  if {$margin ne "none" && ($worst_margin eq "none" || $margin < $worst_margin)} {
    set worst_margin $margin
  }
}
set worst_slew [lindex $slews 0 0]

puts $report ""
puts $report [format "Clock-path slew at %d pins: worst %.1f ps, least margin to Liberty max_transition %s ps, %d pins without a limit" \
  [llength $slews] $worst_slew [expr {$worst_margin eq "none" ? "none" : [format %.1f $worst_margin]}] $unchecked]
# Worst slew by kind of pin
# The partition's clock pin is judged at the cells that its net drives inside the partition, in
# each copy at the top.
set port_loads [dict create]
if {$level eq "viterbi_decoder"} {
  set port_nets [list $root]
} else {
  set port_nets {}
  foreach decoder $decoders {
    set inside [get_nets -quiet $decoder/core_clk]
    if {![llength $inside]} {
      fail "no net inside $decoder/core_clk"
    }
    lappend port_nets $inside
  }
}
foreach net $port_nets {
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict set port_loads [get_full_name $load] 1
  }
}
if {![dict size $port_loads]} {
  fail "no load on the partition's clock pin"
}
proc pin_kind {name cell} {
  global port_loads
  if {[dict exists $port_loads $name]} {
    return "partition clock pin"
  }
  if {[string match fakeram* $cell]} {
    return "RAM clock pins"
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return "buffers and inverters"
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $cell]} {
    return "register clock pins"
  }
  return "other"
}
set kinds [dict create]
foreach entry $slews {
  lassign $entry slew limit margin name cell
  set kind [pin_kind $name $cell]
  if {$kind eq "other"} {
    fail "clock-path pin $name of $cell is of no known kind"
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list 0 $slew $name]
  }
  dict set kinds $kind [lreplace [dict get $kinds $kind] 0 0 [expr {[lindex [dict get $kinds $kind] 0] + 1}]]
}
puts $report ""
puts $report [format "%-24s %6s %9s  %s" "kind of pin" pins "worst ps" "at"]
foreach kind {"partition clock pin" "buffers and inverters" "clock gates" "RAM clock pins" "register clock pins"} {
  if {[dict exists $kinds $kind]} {
    lassign [dict get $kinds $kind] count worst name
    puts $report [format "%-24s %6d %9.1f  %s" $kind $count $worst $name]
  } else {
    puts $report [format "%-24s %6d %9s  %s" $kind 0 none -]
  }
}

puts $report ""
puts $report [format "%8s %8s %8s  %-24s %s" "slew ps" "limit" "margin" cell pin]
foreach entry $slews {
  lassign $entry slew limit margin name cell
  if {$limit ne "none"} {
    set limit [format %.1f $limit]
    set margin [format %.1f $margin]
  }
  puts $report [format "%8.1f %8s %8s  %-24s %s" $slew $limit $margin $cell $name]
}
close $report

# Judge the targets
set target [dict get $targets $level]
set failures 0
puts [format "clock tree: %s %s %s: insertion %.1f ps (target %d), skew %.1f ps (target %d), worst slew %.1f ps (target %d), margin %s ps" \
  $level $mode $corner $insertion [dict get $target insertion] $skew [dict get $target skew] $worst_slew \
  [dict get $target slew] [expr {$worst_margin eq "none" ? "none" : [format %.1f $worst_margin]}]]
if {$insertion > [dict get $target insertion]} {
  puts [format "FAIL: insertion delay %.1f ps over the target of %d ps" $insertion [dict get $target insertion]]
  incr failures
}
if {$skew > [dict get $target skew]} {
  puts [format "FAIL: skew %.1f ps over the target of %d ps" $skew [dict get $target skew]]
  incr failures
}
if {$worst_slew > [dict get $target slew]} {
  puts [format "FAIL: clock slew %.1f ps at %s over the target of %d ps" $worst_slew [lindex $slews 0 3] [dict get $target slew]]
  incr failures
}
puts "clock tree: report in $report_path"
if {$failures} {
  exit 1
}
puts "PASS: clock tree of $level, $mode mode, $corner corner"
