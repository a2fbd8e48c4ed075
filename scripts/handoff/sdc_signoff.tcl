source [file dirname [info script]]/port_groups.tcl

# Sign-off's own session for one mode and corner, replayed: its Liberty files,
# database and SPEF, and the constraints as it read them (effective.sdc).
if {[catch {
  foreach library $::env(LIBERTY) { read_liberty $library }
  read_db $::env(ODB)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  # Sign-off wrote effective.sdc in these units, and it names none itself.
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $::env(EFFECTIVE)
  signoff_settings

  # ENDPOINTS
  # Each endpoint's worst slack, as sign-off lists them in sta.tsv.
  set stream [open $::env(OUT).endpoints.tsv w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      puts $stream [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
    puts $stream [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
  }
  close $stream

  # PORT GROUPS
  # The groups of the delivered SDC, read from its session.
  set groups {}
  set stream [open $::env(PORT_GROUPS)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] index _ command side _ _ _ _ names
    lappend groups $index [expr {$command eq "set_input_delay" ? "input" : "output"}] $side [split $names " "]
  }
  close $stream
  write_group_slacks $groups $::env(OUT).tsv
} message]} {
  puts "Error: $message"
  exit 1
}
puts "[expr {[llength $groups] / 4}] port groups timed"
