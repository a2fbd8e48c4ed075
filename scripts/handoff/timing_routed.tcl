source $::env(FLOW_DIR)/common.tcl
source scripts/handoff/port_timing.tcl

# The routed database and its SPEF, timed as sign-off times them, but with
# the port delays and conditions of the model session.
set corner $::env(CORNER)
read_stage $::env(STAGE).odb $corner
read_spef $::env(SPEF)

create_port_clocks
set_propagated_clock [all_clocks]
if {$::env(OCV)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}
set_port_conditions
set ports [constrain_ports $design]
write_port_timing $ports $::env(OUT)
