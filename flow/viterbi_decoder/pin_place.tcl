# Port placement on the north edge

source $::env(PROJECT_ROOT)/flow/common/open_level.tcl
open_level $::env(RESULTS_DIR)/2_2_macros.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Group the signal ports by interface, in pin order along the edge
set interfaces {job fetch report scan clock}
foreach interface $interfaces {
    set ports($interface) {}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(job|fetch|report|scan)_} $name -> interface]} {
        lappend ports($interface) $name
    } elseif {$name in {core_clk core_rst_n}} {
        lappend ports(clock) $name
    } else {
        error "port $name belongs to no interface"
    }
}

# Sort each interface by signal, with bus bits in index order
proc port_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        return [format "%s %05d" $base $index]
    }
    return [format "%s %05d" $name 0]
}
set order {}
foreach interface $interfaces {
    set keyed [lmap name $ports($interface) {list [port_key $name] $name}]
    foreach entry [lsort -index 0 $keyed] {
        lappend order [lindex $entry 1]
    }
}

# Put the clock port in the middle of the edge, so that every copy's tree starts at its centre
# whatever its orientation at the top
set order [lsearch -all -inline -not -exact $order core_clk]
set order [linsert $order [expr {([llength $order] + 1) / 2}] core_clk]

# Spread the ports over the north edge on the pin layer's tracks
set layer [[ord::get_db_tech] findLayer $::env(VITERBI_PIN_LAYER)]
set tracks [[$block findTrackGrid $layer] getGridX]
set step [expr {[llength $tracks] / ([llength $order] + 1)}]
set first [expr {([llength $tracks] - $step * ([llength $order] - 1)) / 2}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_depth [expr {4 * $pin_width}]
set y [expr {double([$die yMax]) / $dbu}]
set index 0
foreach name $order {
    set x [expr {double([lindex $tracks [expr {$first + $index * $step}]]) / $dbu}]
    place_pin -pin_name $name -layer $::env(VITERBI_PIN_LAYER) -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary -placed_status
    incr index
}
set pitch [expr {$step * ([lindex $tracks 1] - [lindex $tracks 0])}]
puts [format "placed %d ports on %s, %.3f um apart" [llength $order] $::env(VITERBI_PIN_LAYER) \
    [expr {double($pitch) / $dbu}]]

write_db $::env(RESULTS_DIR)/2_3_pins.odb
