# Spare flops after the clock tree

set ::spare_plan_file [file join [file dirname [file normalize [info script]]] spares.json]

# Make the spare flops dont_touch once the tree builder has connected their clock pins, so that
# no later repair resizes, moves or removes them. The prefix is the plan's.
proc mark_spare_flops {} {
  set plan [open $::spare_plan_file]
  set text [read $plan]
  close $plan
  if {![regexp {"prefix": "([^"]+)"} $text -> prefix]} {
    error "spare_flops: no prefix in spares.json"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spare flops: $count made dont_touch"
}
