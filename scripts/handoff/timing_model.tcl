source scripts/handoff/port_timing.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(HANDOFF)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# VIEWS
# The block's own LEF, Liberty and a wrapper made from its netlist, as chip
# integration reads them. The kit's cells are there for the drivers only.
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/lef/$design.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $views/lib/${design}_$corner.lib
read_verilog $::env(WRAPPER)
link_design ${design}_chip

# PINS OF THE THREE VIEWS
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$views/lef/$design.lef has no macro $design" }
set lef_pins [lsort [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]} }]]
if {[sta::find_liberty_cell $design] eq ""} { error "$views/lib/${design}_$corner.lib has no cell $design" }
set lib_pins [lsort [lmap pin [get_pins u_block/*] { expr {[get_property $pin lib_pin_name] in {VDD VSS} ? [continue] : [get_property $pin lib_pin_name]} }]]
set netlist_pins [lsort [lmap port [get_ports *] { get_name $port }]]
foreach {name pins} [list Liberty $lib_pins LEF $lef_pins] {
  if {$pins ne $netlist_pins} { error "$name pins of $design differ from the netlist's ports" }
}
puts "$design: [llength $netlist_pins] pins agree in LEF, Liberty and netlist"

# TIMING
# The clocks are propagated, as at the chip, so that the model's clock tree
# arcs count the block's own latency into its checks.
create_port_clocks
set_propagated_clock [all_clocks]

# The model's setup and hold values carry the sign-off derates, and its
# clock-to-output arcs take the chip's cell derate here, as at the chip.
# OCV=0 leaves the derates out of both sessions, which compares like with
# like only on the models as written before their checks were derated
# (LEVEL_CORNER.model.lib in the flow folder).
if {$::env(OCV)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}
set_port_conditions
set ports [constrain_ports $design]
write_port_timing $ports $::env(OUT)
