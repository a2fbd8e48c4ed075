source $::env(FLOW_DIR)/common.tcl

# A change judged on a routed database before a run is spent on it: the
# database, optionally with masters swapped from a table (INSTANCE MASTER a
# line), timed at one corner or its power taken as sign-off takes it, from a
# sign-off run's activity, Liberty views and SPEF of the same database. Nets
# that a change rewired keep no SPEF and take the placement estimate.
set corner $::env(CORNER)
set signoff $::env(SIGNOFF)
set signoff_corner [lindex [dict get $corner_names $corner] 0]
set power [expr {$::env(MODE) eq "power"}]

if {$power} {
  if {$corner ne "typ"} { utl::error FLW 95 "power is taken at the typical corner, not at $corner" }
  foreach lib [list $platform/lib/sg13g2_stdcell_$signoff_corner.lib {*}[glob $signoff/power/macro*.lib]] { read_liberty $lib }
  set loaded_corners typ
} else {
  read_libs $corner
}
read_db $::env(ODB)
set block [ord::get_db_block]

set swapped 0
if {[info exists ::env(SIZES)] && $::env(SIZES) ne ""} {
  set table [open $::env(SIZES)]
  foreach line [split [read $table] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} { utl::error FLW 96 "$::env(SIZES): unread line: $line" }
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} { utl::error FLW 97 "$::env(SIZES): no instance $name or master $master" }
    $inst swapMaster $cell
    incr swapped
  }
  close $table
}

set_layers
estimate_parasitics -placement
read_spef $signoff/parasitics/$signoff_corner.spef
set out [open $::env(OUT) w]
puts $out "swapped $swapped"
if {$power} {
  # Sign-off's power session reads the port loads and the workload's
  # activity, and no clock.
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $signoff/power/ports.sdc
  namespace eval ::so {}
  source $signoff/activity/activity.tcl
  set total 0.0
  set table [open $::env(OUT).instances.tsv w]
  puts $table "instance\tcell\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set total [expr {$total + $watts}]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$watts"
  }
  close $table
  puts $out "power_mw [format %.3f [expr {$total * 1e3}]]"
} else {
  set ::clock_tree_built 1
  read_constraints constraints/$design.func.sdc
  puts $out "setup_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "hold_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "mean_register_arrival_ns [format %.4f [mean_clock_arrival clk_core]]"
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  puts $out "register_clock_slew_ns [format %.4f $worst]"
}
close $out
