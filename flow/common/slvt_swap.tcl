# SLVT swap on setup paths

# Count the standard cells and those in SLVT
proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# Swap the LVT cells of every setup path below the target slack to their SLVT twins, worst paths
# first, until the paths meet the target or the SLVT cells reach the budget share of all cells.
# The twins have the same footprint, so no cell moves.
proc swap_to_slvt {target_ps budget_percent report_path} {
    set block [ord::get_db_block]
    lassign [slvt_share $block] cells slvt
    set limit [expr {int($cells * $budget_percent / 100.0)}]
    set report [open $report_path w]
    puts $report [format "before: WNS %.1f ps, SLVT %d of %d cells (%.2f%%), budget %d (%.1f%%)" \
        [worst_slack -max] $slvt $cells [expr {100.0 * $slvt / $cells}] $limit $budget_percent]
    for {set round 1} {$round <= 6 && $slvt < $limit} {incr round} {
        set swapped 0
        set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
            -slack_max [expr {$target_ps}] -sort_by_slack]
        if {[llength $paths] == 0} {
            break
        }
        foreach path_end $paths {
            foreach pin [[$path_end path] pins] {
                set inst [$block findInst [file dirname [get_full_name $pin]]]
                if {$inst eq "NULL"} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [string match ICG* $base]} {
                    continue
                }
                set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
                if {$twin eq "" || $slvt >= $limit} {
                    continue
                }
                replace_cell [$inst getName] [get_full_name [lindex $twin 0]]
                incr slvt
                incr swapped
            }
        }
        puts $report [format "round %d: %d paths below %.1f ps, %d cells swapped, WNS now %.1f ps" \
            $round [llength $paths] $target_ps $swapped [worst_slack -max]]
        if {$swapped == 0} {
            break
        }
    }
    puts $report [format "after: WNS %.1f ps, SLVT %d of %d cells (%.2f%%)" \
        [worst_slack -max] $slvt $cells [expr {100.0 * $slvt / $cells}]]
    close $report
    puts [string trimright [exec cat $report_path]]
}
