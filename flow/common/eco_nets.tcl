# Routed-database ECO helpers

# Each signal net's pins with their instance locations, to find what a repair touched
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A resized cell has its pins elsewhere; a threshold-voltage twin has the same layout
      regsub {_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
    }
    # Count the ports too: a buffer put in at a port moves the port to a new net
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Drop the detailed wires of nets that are new or whose pins changed or moved,
# so that the incremental global route and the detailed router route them again
proc destroy_changed_wires {block before} {
  set after [net_signatures $block]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
