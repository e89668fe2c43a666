# Clock tree and timing repair

source $::env(PROJECT_ROOT)/flow/viterbi_decoder/corners.tcl
source $::env(PROJECT_ROOT)/flow/common/slvt_swap.tcl
set corners {slow fast}
open_corners $corners $::env(RESULTS_DIR)/3_place.odb $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed, not at the platform's average layer
set_wire_rc -clock -layer M5

# Take the RAM clock pins off the tree builder's macro tree
set ram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ram_pins $pin
        $pin disconnect
    }
}

# Build the tree behind the clock gate from the clock port
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(VITERBI_CLOCK_BUFFERS) -root_buf [lindex $::env(VITERBI_CLOCK_BUFFERS) end]

# Centre of an instance or pin box in dbu
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output net of an instance, or NULL
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# Output terminal that drives a net, or NULL
proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Sort the tree's nets into leaf nets, which drive only register clock pins and dummy loads,
# and branch nets, which drive other tree buffers
proc tree_nets {block} {
    set leaves {}
    set branches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set buffers 0
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getInst] getMaster] eq "NULL"} {
                continue
            } elseif {[output_net [$term getInst]] ne "NULL" && [[$term getMTerm] getName] eq "A"} {
                incr buffers
            } elseif {[[$term getMTerm] getName] in {CLK clk}} {
                incr registers
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        if {$buffers} {
            lappend branches $net
        } elseif {$registers} {
            lappend leaves $net
        }
    }
    return [list $leaves $branches]
}

# Nearest net of a list to a point, by the distance to its driver
proc nearest_net {nets x y} {
    set best NULL
    set distance Inf
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [centre [$term getInst]] dx dy
                set d [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set best $net
                }
            }
        }
    }
    return [list $best $distance]
}

# Clock pins of the registers, clock gates left out, as {timing pin, database terminal} pairs
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            lappend pins [list $pin [sta::sta_to_db_pin $pin]]
        }
    }
    return $pins
}

