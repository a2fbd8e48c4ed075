source $::env(FLOW_DIR)/common.tcl

foreach {block views} $block_views {
  if {![file exists [dict get $views slow]]} { utl::error FLW 60 "$block has no slow timing view" }
}
read_stage 2_5_grid.odb slow
set_layers
set block [ord::get_db_block]

# CONSTRAINTS
# The scan data inputs are still open here, so the endpoints are checked
# once the chains are stitched.
read_flow_constraints
set_dont_use $dont_use

# TIES AND PORT BUFFERS
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# Partial blockages shape global placement only. The detailed placer would
# treat them as full and empty them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

write_stage 3_1_global.odb
