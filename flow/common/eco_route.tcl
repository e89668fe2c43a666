# Routed-database ECO rounds at the top: sessions of a round and its detailed route
#
# The partition's rounds of this release run without these: their inputs are those that the
# release run built the partition with.

# Sessions of a round
# After a round's repair the detailed router can stop with DRT-1231, a pin without an access
# point, on a net that the round did not touch. In the release runs of 1.0.1 and 1.1 it stopped
# in its third pass at the top (819 nets to route) on a scan input and, with that net routed
# again, on the scan enable of the next flop of the same counter, and in its first pass in the
# partition (15 nets to route) on a scan enable pin. The router keeps its own copy of the design
# between calls in one session: at the top, a third call after two that had stopped left 478
# shorts that none of its passes touched. So the round runs again from its start in a new
# session, with the detailed wires of the nets around each such pin dropped before the route
# (eco_detailed_route). The session that make starts runs the tries one after the other and
# loads no database itself.
#
# script: the round's script; access_file: where the tries list the pins without access points;
# tries: sessions at most; options: more openroad options for each try, such as its -log, with
# SESSION for the try's number
proc eco_round_sessions {script access_file tries options} {
  file delete -force $access_file
  for {set try 1} {$try <= $tries} {incr try} {
    set before [llength [eco_access_pins $access_file]]
    puts "eco: session $try of the round"
    set status [catch {exec env ECO_ROUND_SESSION=$try openroad -no_init -no_splash -exit \
      -threads [ord::thread_count] {*}[string map [list SESSION $try] $options] $script \
      >@ stdout 2>@ stderr} message]
    if {!$status} {
      return
    }
    if {[llength [eco_access_pins $access_file]] <= $before} {
      error "eco: session $try of the round failed: $message"
    }
    puts "eco: session $try stopped on a pin without an access point, the round runs again"
  }
  error "eco: the round stopped $tries times on pins without access points"
}

# Pins listed in an access file, none if there is no file
proc eco_access_pins {access_file} {
  if {![file exists $access_file]} {
    return {}
  }
  set file [open $access_file]
  set pins [split [string trim [read $file]] \n]
  close $file
  return $pins
}

# Detailed route of one session of a round
# The detailed wires of every signal net, clock nets left out, of the cells within 1.5 um of each
# pin listed by the round's earlier sessions are dropped first, so that those nets are routed
# again with the rest. When the router stops with DRT-1231, the pins that it names are added to
# the list and the session stops, for eco_round_sessions to run the round again. A pin that is
# named again, or any other error, stops the round.
#
# block: the database block; access_file: the round's list of pins; args: detailed_route's
# arguments. Returns the names of the untouched nets that were routed again.
proc eco_detailed_route {block access_file args} {
  set listed [eco_access_pins $access_file]
  set dropped {}
  foreach pin $listed {
    set inst [[eco_pin_iterm $block $pin] getInst]
    foreach net [eco_nets_around $block $inst 1.5] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend dropped [$net getName]
    }
  }
  set dropped [lsort -unique $dropped]
  if {[llength $listed]} {
    puts "eco: [llength $dropped] nets of the cells within 1.5 um of [llength $listed] pins without\
      access points in earlier sessions routed again"
  }
  utl::teeStringBegin
  set status [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$status} {
    return $dropped
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin in $listed} {
      error "eco: pin $pin has no access point, though the nets around it were routed again"
    }
    # The pin must be in the database, or the next session could not route around it
    eco_pin_iterm $block $pin
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco: detailed route stopped: $message"
  }
  set file [open $access_file a]
  puts $file [join $pins \n]
  close $file
  error "eco: DRT-1231 at [join $pins { }]: the round runs again in a new session"
}

# Signal nets, clock nets left out, of the cells whose outline lies within margin um of a cell's
proc eco_nets_around {block inst margin} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pad [expr {round($margin * $dbu)}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $pad}]
  set y0 [expr {[$box yMin] - $pad}]
  set x1 [expr {[$box xMax] + $pad}]
  set y1 [expr {[$box yMax] + $pad}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The pin named as the router names it (INSTANCE/PIN, brackets escaped)
proc eco_pin_iterm {block pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    error "eco: no instance in the pin name $pin"
  }
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "eco: no pin $term on $inst_name"
  }
  return $iterm
}
