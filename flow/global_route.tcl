source $::env(FLOW_DIR)/common.tcl

set corners {slow fast}
read_stage 4_cts.odb $corners
set_layers
set block [ord::get_db_block]

set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use

# DIODES AT PARTITION EDGES
# The partition's abstract has no antenna areas, so neither level's
# check_antennas sees the part of a net beyond the edge. A diode goes beside
# every gate behind a partition input, and at the top beside every gate that
# a partition drives.
set gates {}
foreach bterm [$block getBTerms] {
  if {$design ne "fld_part" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { lappend gates $iterm } }
}
foreach {partition views} $block_views {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend gates $iterm }
      }
    }
  }
}
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach gate $gates {
  set inst [odb::dbInst_create $block $diode "edge_diode_$index"]
  [$inst findITerm A] connect [$gate getNet]
  $inst setLocation {*}[[$gate getInst] getOrigin]
  $inst setPlacementStatus PLACED
  incr index
}
puts "edge diodes: $index"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} { utl::error FLW 71 "the global route printed no total overflow" }
puts "overflow: $overflow"

# The router's own congestion map, for the picture of this stage. Only a
# session with the GUI can write it.
if {[gui::enabled]} {
  gui::dump_heatmap Routing $build/reports/congestion.csv
} else {
  utl::warn FLW 72 "no GUI in this session, so no congestion map is written"
}
estimate_parasitics -global_routing
report_stage groute $corners
if {$overflow > 0} { utl::error FLW 70 "global route left $overflow overflow" }

# REPAIR
# Timing is repaired on the routed wires, and only what moved is routed again.
estimate_parasitics -global_routing
repair_design_all
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# HOLD AT THE ENDPOINTS
# At the top, repair put its hold cells on nets that also carry long paths
# (the merger's slices: a delay cell on a lane register's output and on an
# adder's sum), and setup fell from +0.083 to -0.305 ns (run 017). There a
# delay cell goes in front of each hold endpoint alone, where that endpoint
# has 1 ns of setup to spare, two rounds at most. Repair then takes what is
# left.
if {[info exists hold_at_endpoints] && $hold_at_endpoints} {
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells 0
  for {set round 0} {$round < 2} {incr round} {
    # The paths are read first, because any later timing query or edit
    # invalidates them.
    set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1] {
      get_property $path endpoint
    }]
    set pins {}
    foreach pin $endpoints {
      if {[$pin is_top_level_port]} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup >= 1.0} { lappend pins $pin }
    }
    set inserted 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name endpoint_hold_$delay_cells -net_name endpoint_hold_net_$delay_cells
      incr delay_cells
      incr inserted
    }
    puts "hold at the endpoints, round $round: $inserted delay cells"
    if {!$inserted} break
    estimate_parasitics -global_routing
  }
}

# Hold repair can leave a few endpoints in each round (RSZ-0064), so it runs
# again while any remain, three rounds at most.
set rounds 0
while {$rounds < 3 && [sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
  incr rounds
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# ANTENNAS
if {![info exists antenna_repair_args]} { set antenna_repair_args {} }
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 {*}$antenna_repair_args
check_antennas -report_file $build/reports/groute_antennas.txt
check_placement -verbose

check_constraints
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage groute $corners

write_stage 5_1_groute.odb
