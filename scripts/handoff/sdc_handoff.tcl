source [file dirname [info script]]/port_groups.tcl

# A delivered SDC on the hand-off's own views, read as a chip team reads it:
# no flow scripts, no sign-off helper.
if {[catch {
  foreach library $::env(LIBERTY) { read_liberty $library }
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_spef $::env(SPEF)

  # PORT GROUPS
  # Every set_input_delay and set_output_delay statement is one group of ports.
  set groups {}
  set rows {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::read_$command
    proc ::$command {args} [format {
      global groups rows
      set words $args
      sta::parse_key_args %1$s words keys {-clock -reference_pin} \
        flags {-rise -fall -max -min -clock_fall -level_sensitive -add_delay -network_latency_included -source_latency_included}
      if {[llength $words] != 2} { error "%1$s: expected a delay and ports, got '$words'" }
      set names [lmap port [sta::get_ports_error ports [lindex $words 1]] { get_full_name $port }]
      if {![llength $names]} { error "line [sta::sdc_file_line]: %1$s names no port" }
      set side [expr {[info exists flags(-max)] == [info exists flags(-min)] ? "both" : ([info exists flags(-max)] ? "max" : "min")}]
      set reference [expr {[info exists keys(-reference_pin)] ? [get_full_name [sta::get_port_pin_error pin $keys(-reference_pin)]] : "-"}]
      set index [expr {[llength $groups] / 4 + 1}]
      lappend groups $index %2$s $side $names
      lappend rows [join [list $index [sta::sdc_file_line] %1$s $side [lindex $words 0] $keys(-clock) $reference [llength $names] [join $names " "]] \t]
      uplevel 1 [list ::read_%1$s {*}$args]
    } $command [expr {$command eq "set_input_delay" ? "input" : "output"}]]
  }

  sta::redirect_string_begin
  set status [catch { read_sdc $::env(SDC) } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} { error "$::env(SDC): $message" }
  if {[regexp -line {^(Warning|Error).*$} $log warning]} { error "$::env(SDC): $warning" }
  if {![llength $groups]} { error "$::env(SDC) sets no port delay" }
  signoff_settings

  set stream [open $::env(OUT).groups.tsv w]
  puts $stream "group\tline\tcommand\tside\tdelay_ns\tclock\treference_pin\tcount\tports"
  puts $stream [join $rows \n]
  close $stream

  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $::env(OUT).sdc
  write_group_slacks $groups $::env(OUT).tsv
} message]} {
  puts "Error: $message"
  exit 1
}
puts "[expr {[llength $groups] / 4}] port groups timed"
