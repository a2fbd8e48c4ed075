source $::env(FLOW_DIR)/common.tcl

# The signed-off database with the hand-off's SPEF, read as sign-off reads
# them: the SPEF before the SDC, the clock tree built, then propagated clocks.
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc [file normalize $::env(SDC)]
read_stage $::env(STAGE).odb $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1

# CALL LOG
# Each SDC command that the file runs is logged with the arguments that the
# timer got and its line. Commands that these commands run in turn are not
# logged.
set logged {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
  set_false_path set_multicycle_path set_max_delay set_min_delay set_driving_cell set_input_transition
  set_load set_max_transition set_max_capacitance set_max_fanout set_input_delay set_output_delay
}
set calls {}
set nesting 0

proc statement_line {} {
  global sdc
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc} {
      return [dict get $frame line]
    }
  }
  return ""
}

proc log_call {command words} {
  global calls nesting
  set line [statement_line]
  if {$line ne "" && !$nesting} { lappend calls [list $line $command $words] }
  incr nesting
  set status [catch { uplevel 1 [list ::logged::$command {*}$words] } result options]
  incr nesting -1
  return -options $options $result
}

namespace eval ::logged {}
foreach command $logged {
  rename ::$command ::logged::$command
  proc ::$command {args} "log_call $command \$args"
}

uplevel #0 [list source $sdc]
foreach command $logged {
  rename ::$command {}
  rename ::logged::$command ::$command
}

# OBJECTS AS NAMES
# A port list that holds every bit of a bus is written as the bus, BUS[*].
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr bus_width $bus }
}

proc port_patterns {names} {
  global bus_width
  set order {}
  set bits {}
  foreach name $names {
    set key [expr {[regexp {^(.*)\[(\d+)\]$} $name -> bus index] ? $bus : $name}]
    if {$key ni $order} { lappend order $key }
    if {$key ne $name} { dict lappend bits $key $index }
  }
  set patterns {}
  foreach key $order {
    if {![dict exists $bits $key]} {
      lappend patterns $key
    } elseif {[llength [lsort -unique [dict get $bits $key]]] == [dict get $bus_width $key]} {
      lappend patterns "$key\[*\]"
    } else {
      foreach index [lsort -integer -unique [dict get $bits $key]] { lappend patterns "$key\[$index\]" }
    }
  }
  return $patterns
}

proc object_word {command kind objects} {
  set getter [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $kind]
  set names [lmap object $objects { expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
  foreach name $names {
    if {[regexp {[{}\\\s]} $name]} { error "$command: the name '$name' cannot be written in braces" }
  }
  if {$kind eq "Port"} { set names [port_patterns $names] }

  # Long lists are broken inside the braces, where a newline is only a space.
  set text ""
  set width 0
  foreach name $names {
    if {$width && $width + [string length $name] > 100} {
      append text "\n  "
      set width 2
    } elseif {$width} {
      append text " "
      incr width
    }
    append text $name
    incr width [string length $name]
  }
  return "\[$getter {$text}\]"
}

proc sdc_word {command word} {
  set kinds {}
  if {[string is list $word] && [llength $word]} {
    foreach item $word {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
        set kinds {}
        break
      }
      lappend kinds $kind
    }
  }
  set kinds [lsort -unique $kinds]
  if {![llength $kinds]} { return [list $word] }
  if {[llength $kinds] > 1 || $kinds ni {Port Pin Clock Instance Net}} {
    error "$command: cannot write an argument of [join $kinds {, }] objects"
  }
  return [object_word $command $kinds $word]
}

# PORT REFERENCES
# at_mean_arrival names each clock's reference pin, which is written with the
# clock's arrival there and the mean that it stands for.
proc reference_note {clock} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} { error "at_mean_arrival named [llength $chosen] reference pins for $clock" }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  if {[dict size $arrival] != 1} { error "$clock reaches [get_full_name $pin] at [dict size $arrival] corners" }
  set mean [mean_clock_arrival $clock]
  return [format "# Port delays on %s count from the clock's arrival at %s,\n# %.3f ns after its edge at the port, at the register nearest the mean arrival over the\n# level's registers at this corner (%.3f ns)." \
    $clock [get_full_name $pin] [sta::time_sta_ui [lindex [dict values $arrival] 0]] $mean]
}

# WRITING
# Comments and blank lines are kept, and each statement of the file becomes
# the commands that it ran. Statements that ran none (variables, the source
# of sign-off's sdc.tcl) leave nothing.
set stream [open $sdc]
set source_text [read $stream]
close $stream
set statements {}
set pending ""
set number 0
foreach text [split [string trimright $source_text \n] \n] {
  incr number
  if {$pending eq ""} {
    set start $number
    set pending $text
  } else {
    append pending \n $text
  }
  if {[info complete "$pending\n"]} {
    lappend statements $start $pending
    set pending ""
  }
}
if {$pending ne ""} { error "$sdc ends inside a statement" }

set lines [list "# $design, $mode mode, $corner corner: [file tail $sdc] as sign-off reads it at this corner, with the port" \
  "# references resolved on the signed-off database and the hand-off's SPEF. Valid with the $corner views only." ""]
set used {}
foreach {start text} $statements {
  set trimmed [string trim $text]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend lines $text
    continue
  }
  if {[regexp {\[at_mean_arrival\s+(\S+)\]} $text -> clock]} { lappend lines [reference_note $clock] }
  set end [expr {$start + [llength [split $text \n]]}]
  foreach call $calls {
    lassign $call line command words
    if {$line < $start || $line >= $end} continue
    lappend used $line
    lappend lines [join [concat $command [lmap word $words { sdc_word $command $word }]]]
  }
}
foreach call $calls {
  if {[lindex $call 0] ni $used} { error "$sdc line [lindex $call 0] ran [lindex $call 1] outside any statement" }
}

set clocks [lmap clock [all_clocks] { expr {[$clock is_virtual] ? [continue] : $clock} }]
lappend lines "" "# CLOCK TREES" \
  "# The netlist and SPEF hold the level's clock trees, so its clocks are propagated, as at sign-off." \
  "set_propagated_clock [object_word set_propagated_clock Clock $clocks]"

# Runs of blank lines that the dropped statements leave are closed up.
set text [regsub -all {\n{3,}} [join $lines \n] "\n\n"]
set stream [open $::env(OUT) w]
puts $stream [string trimright $text \n]
close $stream
puts "[llength $calls] commands of $sdc written to $::env(OUT)"
