# hsscch_detector layout picture

source [file dirname [info script]]/setup.tcl
read_db $build/results/3_3_detail_place.odb
set block [ord::get_db_block]

# Find the spare cells by the plan's name prefix
set plan [file join [file dirname [info script]] .. common spares.json]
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

# Show cells, macros and the supply grid up to M7 over the whole die
set die [$block getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Name the spare cells' colour (highlight group 3, magenta) in a band above the die
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set band [expr {0.05 * $width}]
add_label -position [list [expr {0.02 * $width}] [expr {$height + $band / 2}]] -anchor "left center" \
  -color magenta -size 14 "spare cells ($spares spares, $ties tie cells)"
file mkdir $build/reports
save_image -area [list 0 0 $width [expr {$height + $band}]] -width 1200 $build/reports/3_3_detail_place.png
puts "hsscch_detector: wrote $build/reports/3_3_detail_place.png, $spares spare cells and $ties tie cells in magenta"
