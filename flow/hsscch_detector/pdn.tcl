# hsscch_detector power grid

source [file dirname [info script]]/setup.tcl
load_stage 2_3_pin_place

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M7, then M8 and M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 and M9 at half the partition's strap pitch: at 21.6 um the drop from the M9 pins to the
# partitions' M7 pins was 2.46% against the top's 2% share
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the vias above M6 as the rule deck wants; pdngen's default arrays are too dense there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Decoder partitions: their M7 supply pins join the M8 straps that cross them. The halo keeps the
# core grid's straps out of the partitions' outlines. The channels beside the partitions are
# 1.37 to 1.44 um wide and hold no rows, while an M7 pair takes 1.31 um: without a halo an M7
# strap ran along u_decoder0's east edge 0.34 um inside it and M6 stubs entered it by up to
# 0.96 um, and the sign-off trace found VDD shorted to the partition's inside; with a halo of
# 0.3 um pdngen still fitted an M7 strap 0.12 um into it. A halo of 1.5 um east and west covers
# the channels whole, so no core strap is drawn in them.
define_pdn_grid -name decoders -macro -cells viterbi_decoder -voltage_domains CORE -halo {1.5 0.3 1.5 0.3}
add_pdn_connect -grid decoders -layers {M7 M8} -cut_pitch 0.078

# Banks: their M4 supply pins get M5 straps, which join the core's M6 straps
define_pdn_grid -name banks -macro -cells fakeram7_64x21 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_partition_keepout


save_stage 2_4_pdn
