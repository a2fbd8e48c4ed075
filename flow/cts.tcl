source $::env(FLOW_DIR)/common.tcl

# Repair sees both corners, so that hold is fixed at slow and fast together.
set corners {slow fast}
read_stage 3_place.odb $corners
set_layers
set block [ord::get_db_block]

read_flow_constraints
set_dont_use $dont_use
set direct [direct_nets]
if {[llength $direct]} { set_dont_touch $direct }

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Leaves take eight sinks at
# most, and the trunk is buffered every 200 um so that no branch point drives
# more than eight buffers. At 100 um the partition's trunk took 0.35 ns more
# insertion delay for the same spread, which the top then had to match.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200
set_propagated_clock [all_clocks]
split_clock_fanout
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which the
# SDC finds only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_flow_constraints
check_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt

# REPAIR
# Hold repair works to 0.1 ns, because the extracted wires of the routed
# layout move hold by a few tens of picoseconds either way. The profile
# macros want up to 1 ns of hold on their inputs at slow, so most of the
# delay cells go in front of their pins.
# A level may leave hold to the global route stage, where its clock nets
# have routes (cts_hold_repair 0). At the top the estimate here misjudged the
# clock branches by up to 1 ns, and delay cells placed on that estimate broke
# setup once the branches moved.
repair_design_all
repair_timing -setup -setup_margin 0.1 -repair_tns 100
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
}
if {[catch {detailed_placement} message]} {
  write_db $build/4_cts-failed.odb
  error $message
}
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  detailed_placement
}
check_placement -verbose

# CHECKS
check_constraints
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts $corners

write_stage 4_cts.odb
