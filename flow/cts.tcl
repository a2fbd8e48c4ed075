source $::env(FLOW_DIR)/common.tcl

# Repair sees both corners, so that hold is fixed at slow and fast together.
set corners {slow fast}
read_stage 3_place.odb $corners
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_flow_constraints
set_dont_use $dont_use

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Leaves take eight sinks at
# most, and the trunk is buffered every 200 um so that no branch point drives
# more than eight buffers. At 100 um the partition's trunk took 0.35 ns more
# insertion delay for the same spread, which the top then had to match.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200
set_propagated_clock [all_clocks]
split_clock_fanout

# CLOCK PORT BUFFERS
# A clock port listed in clock_port_buffers gets a buffer beside its pin, which
# takes over every load of the port net. The long wire to the tree then sits
# inside the timing views' arcs, instead of being a lumped pin capacitance
# that the chip's driver sees in full.
if {[info exists clock_port_buffers]} {
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach port $clock_port_buffers {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master clock_port_buf_$port]
    set net [odb::dbNet_create $block clock_port_net_$port]
    $net setSigType CLOCK
    if {[$port_net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$port_net getNonDefaultRule] }
    set loads [$port_net getITerms]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock port buffer: %s drives %d loads from (%.2f, %.2f) um" $port [llength $loads] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
estimate_parasitics -placement

# ROOT WIRE
# A level may leave the wire from its clock port to the tree as the tree
# builder balanced it (clock_root_repair 0).
if {![info exists clock_root_repair] || $clock_root_repair} { repair_clock_nets }

# EARLY MEMORY CLOCKS
# The tree builder balanced the average memories against the partitions'
# insertion delay and clocked them 0.8 ns after the registers that write
# them, while the memories want 0.94 ns of hold at slow. Each memory clock
# pin leaves its branch, whose buffers are removed, and gets a buffer beside
# it. The buffer is fed from the branch of the registers that write the
# memory, as far up as the advance needs: from the latest net that arrives
# at slow 0.15 ns before their mean arrival less the advance. Sharing their
# branch, it moves with them when routing changes the trunk's wires. Nets
# with eight sinks are passed over, since the fanout limit is 8.
proc driving_registers {inst} {
  set registers {}
  set visited {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {CLK$} [[$iterm getMTerm] getName]]} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[dict exists $visited [$source getName]] || [[$source getMaster] isBlock]} continue
          dict set visited [$source getName] 1
          if {[$source findITerm CLK] ne "NULL"} { lappend registers $source } else { lappend next $source }
        }
      }
    }
    set front $next
  }
  return $registers
}
proc clock_branch {register} {
  set branch {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set pin [get_pins [[$driver getInst] getName]/X]
    lappend branch [list $net [get_property $pin arrival_max_rise] $sinks]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $branch
}
proc prune_clock_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads } }
    if {$loads || $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} return
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}
set early_pins {}
if {[info exists macro_clock_advance]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend early_pins $iterm }
    }
  }
}
set early_index 0
set orphans {}
foreach iterm $early_pins {
  set inst [$iterm getInst]
  set pin_name [string cat [$inst getName] / [[$iterm getMTerm] getName]]
  set registers [driving_registers $inst]
  if {![llength $registers]} { utl::error FLW 80 "no register drives $pin_name" }
  set arrivals [lmap register $registers { get_property [get_pins [$register getName]/CLK] arrival_max_rise }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_advance}]
  lappend orphans [[$iterm getNet] getName]
  $iterm disconnect
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach step [clock_branch [lindex $registers 0]] {
    lassign $step net arrival sinks
    if {$arrival < $target - 0.15 && $sinks < 8} {
      set best $net
      set best_arrival $arrival
      break
    }
  }
  if {$best eq ""} { utl::error FLW 81 "no net on the clock branch of $pin_name arrives before [format %.3f $target] ns" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] early_clock_buf_$early_index]
  set net [odb::dbNet_create $block early_clock_net_$early_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  puts [format "early clock: %s at %.3f ns, target %.3f, from %s at %.3f" $pin_name $arrival $target [$best getName] $best_arrival]
  if {abs($arrival - $target) > 0.25} { utl::error FLW 82 "$pin_name clocked at [format %.3f $arrival] ns, wanted [format %.3f $target]" }
  incr early_index
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which the
# SDC finds only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_flow_constraints
check_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt

# REPAIR
# Hold repair works to 0.1 ns, because the extracted wires of the routed
# layout move hold by a few tens of picoseconds either way. The profile
# macros want up to 1 ns of hold on their inputs at slow, so most of the
# delay cells go in front of their pins.
# A level may leave hold to the global route stage, where its clock nets
# have routes (cts_hold_repair 0). At the top the estimate here misjudged the
# clock branches by up to 1 ns, and delay cells placed on that estimate broke
# setup once the branches moved.
repair_design_all
repair_timing -setup -setup_margin 0.1 -repair_tns 100
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
}
if {[catch {detailed_placement} message]} {
  write_db $build/4_cts-failed.odb
  error $message
}
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  detailed_placement
}
check_placement -verbose

# CHECKS
check_constraints
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts $corners

# The memories' old branches are removed last, since the timer crashed in
# repair after their buffers were destroyed in the same session.
foreach name $orphans { prune_clock_net [$block findNet $name] }

write_stage 4_cts.odb
