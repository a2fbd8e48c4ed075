source [file dirname [info script]]/read_flat.tcl

set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set path_count 10
set failures {}

# CONSTRAINTS
# Placed netlists have no clock tree, so their clocks can be kept ideal, and
# the SDC then sets its port delays against the clock itself.
set sta_recovery_removal_checks_enabled 1
set clocks $::env(FLAT_CLOCKS)
if {$clocks ni {propagated ideal}} { stop "FLAT_CLOCKS is $clocks, not propagated or ideal" }
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
set sdc constraints/quorn_fld.$mode.sdc
if {![file readable $sdc]} { stop "missing $sdc" }

# PORT REFERENCE
# The top's sign-off times the partitions as macros, so its port delays count
# from the mean clock arrival at the top's own registers. The flat session
# counts from the same registers: the partitions' registers are left out of
# the mean, and the register nearest it at this corner is the reference.
proc top_mean_arrival {clock} {
  global partitions
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return [list -clock $name] }
  set times {}
  dict for {pin corners} $pins {
    if {[lsearch -glob $partitions [lindex [split [sta::get_full_name $pin] /] 0]] >= 0} continue
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  if {![dict size $times]} { stop "no register of the top is clocked by $name" }
  set ranked {}
  dict for {pin corners} $pins {
    if {[lsearch -glob $partitions [lindex [split [sta::get_full_name $pin] /] 0]] >= 0} continue
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set values [dict get $times $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set off [expr {max($off, abs($time - $mean))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "port reference of %s: %s, %.3f ns from the mean of the top's registers" $name $label [sta::time_sta_ui $off]]
  return [list -clock $name -reference_pin $pin]
}
set channel [open $sdc]
set text [read $channel]
close $channel
set uses [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {$uses == 0} { stop "$sdc sets no port delay from at_mean_arrival" }
set flat_sdc [file rootname $report_file].sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
puts "$sdc read as $flat_sdc, with $uses port references counted from the top's registers"

sta::redirect_string_begin
set status [catch { read_sdc $flat_sdc } message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$status} { stop "$sdc: $message" }
set missing [regexp -all -line {^Warning.* not found} $sdc_log]
if {$missing} { lappend failures "$sdc names $missing objects that do not exist" }
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  lappend failures "ideal clocks, so no tree is timed"
}

# ANNOTATION
# Unused macro outputs and unread ports drive nothing and have no wires, so
# only drivers with a load count.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
  } elseif {[llength [set port [get_ports -quiet $name]]]} {
    set net [[[sta::get_port_pin $port] term] net]
  } else {
    stop "report_parasitic_annotation named $name, which is neither pin nor port"
  }
  expr {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0}
}

if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
        -> count unannotated_list partial partial_list]} {
    stop "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
  }
  set names [split [string trim $unannotated_list] \n]
  if {[llength $names] != $count} { stop "report_parasitic_annotation listed [llength $names] of $count drivers" }
  set unannotated [lmap name $names { expr {[loaded [string trim $name]] ? [string trim $name] : [continue]} }]
  set idle [expr {$count - [llength $unannotated]}]
  puts "annotation: [llength $unannotated] loaded nets unannotated, $partial partially annotated, $idle drivers without a load left out"
  foreach name [lrange $unannotated 0 9] { puts "  unannotated $name" }
  if {[llength $unannotated] || $partial} {
    lappend failures "[llength $unannotated] loaded nets unannotated and $partial partially annotated"
  }
} else {
  lappend failures "no parasitics read, so the figures are without wire delay"
}

# SLACK
# A search frees the paths of the one before, so each is put into words at once.
proc worst_path {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} { return "none" }
  format "%.3f ns, %s to %s" {*}$worst
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set setup_violators [sta::endpoint_violation_count max]
set hold_violators [sta::endpoint_violation_count min]
if {$setup_wns < 0} { lappend failures "setup slack $setup_wns ns at $setup_violators endpoints" }
if {$hold_wns < 0} { lappend failures "hold slack $hold_wns ns at $hold_violators endpoints" }
if {![llength [find_timing_paths -path_delay max -group_path_count 1]]} { lappend failures "no path is timed" }

# Paths into and out of the partitions, through their pins
set into [get_pins -filter "direction==input" u_part*/*]
set out_of [get_pins -filter "direction==output" u_part*/*]
set buses {smp_* seed_* cfg_* drn_* sts_* rst_n scan_*}

# REPORT
set kind [expr {$parasitics ? "parasitics from [file tail $top_spef] and [file tail $part_spef]" : "without parasitics"}]
set lines [list \
  "flat timing, mode $mode, corner $corner, $clocks clocks, $kind" \
  [format "setup WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $setup_wns $setup_tns $setup_violators] \
  [format "hold WNS %.3f ns, %d endpoints failing" $hold_wns $hold_violators] \
  "worst setup [worst_path max]" \
  "worst hold [worst_path min]" \
  "setup into partitions [worst_path max -through $into]" \
  "hold into partitions [worst_path min -through $into]" \
  "setup out of partitions [worst_path max -through $out_of]" \
  "hold out of partitions [worst_path min -through $out_of]"]
foreach bus $buses {
  set pins [get_pins -quiet u_part*/$bus]
  if {![llength $pins]} { stop "no partition pin matches $bus" }
  lappend lines "  $bus setup [worst_path max -through $pins]" "  $bus hold [worst_path min -through $pins]"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
foreach line $lines { puts $line }

sta::redirect_file_append_begin $report_file
puts "WORST SETUP ENDPOINTS"
report_checks -path_delay max -group_path_count $path_count -format end
puts "WORST HOLD ENDPOINTS"
report_checks -path_delay min -group_path_count $path_count -format end
puts "WORST SETUP PATH"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
puts "WORST HOLD PATH"
report_checks -path_delay min -fields {slew cap fanout} -digits 3
foreach {title pins} [list "INTO THE PARTITIONS" $into "OUT OF THE PARTITIONS" $out_of] {
  puts "SETUP $title"
  report_checks -path_delay max -through $pins -group_path_count $path_count -format end
  report_checks -path_delay max -through $pins -digits 3
  puts "HOLD $title"
  report_checks -path_delay min -through $pins -group_path_count $path_count -format end
  report_checks -path_delay min -through $pins -digits 3
}
sta::redirect_file_end

# VERDICT
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "PASS flat timing, mode $mode, corner $corner"
