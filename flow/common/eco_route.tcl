# Detailed route of a routed-database ECO round at the top
#
# After a round's repair the detailed router can stop in its first pass with DRT-1231, a pin
# without an access point, on a net that the round did not touch: in the release runs of 1.0.1
# and 1.1 the top's round 1 stopped on a scan input (819 nets to route) and the partition's
# round 1 on a scan enable pin (15 nets to route). The round then drops that net's detailed
# wires too and runs the router again, with the net among those to route. A pin that still has
# no access point once its net has been routed again, or any other error, stops the round.
# The partition's rounds of this release route without it: their inputs are those that the
# release run built the partition with.
#
# block: the database block; tries: how many times the router may run; args: detailed_route's
# arguments. Returns the names of the untouched nets that were routed again.
proc eco_detailed_route {block tries args} {
  set dropped {}
  for {set try 1} {$try <= $tries} {incr try} {
    utl::teeStringBegin
    set status [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$status} {
      puts "eco: detailed route ended on try $try, [llength $dropped] untouched nets routed again\
        ([join $dropped { }])"
      return $dropped
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      error "eco: detailed route stopped: $message"
    }
    foreach pin $pins {
      set net [eco_pin_net $block $pin]
      set name [$net getName]
      if {$name in $dropped} {
        error "eco: pin $pin has no access point, though its net $name was routed again"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend dropped $name
      puts "eco: DRT-1231 at $pin on try $try: detailed wires of $name dropped, route again"
    }
  }
  error "eco: detailed route stopped $tries times on pins without access points ([join $dropped { }])"
}

# The net of a pin named as the router names it (INSTANCE/PIN, brackets escaped)
proc eco_pin_net {block pin} {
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
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: pin $pin has no net"
  }
  return $net
}
