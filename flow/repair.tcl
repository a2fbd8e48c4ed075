source $::env(FLOW_DIR)/common.tcl

read_stage 3_2_stitch.odb slow
set_layers
set block [ord::get_db_block]

# CONSTRAINTS
read_flow_constraints
check_constraints
set_dont_use $dont_use
estimate_parasitics -placement

# REPAIR
repair_design_all
# A margin of 0.1 ns covers what legalization and the wires of a buffered
# net take back after repair.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement

# Legalization moves the upsized cells off their spots, and their wires can
# take back more than the margin. One more round repairs what it lost.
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

# REPORTS
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set file [open $build/reports/place.txt w]
puts $file "cells $cells"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "wns_ns %.3f" $wns]
puts $file [format "tns_ns %.3f" $tns]
close $file
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $build/reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
puts [format "place: WNS %.3f ns, TNS %.2f ns, %d cells, %.0f um2" $wns $tns $cells $cell_area]

write_stage 3_place.odb
