# PORT GROUPS
# Each port is timed against the clock of its group, the first whose pattern
# it matches. A port in no group stops the session.
set port_groups {
  fld_part {
    samples clk_core {smp_*}
    spine clk_core {seed_* cfg_* drn_* sts_*}
    test clk_core {rst_n scan_en scan_mode scan_in* scan_out*}
  }
  quorn_fld {
    samples clk_core {smp_*}
    profiles clk_core {prof_*}
    apb clk_apb {apb_p*}
    apb_test clk_apb {apb_rst_n scan_in\[20\] scan_out\[20\]}
    thru clk_core {thru_*}
    test clk_core {rst_n scan_en scan_mode scan_in* scan_out*}
  }
}
set clock_ports {clk_core {clk 8.695} clk_apb {apb_clk 20.0}}

proc port_group {design name} {
  foreach {group clock patterns} [dict get $::port_groups $design] {
    foreach pattern $patterns {
      if {$pattern eq $name || [string match $pattern $name]} { return [list $group $clock] }
    }
  }
  error "port $name is in no port group of $design"
}

# Clocks as the functional SDC names them, on the ports that the level has.
proc create_port_clocks {} {
  foreach {clock port_period} $::clock_ports {
    lassign $port_period port period
    if {[llength [get_ports -quiet $port]]} { create_clock -name $clock -period $period [get_ports $port] }
  }
}

# OPERATING CONDITIONS
# Functional mode, with the drivers and loads of the functional SDCs. The
# clock uncertainty belongs to the chip, so neither session has any.
proc set_port_conditions {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set clocks [get_ports -quiet {clk apb_clk}]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clocks
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_load 0.010 [all_outputs]
  if {[llength [get_ports -quiet prof_valid]]} { set_load 0.020 [get_ports {prof_valid prof_data[*] prof_first prof_last}] }
}

# PORT DELAYS
# Every data port gets a zero delay against its group's clock at the clock
# port's edge, so that a slack reads as a clock-to-port delay or a port's
# setup and hold requirement, with no reference to a register inside.
proc constrain_ports {design} {
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {$name in {VDD VSS}} continue
    lassign [port_group $design $name] group clock
    if {$clock ni $clocks} { error "port $name: clock $clock is not defined" }
    set direction [sta::port_direction $port]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend ports [list $name $direction $group $clock]
  }
  return $ports
}

# FIGURES A PORT
# Outputs: latest and earliest arrival after the clock edge. Inputs: setup
# and hold requirement at the port. A port with no timed path reads "none",
# one held by case analysis "held".
# Only paths within the port's own clock count. The resets' paths into the
# other domain are bounded at sign-off by set_max_delay, and a zero port delay
# against the wrong clock gives them no meaning.
proc worst_slack {port clock direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  # One path end a path group, recovery and removal among them.
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc write_port_timing {ports file} {
  set stream [open $file w]
  puts $stream "port\tdirection\tgroup\tclock\tmax_ns\tmin_ns"
  foreach entry $ports {
    lassign $entry name direction group clock
    if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
      puts $stream "$name\t$direction\t$group\t$clock\theld\theld"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    set port [get_ports $name]
    set late [worst_slack $port $clock $direction max]
    set early [worst_slack $port $clock $direction min]
    set max [expr {$late eq "" ? "none" : [format %.4f [expr {$period - $late}]]}]
    if {$early eq ""} {
      set min none
    } elseif {$direction eq "input"} {
      set min [format %.4f [expr {-$early}]]
    } else {
      set min [format %.4f $early]
    }
    puts $stream "$name\t$direction\t$group\t$clock\t$max\t$min"
  }
  close $stream
}
