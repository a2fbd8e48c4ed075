source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
read_stage $stage.odb $corner
set_layers

# The view is written from the functional SDC without its driving cells, in a
# session with this corner alone, so that no other corner's clock-to-output
# leaks into it. Once the tree is built its latency is in every arc.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints constraints/$design.func.sdc
if {$stage in {5_2_route 6_final}} {
  extract_wires $build/$stage $corner $corner
} else {
  estimate_parasitics -placement
}

# The model would count a source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
