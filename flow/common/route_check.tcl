# Routed-database checks

# Stop the flow on any violation in a router report, or when the report is missing
proc check_route_report {path} {
    if {![file exists $path]} {
        error "no router report $path"
    }
    set violations 0
    set shorts 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: *(.*)$} $line -> kind]} {
            incr violations
            if {[string match -nocase *short* $kind]} {
                incr shorts
            }
        }
    }
    close $file
    puts "router report [file tail $path]: $violations violations, $shorts of them shorts"
    if {$violations > 0} {
        error "the route has $violations violations ($shorts shorts), see $path"
    }
}

# Stop on open nets and on antenna violations
proc check_route_complete {antenna_report} {
    if {![design_is_routed]} {
        error "some nets are left unrouted"
    }
    set violations [check_antennas -report_file $antenna_report]
    if {$violations ne "" && $violations > 0} {
        error "$violations nets break the antenna rules, see $antenna_report"
    }
}

# Signal nets named in a router report
proc report_nets {path} {
    set nets {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets [string map {\\ {}} $name]
                }
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

# Rip up the signal nets that the router left in violation and route them again, up to three
# rounds. The router can stall on a few violations for dozens of passes; new guides and a fresh
# start for those nets alone clear them in minutes.
proc reroute_violations {report iterations} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set names [report_nets $report]
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        if {[llength $names] == 0} {
            return
        }
        puts "reroute: round $round, [llength $nets] signal nets in violation"
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    }
}
