# Routed layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Find the spare cells by the plan's name prefix
set plan [file join [file dirname [info script]] spares.json]
set file [open $plan]
set text [read $file]
close $file
if {![regexp {"prefix"\s*:\s*"([^"]+)"} $text -> prefix]} {
  error "no spare cell prefix in $plan"
}
set spares 0
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $prefix $name] == 0} {
    gui::highlight_inst $name 3
    if {[string match *_tie $name]} {
      incr ties
    } else {
      incr spares
    }
  }
}

# Show cells, macros and the wires up to M7; the top's M8 and M9 grid would hide the rest
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Name the spare cells' colour (highlight group 3, magenta) in a band above the die
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set band [expr {0.05 * max($width, $height)}]
add_label -position [list [expr {0.02 * $width}] [expr {$height + $band / 2}]] -anchor "left center" \
  -color magenta -size 14 "spare cells ($spares spares, $ties tie cells)"
save_image -area [list 0 0 $width [expr {$height + $band}]] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG), $spares spare cells and $ties tie cells in magenta"
