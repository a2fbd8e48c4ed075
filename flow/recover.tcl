source $::env(FLOW_DIR)/common.tcl

# POWER RECOVERY ON THE SIGNED-OFF DATABASE
# Release 1.1 takes each level's signed-off database and lowers the power of
# its clock network, with the same function, outline, pins and clock
# latency. The tree's dummy loads are removed, its leaves are sized for their
# routed loads, and the delay chains that balance the registers against the
# memories and the partitions are rebuilt from smaller buffers to the
# arrival that they had. Unchanged cells stay where they are, and only the
# nets of changed cells are routed again.
set corners {slow fast}
set start $::env(RECOVER_FROM)
read_libs $corners
read_db $start.odb
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use
estimate_parasitics -placement
read_corner_spefs $start $corners
report_stage recover_before $corners
set recover_clock clk_core
set start_arrival [dict create]
foreach corner $corners { dict set start_arrival $corner [mean_clock_arrival $recover_clock $corner] }


# CLOCK NETWORK
proc master_of {inst} { [$inst getMaster] getName }
proc output_net {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}
proc is_clock_buffer {inst} {
  if {![string match sg13g2_buf_* [master_of $inst]]} { return 0 }
  set net [output_net $inst]
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  return $loads
}

# The largest routed capacitance of a net over the loaded corners, in pF.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name [get_nets [$net getName]]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    utl::error FLW 90 "report_net gave no total capacitance for [$net getName]: $text"
  }
  expr {$high eq "" ? $low : $high}
}

# A chain link is a clock buffer whose output drives exactly one other clock
# buffer and nothing else.
proc chain_next {inst} {
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads [loads_of $net]
  if {[llength $loads] != 1} { return "" }
  set next [[lindex $loads 0] getInst]
  if {![is_clock_buffer $next]} { return "" }
  return $next
}

set clock_buffers {}
foreach inst [$block getInsts] { if {[is_clock_buffer $inst]} { lappend clock_buffers $inst } }

# Buffers are sized for the loads of the routed wires. The chains are then
# tuned on placement estimates, before and after, since the changed nets
# have no routed wires until the end. The routed SPEF is read again for
# repair.
set routed_load [dict create]
foreach inst $clock_buffers { dict set routed_load [$inst getName] [net_load [output_net $inst]] }
estimate_parasitics -placement
set followers [dict create]
foreach inst $clock_buffers {
  set next [chain_next $inst]
  if {$next ne ""} { dict set followers [$next getName] $inst }
}
set chains {}
foreach inst $clock_buffers {
  if {[dict exists $followers [$inst getName]] || [chain_next $inst] eq ""} continue
  set chain [list $inst]
  while {[set next [chain_next [lindex $chain end]]] ne ""} { lappend chain $next }
  lappend chains $chain
}
set in_chain [dict create]
foreach chain $chains { foreach inst $chain { dict set in_chain [$inst getName] 1 } }

set registers [llength [sta::all_registers -clock_pins]]

# Every chain keeps the arrival at its end, so that the memories, clock gates
# and partitions that it feeds keep theirs.
proc late_arrival {inst} { get_property [get_pins [$inst getName]/X] arrival_max_rise }
proc early_arrival {inst} { get_property [get_pins [$inst getName]/X] arrival_min_rise }
set targets [dict create]
foreach chain $chains {
  set tail [lindex $chain end]
  dict set targets [$tail getName] [list [late_arrival $tail] [early_arrival $tail]]
}
puts [format "recover: %d clock buffers, %d chains of %d buffers, %d registers" \
  [llength $clock_buffers] [llength $chains] [dict size $in_chain] $registers]

# SNAPSHOT
set masters_before [dict create]
set origins_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [master_of $inst]
  dict set origins_before [$inst getName] [$inst getOrigin]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# A link of a chain can be removed where its neighbours stand close enough
# for one sg13g2_buf_4 to drive the wire between them. A chain with no such
# link keeps its drives, since smaller links could only make it late.
set link_reach [expr {80 * $dbu}]
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc removable {chain index reach} {
  if {$index == [llength $chain] - 1} { return 0 }
  set before [driver_of [lindex $chain $index]]
  if {$before eq ""} { return 0 }
  lassign [center $before] x0 y0
  lassign [center [lindex $chain [expr {$index + 1}]]] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0) <= $reach}
}

set tunable {}
foreach chain $chains {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    if {[removable $chain $index $link_reach]} { lappend tunable $chain; break }
  }
}
set fixed [dict create]
foreach chain $chains {
  if {$chain ni $tunable} { foreach inst $chain { dict set fixed [$inst getName] 1 } }
}

