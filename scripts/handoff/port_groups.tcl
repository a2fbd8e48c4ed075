# Timer settings that sign-off makes beside the SDC.
proc signoff_settings {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# The worst path from an input group's ports or to an output group's ports:
# "slack startpoint endpoint" in ns, "constant" where case analysis holds
# every port of the group, or "none".
proc group_worst {direction side ports} {
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst ne ""} { return [lreplace $worst 0 0 [ns [lindex $worst 0]]] }
  foreach port $ports {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} { return none }
  }
  return constant
}

# One line a group and check: group, check, slack, startpoint, endpoint.
proc write_group_slacks {groups path} {
  set stream [open $path w]
  puts $stream "group\tcheck\tslack_ns\tstartpoint\tendpoint"
  foreach {index direction side names} $groups {
    set ports [get_ports $names]
    if {[llength $ports] != [llength $names]} { error "group $index: [llength $names] ports named, [llength $ports] found" }
    foreach {check path_side} {setup max hold min} {
      if {$side ni [list $path_side both]} continue
      set worst [group_worst $direction $path_side $ports]
      puts $stream [join [concat $index $check [lrange [concat $worst - -] 0 2]] \t]
    }
  }
  close $stream
}
