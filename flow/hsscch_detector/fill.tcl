# hsscch_detector filler cells

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_3_eco

# Fill every gap in the rows and tie the fillers to the supplies
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
connect_supplies
check_placement -verbose

save_stage 5_4_fill
