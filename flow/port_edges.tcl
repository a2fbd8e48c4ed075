source $::env(FLOW_DIR)/common.tcl

# EDGES AT THE INPUT PORTS
# The transition that the functional SDC's driving cells give at each input
# port of this level, on the level's own wires, for flow/timing_view.tcl. The
# view is written without the driving cells, whose delay belongs to the chip,
# and OpenSTA cannot take a driving cell away once it is set, so the edges are
# measured here, in a session of their own. ::timing_view is left unset, so
# that the SDC sets its drivers.
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
read_stage $stage.odb $corner
set_layers
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints constraints/$design.func.sdc
if {$stage in {5_2_route 6_final}} {
  read_spef $::env(EDGE_SPEF)
} else {
  estimate_parasitics -placement
}

set stream [open $::env(EDGE_OUT) w]
puts $stream "port\trise_ns\tfall_ns"
set count 0
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {VDD VSS}} continue
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  if {$rise <= 0 || $fall <= 0} { utl::error FLW 7 "input $name has no driven edge ($rise, $fall): the SDC sets no driving cell on it" }
  puts $stream "$name\t[format %.5f $rise]\t[format %.5f $fall]"
  incr count
}
close $stream
puts "$design $corner: edges of $count inputs under the SDC's driving cells"
