source $::env(FLOW_DIR)/common.tcl

read_stage 5_4_mend.odb slow
set_layers
set block [ord::get_db_block]

# FILL
# Plain filler only, because the kit's decap cells break M1.b beside some
# neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

write_stage 6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/6_final.v
