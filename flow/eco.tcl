source $::env(FLOW_DIR)/common.tcl

# ECO ON THE ROUTED DATABASE
# Repairs what the routed layout still misses on its extracted wires: slew and
# capacitance, setup, hold, clock pins with a slow edge and input ports with no
# buffer. Unchanged cells stay where they are; only new and resized cells are
# legalized, and only the nets whose pins changed or moved are routed again.
set corners {slow fast}
if {![info exists eco_setup_margin]} { set eco_setup_margin 0.05 }
if {![info exists eco_hold_margin]} { set eco_hold_margin 0.05 }
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set mend_only [expr {[info exists ::env(ECO_MEND_ONLY)] && $::env(ECO_MEND_ONLY)}]
set report [expr {$mend_only ? "mend" : "eco"}]
read_stage $eco_input.odb $corners
set_layers
set block [ord::get_db_block]

set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use

# The route stage's extraction, a SPEF a corner with sign-off's scaling of
# the nominal rules, is read for each corner. The placement estimate is made
# first, so that the nets that repair creates or changes are estimated from
# their pins' places: without it they had no wire at all, and repair drove a
# memory's read data over 0.06 pF with the smallest buffer (-0.12 ns).
estimate_parasitics -placement
read_corner_spefs $build/$eco_input $corners
report_stage ${report}_before $corners
set start_setup [corner_slack slow max]
set start_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]

# SNAPSHOT
# Each instance's master and origin, and each signal net's pins.
proc snapshot_insts {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $state
}
proc snapshot_nets {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set insts_before [snapshot_insts]
set nets_before [snapshot_nets]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# A second round on the ECO's own routed database (ECO_MEND_ONLY) mends only
# the routed misses below.
set port_buffers 0
set clock_buffers 0
set delay_cells 0
if {!$mend_only} {
  # INPUT PORTS
  # Every data input port meets a buffer first, partition pins included. Ports
  # that drive only buffers, delay cells and antenna diodes, clock ports and
  # ports held by case analysis are left as they are.
  set clock_sources {}
  foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] } }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_sources} continue
    # The case values are those of the timing update of the report above.
    # Calling the timer's own constant search here left the constants stale
    # after repair, so a held port's paths were timed live (-1.75 ns).
    if {[sta::pin_case_logic_value [sta::find_pin [$bterm getName]]] in {0 1}} continue
    set unbuffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]
          || [$master getName] eq "sg13g2_antennanp"} continue
      set unbuffered 1
    }
    if {!$unbuffered} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_input_buf_$name -net_name eco_input_net_$name
    incr port_buffers
    puts "eco: buffer on input port [$bterm getName]"
  }

  # CLOCK PINS WITH A SLOW EDGE
  # A clock pin whose edge at the slow corner is over 0.16 ns gets a clock
  # buffer beside it. Sign-off allows 150 ps at the typical corner, where edges
  # are no slower than at slow; the tree's leaves are at 0.03 to 0.05 ns.
  set slow_sinks [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.16} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_sinks $net $pin
  }
  set clock_buffers 0
  dict for {net pins} $slow_sinks {
    set xs {}; set ys {}
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_buf_$clock_buffers -net_name eco_clock_net_$clock_buffers
    incr clock_buffers
    puts "eco: clock buffer on $net for [llength $pins] pins"
  }

  # Buffers and their nets take different names, since insert_buffer appends
  # the same number to both and a netlist can't hold a cell and a net of one
  # name.

  # CLOCK FANOUT
  split_clock_fanout

  # REPAIR
  # Slew and capacitance to limits with a margin, then setup, then hold. A
  # level's wire limit serves the estimates before routing. On the routed top
  # it buffered a scan input net across the die again and took setup from
  # -0.067 to -0.187 ns, so the ECO repairs by the extracted slew and
  # capacitance alone.
  if {[info exists repair_margins]} { set repair_margins [dict remove $repair_margins -max_wire_length] }
  repair_design_all -slew_margin 15 -cap_margin 25
  # Setup is repaired by sizing and pin swaps first, which keep the routed nets.
  # Buffers placed on the placement estimate of their new nets took the top's
  # worst path from -0.86 to +0.05 ns in repair and to -0.21 ns once routed,
  # where sizing alone had reached +0.055 ns routed. Buffering follows only for
  # what sizing leaves.
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  if {[corner_slack slow max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
  }
  set rounds 0
  while {$rounds < 3 && ([corner_slack slow min] < $eco_hold_margin || [corner_slack fast min] < $eco_hold_margin)} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.02 -skip_buffer_removal
    incr rounds
  }

  # Hold repair can leave a few endpoints in each round (RSZ-0064). Each one
  # left, with a setup slack of at least 1 ns, gets a delay cell in front of it,
  # or in front of its port buffer. The paths are read first, because any
  # later timing query or edit invalidates them.
  set delay_cells 0
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    list [get_property $path endpoint] [get_property $path slack]
  }]
  foreach endpoint $endpoints {
    lassign $endpoint pin hold
    # At an output port the delay cell goes in front of the buffer that drives it.
    if {[$pin is_top_level_port]} {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} continue
      set pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < 1.0} continue
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_hold_buf_$delay_cells -net_name eco_hold_net_$delay_cells
    incr delay_cells
    puts "eco: delay cell before [get_full_name $pin], hold $hold, setup $setup"
  }

  # Hold buffers load the nets they join, and at the top one beside a far
  # scan load gave a memory data input a 1.31 ns edge (run 016), so slew and
  # capacitance are repaired again, and setup by sizing alone.
  repair_design_all -slew_margin 15 -cap_margin 25
  if {[corner_slack slow max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  }
}

