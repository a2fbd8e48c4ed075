source $::env(FLOW_DIR)/common.tcl

# A routed level as sign-off times it: functional SDC, propagated clocks and
# the SPEF of the corner.
set corner $::env(CORNER)
read_stage $::env(STAGE).odb $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# LATENCY A SINK CLASS
# Midway between the early and late arrival of the rising edge at each clock
# pin. A partition's clk pin is a sink of the top's tree, and its own tree
# follows in its timing view.
set stream [open $::env(OUT) a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set classes {}
  foreach pin [all_registers -clock_pins -rise_clock $name] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || $late > 1e30} { error "[get_full_name $pin] has no arrival" }
    if {$cell eq "fld_part"} {
      set class "partition clk pins"
    } elseif {[string match RM_IHPSG13_* $cell]} {
      set class macros
    } else {
      set class registers
    }
    dict lappend classes $class [expr {($early + $late) / 2.0}]
  }
  dict for {class times} $classes {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $design $corner $name $class [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}
close $stream