# SIZES
# A leaf of the tree, which drives only sinks, and every link of a delay
# chain take the smallest drive whose edge stays under 0.14 ns at slow and
# 0.09 ns at typical: sg13g2_buf_4 up to 65 fF, sg13g2_buf_8 up to 160 fF,
# sg13g2_buf_16 above. A leaf drives eight sinks at most, about 40 fF with
# its wire, and a link one buffer. The trunk keeps its drives, since each of
# its levels would add its delay to every register below: sg13g2_buf_8 on
# trunk nets up to 80 fF moved the partition's mean register arrival by
# 0.09 ns at slow. A buffer that clocks a memory or a partition keeps its
# drive too, since a memory's read path has a few tens of picoseconds to
# spare and a partition's arrival is balanced at the top. No buffer is made
# larger.
set drives {sg13g2_buf_4 0.065 sg13g2_buf_8 0.160}
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc drive_rank {master} { regexp {_(\d+)$} $master -> size; return $size }
proc resize {inst master} {
  if {[drive_rank $master] >= [drive_rank [master_of $inst]]} { return 0 }
  replace_cell [get_cells [$inst getName]] $master
  return 1
}
proc is_leaf {inst} {
  foreach iterm [loads_of [output_net $inst]] { if {[is_clock_buffer [$iterm getInst]]} { return 0 } }
  return 1
}
proc drives_block {inst} {
  foreach iterm [loads_of [output_net $inst]] { if {[[[$iterm getInst] getMaster] isBlock]} { return 1 } }
  return 0
}
# DUMMY LOADS
# The tree builder hung buffers with no output on some leaves to even out
# their loads. Each leaf is now sized for its own load, and the dummies only
# draw power, so they are removed.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [master_of $inst]] || [output_net $inst] ne "NULL"} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  incr dummies
}
puts "recover: $dummies dummy clock loads removed"

set start_masters [dict create]
foreach inst $clock_buffers { dict set start_masters [$inst getName] [master_of $inst] }
set resized 0
foreach inst $clock_buffers {
  if {![is_leaf $inst] && ![dict exists $in_chain [$inst getName]]} continue
  if {[drives_block $inst] || [dict exists $fixed [$inst getName]]} continue
  set load [dict get $routed_load [$inst getName]]
  foreach {master limit} $drives {
    if {$load <= $limit} { incr resized [resize $inst $master]; break }
  }
}
puts "recover: $resized clock buffers resized"

# CHAINS
# A chain that its smaller links make late loses links, spread along it so
# that the links left stay evenly spaced. What removal cannot take back is
# taken back by giving links their drive again, the most loaded first.
# Chains are tuned in the order of their arrival, so that a chain behind
# another is tuned on the other's new delay. Each ends within 0.01 ns of its
# arrival in release 1.0, and a chain that clocks a memory 0.02 ns ahead of
# it, because its new wires ran that much slower once routed than on the
# estimate. An earlier memory clock only adds to the memory's read path,
# which binds the partition, and to its input hold.
set chain_lead 0.02
set chain_tolerance 0.01