# ROUTED MISSES
# repair_design judges a net by its placement estimate once it takes it up,
# and some routed nets of the top run three times their Steiner length, so it
# left their misses on the routed wires as they were (a memory data input at
# 1.31 ns on 0.15 pF, run 016). A driver still over its slew or capacitance
# limit takes the next drive strength of its cell, or else a buffer beside it
# for all its loads. A load pin over its slew limit on a net whose driver
# passes gets a buffer beside it.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set misses [sta::redirect_string_end]
set drivers {}
set loads {}
foreach line [split $misses \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 83 "report_check_types named $name, which is no pin" }
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  if {[get_property $pin direction] eq "output"} { dict set drivers [get_full_name $net] $pin } else { dict lappend loads [get_full_name $net] $pin }
}

# The check above passes a pin less than 1 fF over its limit, which it reads
# as zero slack, and sign-off failed a memory output at 64.62 fF against 64
# (run 018). Memory outputs are therefore measured here, and mended above 97%
# of their Liberty limit.
set memory_cap_share 0.97
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_names} continue
  set library [open $pdk/sg13g2_sram/lib/${master}_[lindex [dict get $corner_names slow] 1].lib]
  set limits [regexp -all -inline {max_capacitance\s*:\s*([\d.]+)} [read $library]]
  close $library
  if {![llength $limits]} { utl::error FLW 84 "no capacitance limit in the Liberty view of $master" }
  set limit [tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [\d.]+-([\d.]+)} $text -> load]} {
      utl::error FLW 85 "report_net gave no total capacitance for [get_full_name $net]"
    }
    if {$load > $limit * $memory_cap_share && ![dict exists $drivers [get_full_name $net]]} {
      dict set drivers [get_full_name $net] $pin
      puts "eco: [get_full_name $pin] drives [format %.4f $load] pF, limit $limit"
    }
  }
}

set upsized 0
set mend_buffers 0
dict for {net pin} $drivers {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  # A buffer behind a memory output only adds delay to its read path, which
  # in the partition has a few tens of picoseconds (run 017), so such a miss
  # is mended only where that path has 0.3 ns to spare.
  if {[[$inst getMaster] isBlock]} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < 0.3} {
      puts "eco: [get_full_name $pin] left, setup slack [expr {$slack eq "" ? "unknown" : [format %.3f $slack]}] ns"
      continue
    }
  }
  set stronger ""
  if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
    foreach size {2 4 8 16} {
      if {$size > $drive && [[ord::get_db] findMaster ${base}_$size] ne "NULL"} { set stronger ${base}_$size; break }
    }
  }
  if {$stronger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr upsized
    puts "eco: [$inst getName] from $master to $stronger for [get_full_name $pin]"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${report}_mend_buf_$mend_buffers -net_name ${report}_mend_net_$mend_buffers
  incr mend_buffers
  puts "eco: buffer behind [get_full_name $pin]"
}
dict for {net pins} $loads {
  if {[dict exists $drivers $net]} continue
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set pin_box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [list $pin] \
      -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
      -buffer_name ${report}_mend_buf_$mend_buffers -net_name ${report}_mend_net_$mend_buffers
    incr mend_buffers
    puts "eco: buffer in front of [get_full_name $pin]"
  }
}

# LEGALIZATION
# Unchanged cells stay locked, so only new and resized cells move.
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    incr changed_insts
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net whose pins changed, or one of whose cells moved or changed master,
# loses its wires and is routed again.
set insts_after [snapshot_insts]
set moved {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} { dict set moved $name 1 }
}
set nets_after [snapshot_nets]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] { if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break } }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$report: $port_buffers port buffers, $clock_buffers clock buffers, $delay_cells delay cells, $upsized upsized and $mend_buffers buffers for routed misses, $changed_insts new or resized cells, [dict size $moved] moved or changed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$report.rpt

# DETAILED ROUTE AND ANTENNAS
# A round that changed nothing is not routed again.
source $flow/routing.tcl
if {$changed_insts || $rerouted} {
  lassign [route_with_antennas $build/reports/${report}_drc.rpt $build/reports/${report}_antennas.txt] violations antennas rounds
} else {
  lassign {0 0 0} violations antennas rounds
}

check_constraints
global_connect
check_placement -verbose
write_stage $eco_output.odb

# REPORTS
extract_wires $build/$eco_output $corners $corners
report_stage $report $corners
set file [open $build/reports/$report.txt a]
puts $file "port_buffers $port_buffers"
puts $file "clock_buffers $clock_buffers"
puts $file "hold_delay_cells $delay_cells"
puts $file "upsized_for_routed_misses $upsized"
puts $file "buffers_for_routed_misses $mend_buffers"
puts $file "changed_cells $changed_insts"
puts $file "rerouted_nets $rerouted"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file
puts "$report: $violations router violations, $antennas antenna violations after $rounds repair rounds"

# A failed ECO leaves no checkpoint, so that no later stage builds on it. It
# fails on router violations, and where setup or hold ends negative and more
# than 50 ps worse than at its start.
set end_setup [corner_slack slow max]
set end_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
set faults {}
if {$violations > 0} { lappend faults "$violations router violations" }
if {$end_setup < 0 && $end_setup < $start_setup - 0.05} { lappend faults [format "setup from %.3f to %.3f ns" $start_setup $end_setup] }
if {$end_hold < 0 && $end_hold < $start_hold - 0.05} { lappend faults [format "hold from %.3f to %.3f ns" $start_hold $end_hold] }
if {[llength $faults]} {
  file delete $build/$eco_output.odb
  utl::error FLW 80 "the ECO failed: [join $faults {, }]"
}
