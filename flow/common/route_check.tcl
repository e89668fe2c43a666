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