# The link's output net is merged into its input net, which keeps its name
# and wires.
proc remove_link {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc chain_excess {chain target} {
  estimate_parasitics -placement
  expr {[late_arrival [lindex $chain end]] - $target}
}

proc retune {chain target} {
  global link_reach chain_tolerance start_masters sizes
  set head_name [[lindex $chain 0] getName]
  set length [llength $chain]
  set excess [chain_excess $chain $target]
  set entry [get_property [get_pins $head_name/A] arrival_max_rise]
  set step [expr {([late_arrival [lindex $chain end]] - $entry) / $length}]
  set count [expr {max(0, int(floor($excess / $step + 0.5)))}]
  set candidates {}
  for {set index 0} {$index < $length} {incr index} {
    if {[removable $chain $index $link_reach]} { lappend candidates $index }
  }
  set count [expr {min($count, [llength $candidates])}]
  set removed {}
  for {set k 0} {$k < $count} {incr k} {
    lappend removed [lindex $candidates [expr {int(($k + 0.5) * [llength $candidates] / $count)}]]
  }
  foreach index [lsort -integer -decreasing $removed] {
    remove_link [lindex $chain $index]
    set chain [lreplace $chain $index $index]
  }
  set first $excess
  set excess [chain_excess $chain $target]
  set restored 0
  while {$excess > $chain_tolerance} {
    set best ""
    foreach inst $chain {
      set start [dict get $start_masters [$inst getName]]
      if {[master_of $inst] eq $start} continue
      set load [net_load [output_net $inst]]
      if {$best eq "" || $load > $best_load} { set best $inst; set best_load $load }
    }
    if {$best eq ""} break
    set larger [lindex $sizes [expr {[lsearch $sizes [master_of $best]] + 1}]]
    replace_cell [get_cells [$best getName]] $larger
    incr restored
    set excess [chain_excess $chain $target]
  }
  puts [format "recover: chain of %d from %s, %.3f ns late at slow with %.3f ns a link, %d links removed, %d drives restored, %.3f ns left" \
    $length $head_name $first $step [llength $removed] $restored $excess]
  return [llength $removed]
}

set removed_links 0
set order [lsort -real -index 0 [lmap chain $tunable {
  list [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise] $chain
}]]
foreach entry $order {
  set chain [lindex $entry 1]
  set tail [lindex $chain end]
  lassign [dict get $targets [$tail getName]] late early
  set lead [expr {[drives_block $tail] ? $chain_lead : 0.0}]
  incr removed_links [retune $chain [expr {$late - $lead}]]
}
estimate_parasitics -placement
foreach chain $chains {
  set tail [lindex $chain end]
  lassign [dict get $targets [$tail getName]] late early
  puts [format "recover: chain end %s from %.3f to %.3f ns at slow, from %.3f to %.3f ns early at fast" \
    [$tail getName] $late [late_arrival $tail] $early [early_arrival $tail]]
}
estimate_parasitics -placement
read_corner_spefs $start $corners
report_stage recover_sized $corners

# HOLD AND SETUP
# Hold is repaired to 0.12 ns on the estimate, since the rerouted clock nets
# moved the top's worst hold by up to 0.04 ns once extracted, and setup by
# sizing alone.
set recover_hold_margin 0.12
set recover_setup_margin 0.09
set rounds 0
while {$rounds < 3 && ([corner_slack slow min] < $recover_hold_margin || [corner_slack fast min] < $recover_hold_margin)} {
  repair_timing -hold -hold_margin $recover_hold_margin -setup_margin 0.02 -skip_buffer_removal
  incr rounds
}
if {[corner_slack slow max] < $recover_setup_margin} {
  repair_timing -setup -setup_margin $recover_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}

# LEGALIZATION
# A smaller cell keeps its origin, which it always fits, so only new cells
# and cells that repair made wider are placed.
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr new_cells
  } elseif {[[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster [dict get $masters_before $name]] getWidth]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Resizing already dropped the wires of the resized cells' nets.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [master_of $inst]
      || [dict get $origins_before $name] ne [$inst getOrigin]} { dict set changed $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] { if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1; break } }
  }
  if {$touched && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[dict exists $wired_before [$net getName]] && [$net getWire] eq "NULL"} { incr rerouted }
}
puts "recover: $resized clock buffers resized, $removed_links chain links removed, $new_cells new cells, [dict size $changed] cells changed, $rerouted nets to route again"
report_stage recover_placed $corners
if {[info exists ::env(RECOVER_DRY)] && $::env(RECOVER_DRY)} {
  write_db $build/7_recover_dry.odb
  exit
}
# The tree builder's rule of double spacing on the trunk nets is taken off
# before routing. Sign-off holds every wire to the kit's own spacing, and
# the rule kept one tile of the router's fourth pass busy for 27 to 62
# minutes in the partition's ECO of release 1.0, on the channel table's
# gated clock roots beside the Metal1 rails. All 35 Metal1 spacing markers
# left after its third pass were ruled clock nets against VDD or VSS, and
# none was left with the rule off.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr ruled }
}
puts "recover: double spacing taken off $ruled clock nets"
global_route -end_incremental -congestion_report_file $build/reports/congestion_recover.rpt

# DETAILED ROUTE AND ANTENNAS
source $flow/routing.tcl
lassign [route_with_antennas $build/reports/recover_drc.rpt $build/reports/recover_antennas.txt] violations antennas rounds
check_constraints
global_connect
check_placement -verbose
write_stage 7_recover.odb

# FILL
# The final database takes the name that the views and checks read in every
# level folder. It is written before extraction, which drops the router's
# patches from the database.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
write_stage 6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/6_final.v


# REPORTS
extract_wires $build/7_recover $corners $corners
report_stage recover $corners
foreach corner $corners {
  puts [format "recover: mean register arrival at %s %.3f ns, %.3f ns at the start" $corner \
    [mean_clock_arrival $recover_clock $corner] [dict get $start_arrival $corner]]
}
set file [open $build/reports/recover.txt a]
puts $file "clock_buffers_resized $resized"
puts $file "chain_links_removed $removed_links"
puts $file "new_cells $new_cells"
puts $file "changed_cells [dict size $changed]"
puts $file "rerouted_nets $rerouted"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file
puts "recover: $violations router violations, $antennas antenna violations after $rounds repair rounds"

set end_setup [corner_slack slow max]
set end_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
set faults {}
if {$violations > 0} { lappend faults "$violations router violations" }
if {$end_setup < 0} { lappend faults [format "setup %.3f ns" $end_setup] }
if {$end_hold < 0} { lappend faults [format "hold %.3f ns" $end_hold] }
if {[llength $faults]} {
  file delete $build/7_recover.odb
  utl::error FLW 91 "the recovery failed: [join $faults {, }]"
}
