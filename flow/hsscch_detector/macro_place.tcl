# hsscch_detector macro placement

source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site 0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Share of a master's width at which the centre of some of its pins lies
proc pin_share {master pattern} {
  set total 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$total / $count / [$master getWidth]}]
}

# Decoders in a row on the south edge, with equal channels between them and at both ends
set decoders [instances_of viterbi_decoder]
set decoder_master [[lindex $decoders 0] getMaster]
set decoder_width [microns [$decoder_master getWidth]]
set decoder_height [microns [$decoder_master getHeight]]
set decoder_count [llength $decoders]
set channel [expr {($core_right - $core_left - $decoder_count * $decoder_width) / ($decoder_count + 1)}]
if {$channel < 1.08} {
  error "decoders of $decoder_width um leave channels of $channel um"
}

# Turn each copy so that its fetch pins lie nearest the banks, which sit over the middle
set bank_centre [expr {($core_left + $core_right) / 2.0}]
set fetch_share [pin_share $decoder_master fetch_*]
set index 0
foreach decoder $decoders {
  set x [snap [expr {$core_left + $channel + $index * ($decoder_width + $channel)}] $site]
  set plain [expr {abs($x + $fetch_share * $decoder_width - $bank_centre)}]
  set mirrored [expr {abs($x + (1.0 - $fetch_share) * $decoder_width - $bank_centre)}]
  set orient [expr {$mirrored + 1.0 < $plain ? "MY" : "R0"}]
  place_macro -macro_name [$decoder getName] -location [list $x $core_bottom] -orientation $orient
  $decoder setPlacementStatus FIRM
  puts "hsscch_detector: [$decoder getName] at $x $core_bottom $orient"
  incr index
}

# Banks in pairs along the north edge, one pair in the middle of each quarter of the core.
# Banks 2c and 2c+1 serve carrier c and turn their pins towards each other, so that the bank
# logic sits between them. All eight in one row over the middle took 13.5 um of the band's
# height there, and the band of the 64% split overflowed under them by 21,498 tracks.
set banks [instances_of fakeram7_64x21]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pair_pitch [expr {$decoder_width / ([llength $banks] / 2)}]
set quarter [expr {($core_right - $core_left) / ([llength $banks] / 2)}]
set bank_y [expr {$core_bottom + floor(($core_top - $core_bottom - $bank_height) / 0.27) * 0.27}]
if {$bank_y < $core_bottom + $decoder_height + 0.5} {
  error "banks at $bank_y um overlap the decoders"
}
set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {ceil(($core_left + ($pair + 0.5) * $quarter - $pair_pitch / 2.0) / $site) * $site}]
    set orient MY
  } else {
    set x [expr {floor(($core_left + ($pair + 0.5) * $quarter + $pair_pitch / 2.0 - $bank_width) / $site) * $site}]
    set orient R0
  }
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orient
  $bank setPlacementStatus FIRM
  puts "hsscch_detector: [$bank getName] at $x $bank_y $orient"
  incr index
}

# Cut rows around the macros and add well taps.
# One pass of cut_rows leaves rows where the halos of a bank and a decoder overlap,
# so a second pass cuts what the first one left.
set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16
tapcell -distance 25 -row_min_width 2.16 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_macro_place
