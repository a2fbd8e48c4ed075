source $::env(FLOW_DIR)/common.tcl

read_stage $::env(STAGE).odb slow
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/$::env(STAGE).v
