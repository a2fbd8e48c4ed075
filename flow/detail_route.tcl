source $::env(FLOW_DIR)/common.tcl

read_stage 5_1_groute.odb slow
set_layers
set block [ord::get_db_block]

set ::clock_tree_built 1
read_flow_constraints

# DETAILED ROUTE AND ANTENNAS
source $flow/routing.tcl
lassign [route_with_antennas $build/reports/route_drc.rpt $build/reports/route_antennas.txt] violations antennas rounds

global_connect
check_placement -verbose
write_stage 5_2_route.odb

# REPORTS
extract_wires $build/5_2_route {slow fast} slow
report_stage route slow
set file [open $build/reports/route.txt a]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file
puts "route: $violations router violations, $antennas antenna violations after $rounds repair rounds"