# Move every register that a branch buffer drives to the nearest leaf net
# The tree builder leaves a sink group of one register without a leaf buffer, which put that
# register a whole buffer stage (17.6 ps at SS) ahead of every other sink.
lassign [tree_nets $block] leaves branches
foreach entry [register_clock_pins] {
    set term [lindex $entry 1]
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch -exact $branches $net] < 0} {
        continue
    }
    lassign [centre $term] x y
    lassign [nearest_net $leaves $x $y] leaf distance
    $term disconnect
    $term connect $leaf
    puts [format "%s clock moved from branch net %s to leaf net %s, %.1f um away" \
        [[$term getInst] getName] [$net getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}

# Give each RAM a clock buffer of its own beside its clock pin, on the branch net that feeds the
# nearest leaf buffer. On a register leaf net, the RAM's 25 fF pin slowed that leaf by 12 ps
# and made the RAM and its neighbours the latest sinks.
set ram_buffers {}
foreach pin $ram_pins {
    lassign [centre $pin] x y
    lassign [nearest_net $leaves $x $y] leaf distance
    set leaf_buffer ""
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
            set leaf_buffer [$term getInst]
        }
    }
    set branch [[$leaf_buffer findITerm A] getNet]
    set ram [[$pin getInst] getName]
    set name clkbuf_ram_[llength $ram_buffers]
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - 2 * $dbu}] [expr {$y - $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend ram_buffers $buffer
    puts [format "%s clock from %s on branch net %s, beside leaf buffer %s" $ram $name [$branch getName] \
        [$leaf_buffer getName]]
}

# Drive the clock gate from one buffer at the clock pin
# The tree builder roots the gate's tree beside the gate, at the middle of the core, with two
# BUFx12 in series and the 66.6 um wire from the pin unbuffered. That root saw 58 ps of slew
# and the gate's clock pin 81 ps of arrival at SS. A buffer at the pin drives the wire and the
# gate directly, which brings the gate's output about 40 ps earlier.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set gate_pins {}
set nets [get_nets core_clk]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_clock_gate]} {
            lappend gate_pins [sta::sta_to_db_pin $load]
        } elseif {[get_property $cell is_buffer]} {
            lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
foreach pin $gate_pins {
    set gate_clock $pin
    set removed {}
    while {[set net [$gate_clock getNet]] ne $port_net} {
        set driver [[driver_term $net] getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
            error "clock gate [[$gate_clock getInst] getName] is not behind a chain of buffers from core_clk"
        }
        set gate_clock [$driver findITerm A]
        lappend removed $driver
    }
    set names {}
    foreach buffer $removed {
        set net [output_net $buffer]
        lappend names [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set gate_clock $pin
    lassign [centre $port] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_port]
    $buffer setLocation [expr {$x - $dbu}] [expr {$y - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block clknet_port]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $gate_clock connect $net
    puts [format "%s clock from clkbuf_port at the pin, in place of %s" [[$gate_clock getInst] getName] [join $names " "]]
}

# Legalize the tree buffers
detailed_placement

# Read the constraints again with the tree built, so that clock arrivals are propagated
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

# Latest arrival and worst slew at SS over a list of sink pins
proc sink_timing {pins} {
    set last -Inf
    set slew 0.0
    foreach pin $pins {
        set last [expr {max($last, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return [list $last $slew]
}

# Give a buffer the cell that brings the sinks of a leaf net closest to the target arrival,
# keeping their slew within the limit
proc fit_buffer {buffer pins target cells slew_limit} {
    set best [[$buffer getMaster] getName]
    lassign [sink_timing $pins] arrival
    set error [expr {abs($arrival - $target)}]
    foreach cell $cells {
        replace_cell [$buffer getName] $cell
        lassign [sink_timing $pins] arrival slew
        if {$slew <= $slew_limit && abs($arrival - $target) < $error} {
            set error [expr {abs($arrival - $target)}]
            set best $cell
        }
    }
    replace_cell [$buffer getName] $best
    return $error
}

# Size each leaf buffer so that its sinks arrive at the median leaf arrival
# Around the RAM column the tree builder's branches are uneven, so the leaf buffers' inputs
# spread over about 12 ps at SS. Intra-leaf spread is under 1 ps, so sizing the leaf buffers
# takes up the rest. The second pass follows the load that the first put on the branch nets.
# A buffer still off target then gets its driver sized too where that drives only leaves of
# the same kind, such as the chain to the wake-up registers ahead of the gate.
set leaf_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx10_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set slew_limit 40.0
set sinks [dict create]
foreach entry [register_clock_pins] {
    lassign $entry pin term
    if {[$term getNet] ne "NULL"} {
        dict lappend sinks [$term getNet] $pin
    }
}
set arrivals {}
dict for {leaf pins} $sinks {
    lappend arrivals [lindex [sink_timing $pins] 0]
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "leaf nets: %d, sinks %.1f to %.1f ps at SS before sizing, target %.1f ps" \
    [dict size $sinks] [lindex $arrivals 0] [lindex $arrivals end] $target]

# Nets at and below a clock net, through buffers
proc nets_below {net} {
    set nets [list $net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend nets {*}[nets_below [output_net $inst]]
        }
    }
    return $nets
}

# Take buffers out of the wake-up registers' branch until it lies within half a buffer of the
# target. The tree builder balanced that branch with delay buffers against the gate's old
# root, which the buffer at the pin made about 40 ps faster.
set chain {}
foreach term [$port_net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ne "clkbuf_port"} {
        set buffer [$term getInst]
        while {[string match BUF* [[$buffer getMaster] getName]]} {
            set loads [lsearch -all -inline -not [[output_net $buffer] getITerms] [driver_term [output_net $buffer]]]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            lappend chain $buffer
            set buffer [[lindex $loads 0] getInst]
        }
    }
}
set free_pins {}
foreach net [nets_below [output_net [lindex $chain 0]]] {
    if {[dict exists $sinks $net]} {
        lappend free_pins {*}[dict get $sinks $net]
    }
}
while {[llength $chain]} {
    set arrival [lindex [sink_timing $free_pins] 0]
    set buffer [lindex $chain end]
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$arrival - $target <= $delay / 2} {
        break
    }
    set input [[$buffer findITerm A] getNet]
    set output [output_net $buffer]
    set name [$buffer getName]
    odb::dbInst_destroy $buffer
    foreach term [$output getITerms] {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
    puts [format "wake-up registers at %.1f ps, %.1f ps after the target: %s (%.1f ps) taken out" \
        $arrival [expr {$arrival - $target}] $name $delay]
}
puts [format "wake-up registers at %.1f ps with %d buffers ahead of their branch" [lindex [sink_timing $free_pins] 0] \
    [llength $chain]]
for {set pass 1} {$pass <= 2} {incr pass} {
    set worst 0.0
    dict for {leaf pins} $sinks {
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        set error [fit_buffer $driver $pins $target $leaf_cells $slew_limit]
        if {$error > 3.0} {
            set parent [[[$driver findITerm A] getNet] getITerms]
            set feeder ""
            set fanout 0
            foreach term $parent {
                if {[$term isOutputSignal]} {
                    set feeder [$term getInst]
                } elseif {[output_net [$term getInst]] ne "NULL"} {
                    incr fanout
                }
            }
            if {$feeder ne "" && $fanout <= 2 && [string match BUF* [[$feeder getMaster] getName]]} {
                set error [fit_buffer $feeder $pins $target $leaf_cells $slew_limit]
            }
        }
        set worst [expr {max($worst, $error)}]
    }
    puts [format "leaf sizing pass %d: worst leaf %.1f ps off the target" $pass $worst]
}
detailed_placement

# Hand the tree to a session of its own for the repairs (cts_repair.tcl)
write_db $::env(RESULTS_DIR)/4_1_tree.odb
