source $::env(FLOW_DIR)/common.tcl

# Timing of a level from its global route estimate (STAGE=estimate), its
# placement estimate (STAGE=placement) or its routed extraction
# (STAGE=routed), for the correlation of the estimates.
set corners {slow fast}
set out $::env(OUT)
if {$::env(STAGE) in {estimate placement}} {
  read_stage 5_1_groute.odb $corners
  set_layers
  set ::clock_tree_built 1
  read_flow_constraints
  if {$::env(STAGE) eq "placement"} {
    estimate_parasitics -placement -spef_file $out.spef
  } else {
    foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing -spef_file $out.spef
  }
} else {
  read_stage 5_2_route.odb $corners
  set ::clock_tree_built 1
  read_flow_constraints
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
}

# SUMMARY
set stream [open $out.txt w]
foreach corner $corners {
  puts $stream "hold_$corner [format %.3f [corner_slack $corner min]]"
}
puts $stream "setup_slow [format %.3f [corner_slack slow max]]"
puts $stream "tns_slow [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
close $stream

# ENDPOINTS
# The worst setup endpoints at slow, and the slack of every endpoint that a
# list names, so that two runs are compared on the same pins.
set stream [open $out.endpoints w]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
  puts $stream "[get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]]"
}
close $stream
if {[info exists ::env(PINS)]} {
  set input [open $::env(PINS)]
  set stream [open $out.pins w]
  foreach line [split [read $input] \n] {
    if {$line eq ""} continue
    set pin [lindex $line 0]
    set found [get_pins -quiet $pin]
    if {$found eq ""} { set found [get_ports -quiet $pin] }
    # Detailed routing adds antenna diodes, whose pins the estimate lacks.
    if {$found eq ""} { puts $stream "$pin missing missing"; continue }
    puts $stream "$pin [format %.4f [get_property $found slack_max]] [format %.4f [get_property $found slack_min]]"
  }
  close $input
  close $stream
}

# NETS
# Wire capacitance and the slowest load's wire delay at slow of the nets that
# NETS names.
set stream [open $out.nets w]
foreach name [expr {[info exists ::env(NETS)] ? $::env(NETS) : {}}] {
  set net [get_nets $name]
  utl::teeStringBegin
  report_net -corner slow -digits 4 $name
  set log [utl::teeStringEnd]
  if {![regexp {Wire capacitance: *([0-9.]+(?:e[+-]?[0-9]+)?)} $log -> capacitance]} { utl::error FLW 91 "no wire capacitance for $name" }
  # A clock port has no arrival property, and its edge leaves it at 0.
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[get_ports -quiet -of_objects $net] ne ""} {
    set from 0
  } else {
    set from [get_property [get_pins -of_objects $net -filter "direction == output"] arrival_max_rise]
  }
  set delay 0
  foreach load $loads { set delay [expr {max($delay, [get_property $load arrival_max_rise] - $from)}] }
  puts $stream "$name $capacitance [format %.4f $delay] [llength $loads]"
}
close $stream

# The worst routed path, stage by stage.
set input [open [expr {[info exists ::env(PINS)] ? $::env(PINS) : "$out.endpoints"}]]
set worst [lindex [gets $input] 0]
close $input
report_checks -path_delay max -corner slow -to [get_pins $worst] -format full_clock_expanded -fields {cap slew fanout} -digits 3 > $out.paths
