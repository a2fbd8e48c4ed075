source $::env(FLOW_DIR)/common.tcl

# ECO RESOURCES ON THE SIGNED-OFF DATABASE
# Release 1.2 adds spare gates and flops, decoupling capacitance and the
# clock trunks' spacing rule to each level's signed-off 1.1 database. No 1.1
# cell is moved or removed: the filler gives way, the spares and decaps take
# free sites, and only the trunks and the spares' tie nets are routed.
set corners {slow fast}
set start $::env(ECO_FROM)
read_libs $corners
read_db $start.odb
set_layers
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use
estimate_parasitics -placement
read_corner_spefs $start $corners
report_stage eco_before $corners
set eco_clock clk_core
set start_arrival [dict create]
foreach corner $corners { dict set start_arrival $corner [mean_clock_arrival $eco_clock $corner] }
set start_setup [corner_slack slow max]
set start_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]

proc net_load {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    utl::error FLW 120 "report_net gave no total capacitance for $name: $text"
  }
  expr {1000.0 * ($high eq "" ? $low : $high)}
}
set clock_port_net [[[$block findBTerm clk] getNet] getName]
set start_port_load [net_load $clock_port_net]

# SNAPSHOT
set origins_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set origins_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
global_route -start_incremental

# CLOCK TRUNK RULE
# The tree builder's rule doubled the spacing on every layer. Its width and
# doubled spacing are kept on Metal3 and above, where the trunks run, and
# Metal1 and Metal2 take the kit's spacing, because the doubled Metal1
# spacing between the rails and the clock gates' pins stalled the router.
# Every tree of the level was built with the same rule.
set tree_rule [$block findNonDefaultRule CTS_NDR_0]
if {$tree_rule eq "NULL"} { utl::error FLW 121 "the database has no rule CTS_NDR_0" }
foreach other [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set a [$tree_rule getLayerRule $layer]
    set b [$other getLayerRule $layer]
    if {$a eq "NULL" && $b eq "NULL"} continue
    if {$a eq "NULL" || $b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getSpacing] != [$b getSpacing]} {
      utl::error FLW 128 "[$other getName] differs from CTS_NDR_0 on [$layer getName]"
    }
  }
}
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set old [$tree_rule getLayerRule $layer]
  if {$old eq "NULL"} continue
  set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  $rule setWidth [$old getWidth]
  $rule setSpacing [expr {[$layer getName] in {Metal1 Metal2} ? [$layer getSpacing] : [$old getSpacing]}]
  puts [format "trunk rule: %s width %.3f um, spacing %.3f um" [$layer getName] \
    [expr {[$rule getWidth] / double($dbu)}] [expr {[$rule getSpacing] / double($dbu)}]]
}

set file [open $::env(TRUNK_NETS)]
set trunk_nets {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set net [$block findNet $line]
  if {$net eq "NULL"} { utl::error FLW 122 "trunk net $line is not in the database" }
  lappend trunk_nets $net
}
close $file
if {![llength $trunk_nets]} { utl::error FLW 123 "$::env(TRUNK_NETS) names no net" }
# The trunks are routed again from scratch. Kept wires that the router had to
# move where they broke the rule held one tile of its fifth pass for 11
# minutes in the partition.
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trunk rule: [llength $trunk_nets] clock nets"

# SPARE GROUPS
# Each level's groups stand on regular grids over its standard-cell areas:
# first point and pitch in um, columns, rows, the grid's mix, which points it
# keeps, the clearance and the reach of the group's window in um. A point on a macro, a partition or a
# blockage moves along its column to the nearest clear place, and is left out where none lies within half a pitch or another
# point stands there. The top's west strip is 10.08 um wide, narrower than
# the scan flop, and holds only the samples' input buffers, so its groups
# have no flop and it keeps only the points that its cells need. The top
# takes one mux and one exclusive-or a group, since its logic has 78 and 80
# of them among 26,458 cells. A group's inputs are tied in eights, because
# the kit's fanout limit of 8 holds on tie nets too.
set spare_mixes {
  full {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 2 sg13g2_mux2_1 2 sg13g2_xor2_1 2
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 2 sg13g2_buf_4 1}
  top {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 2 sg13g2_buf_4 1}
  strip {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1}
}
set spare_grids {
  fld_part {grid {135 96 270 193 8 3 full all 15 30}}
  quorn_fld {east {2342 171 268 305 4 8 top all 15 0} west {25 171 0 305 1 8 strip needed 5 0}}
}
set tie_fanout 8
set spare_reach 300.0

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
proc clear_of {x y margin obstacles} {
  foreach box $obstacles {
    if {$x + $margin > [$box xMin] && $x - $margin < [$box xMax] && $y + $margin > [$box yMin] && $y - $margin < [$box yMax]} { return 0 }
  }
  return 1
}

set cell_centers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  lappend cell_centers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc farthest_cell {points} {
  global cell_centers dbu
  set worst 0
  foreach {cx cy} $cell_centers {
    set nearest Inf
    foreach point $points {
      set x [lindex $point 3]
      set y [lindex $point 4]
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  expr {$worst / double($dbu)}
}

set core [$block getCoreArea]
set points {}
set needed {}
foreach {grid settings} [dict get $spare_grids $design] {
  lassign $settings x0 y0 pitch_x pitch_y columns rows mix keep clearance window
  set margin [expr {$clearance * $dbu}]
  set step [expr {5 * $dbu}]
  set half [expr {round($pitch_y * $dbu / 2)}]
  for {set column 0} {$column < $columns} {incr column} {
    set column_points {}
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {round(($x0 + $column * $pitch_x) * $dbu)}]
      set y [expr {round(($y0 + $row * $pitch_y) * $dbu)}]
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      set place ""
      for {set offset 0} {$offset <= $half && $place eq ""} {incr offset $step} {
        foreach candidate [list [expr {$y - $offset}] [expr {$y + $offset}]] {
          if {$candidate >= [$core yMin] + $margin && $candidate <= [$core yMax] - $margin && [clear_of $x $candidate $margin $obstacles]} {
            set place $candidate
            break
          }
        }
      }
      if {$place eq ""} continue
      if {[llength [lmap other $column_points { expr {abs($other - $place) < $half ? 1 : [continue]} }]]} continue
      lappend column_points $place
      set point [list ${grid}_c${column}r${row} $mix $window $x $place]
      if {$keep eq "all"} { lappend points $point } else { lappend needed $point }
    }
  }
}
foreach point $needed { lappend points $point }
foreach point $needed {
  set without [lsearch -all -inline -not -exact $points $point]
  if {[farthest_cell $without] <= $spare_reach} { set points $without }
}
puts "spares: [llength $points] grid points, farthest cell [format %.1f [farthest_cell $points]] um from a point"

# A spare takes the free stretch of row nearest its group's point, so that a
# group stays tight and no placed cell moves. Rows hold the occupied spans of
# every cell, macro and blockage.
set row_spans [dict create]
set rows [$block getRows]
proc overlaps_row {box row} {
  set r [$row getBBox]
  expr {[$box yMin] < [$r yMax] && [$box yMax] > [$r yMin] && [$box xMin] < [$r xMax] && [$box xMax] > [$r xMin]}
}
foreach row $rows { dict set row_spans [$row getName] {} }
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
proc add_span {box} {
  global row_spans rows_at row_height row_bottom
  set first [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}]
  set last [expr {([$box yMax] - 1 - $row_bottom) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $rows_at $index]} continue
    foreach row [dict get $rows_at $index] {
      if {![overlaps_row $box $row]} continue
      dict lappend row_spans [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
set rows_at [dict create]
foreach row $rows { dict lappend rows_at [expr {([[$row getBBox] yMin] - $row_bottom) / $row_height}] $row }
foreach inst [$block getInsts] { add_span [$inst getBBox] }
foreach blockage [$block getBlockages] { add_span [$blockage getBBox] }
foreach row $rows { dict set row_spans [$row getName] [lsort -integer -index 0 [dict get $row_spans [$row getName]]] }

proc place_near {inst tx ty} {
  global row_spans rows_at row_height row_bottom
  set width [[$inst getMaster] getWidth]
  set best ""
  set target_row [expr {($ty - $row_bottom) / $row_height}]
  for {set reach 0} {$reach < 200 && ($best eq "" || $reach * $row_height < $best_cost)} {incr reach} {
    foreach index [lsort -unique [list [expr {$target_row - $reach}] [expr {$target_row + $reach}]]] {
      if {![dict exists $rows_at $index]} continue
      foreach row [dict get $rows_at $index] {
        set box [$row getBBox]
        set pitch [[$row getSite] getWidth]
        set y [$box yMin]
        set free_from [$box xMin]
        foreach span [concat [dict get $row_spans [$row getName]] [list [list [$box xMax] [$box xMax]]]] {
          lassign $span lo hi
          if {$lo - $free_from >= $width} {
            set x [expr {min(max($tx - $width / 2, $free_from), $lo - $width)}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}]
            if {$x < $free_from} { incr x $pitch }
            if {$x + $width <= $lo} {
              set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
              if {$best eq "" || $cost < $best_cost} { set best [list $row $x $y]; set best_cost $cost }
            }
          }
          set free_from [expr {max($free_from, $hi)}]
        }
      }
    }
  }
  if {$best eq ""} { utl::error FLW 129 "no free site near ($tx, $ty) for [$inst getName]" }
  lassign $best row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set spans [dict get $row_spans [$row getName]]
  lappend spans [list $x [expr {$x + $width}]]
  dict set row_spans [$row getName] [lsort -integer -index 0 $spans]
}

# Free row length in a window, in dbu.
proc free_length {x0 y0 x1 y1} {
  global row_spans rows_at row_height row_bottom
  set free 0
  for {set index [expr {($y0 - $row_bottom) / $row_height}]} {$index <= ($y1 - $row_bottom) / $row_height} {incr index} {
    if {![dict exists $rows_at $index]} continue
    foreach row [dict get $rows_at $index] {
      set box [$row getBBox]
      set lo [expr {max($x0, [$box xMin])}]
      set hi [expr {min($x1, [$box xMax])}]
      if {$hi <= $lo} continue
      set length [expr {$hi - $lo}]
      foreach span [dict get $row_spans [$row getName]] {
        lassign $span a b
        set length [expr {$length - max(0, min($b, $hi) - max($a, $lo))}]
      }
      incr free $length
    }
  }
  return $free
}

# In the partition a group takes the emptiest 60 x 30 um window within 30 um
# of its grid point, so that its cells stay close together in the denser
# regions. The top's groups stay on their points, whose reach has less to
# spare.
proc group_point {x y window} {
  global dbu
  set best ""
  for {set dx -$window} {$dx <= $window} {incr dx 10} {
    for {set dy -$window} {$dy <= $window} {incr dy 10} {
      set cx [expr {$x + $dx * $dbu}]
      set cy [expr {$y + $dy * $dbu}]
      set free [free_length [expr {$cx - 30 * $dbu}] [expr {$cy - 15 * $dbu}] [expr {$cx + 30 * $dbu}] [expr {$cy + 15 * $dbu}]]
      set score [expr {$free - 10 * (abs($dx) + abs($dy))}]
      if {$best eq "" || $score > $best_score} { set best [list $cx $cy]; set best_score $score }
    }
  }
  return $best
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc by_place {a b} {
  lassign [center [$a getInst]] ax ay
  lassign [center [$b getInst]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}
proc short_name {master} { string range $master 7 end }
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}
set db [ord::get_db]
set spares {}
set groups {}
foreach point $points {
  lassign $point name mix window x y
  set group spare_$name
  set members {}
  foreach {master count} [dict get $spare_mixes $mix] {
    for {set k 0} {$k < $count} {incr k} {
      lappend members [odb::dbInst_create $block [$db findMaster $master] ${group}_[short_name $master]_$k]
    }
  }
  set low_pins {}
  set high_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend high_pins $iterm } else { lappend low_pins $iterm }
    }
  }
  lassign [group_point $x $y $window] x y
  set widest [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $members]
  foreach inst $widest { place_near $inst $x $y }
  set low_pins [lsort -command by_place $low_pins]
  set ties {}
  for {set k 0} {$k * $tie_fanout < [llength $low_pins]} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${group}_tielo_$k]
    set net [new_net ${group}_low_$k]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] { $iterm connect $net }
    lappend ties $tie
  }
  for {set k 0} {$k * $tie_fanout < [llength $high_pins]} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${group}_tiehi_$k]
    set net [new_net ${group}_high_$k]
    [$tie findITerm L_HI] connect $net
    foreach iterm [lrange $high_pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] { $iterm connect $net }
    lappend ties $tie
  }
  foreach tie $ties {
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set xs [lmap inst $loads { lindex [center $inst] 0 }]
    set ys [lmap inst $loads { lindex [center $inst] 1 }]
    place_near $tie [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  lappend groups $group [concat $members $ties]
  lappend spares {*}$members {*}$ties
}
global_connect
check_placement -verbose
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  write_db $build/8_eco_dry.odb
  exit
}

# REACH AND SHARE
# Every placed standard cell of the level must lie within 300 um of a group
# (Manhattan, centre to centre), and the spares must make 1 to 3% of the
# level's standard cells.
set centers {}
set spread 0.0
foreach {group members} $groups {
  set xs [lmap inst $members { lindex [center $inst] 0 }]
  set ys [lmap inst $members { lindex [center $inst] 1 }]
  set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centers [list $gx $gy]
  set group_spread 0.0
  foreach inst $members {
    lassign [center $inst] cx cy
    set group_spread [expr {max($group_spread, (abs($cx - $gx) + abs($cy - $gy)) / $dbu)}]
  }
  puts [format "spares: %s at (%.1f, %.1f) um, cells within %.1f um" $group [expr {$gx / $dbu}] [expr {$gy / $dbu}] $group_spread]
  set spread [expr {max($spread, $group_spread)}]
}
set tie_length 0.0
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  set xs [lmap iterm [$net getITerms] { lindex [center [$iterm getInst]] 0 }]
  set ys [lmap iterm [$net getITerms] { lindex [center [$iterm getInst]] 1 }]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set tie_length [expr {max($tie_length, $length)}]
}
set spare_names [dict create]
foreach inst $spares { dict set spare_names [$inst getName] 1 }
set cells 0
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [dict exists $spare_names [$inst getName]]} continue
  incr cells
  lassign [center $inst] cx cy
  set nearest Inf
  foreach point $centers {
    lassign $point gx gy
    set nearest [expr {min($nearest, abs($cx - $gx) + abs($cy - $gy))}]
  }
  if {$nearest / $dbu > $farthest} { set farthest [expr {$nearest / $dbu}]; set farthest_cell [$inst getName] }
}
set share [expr {100.0 * [llength $spares] / $cells}]
puts [format "spares: %d groups, %d cells, %.2f%% of %d standard cells, farthest cell %s %.1f um from a group, group spread %.1f um, tie nets within %.1f um" \
  [expr {[llength $groups] / 2}] [llength $spares] $share $cells $farthest_cell $farthest $spread $tie_length]
if {$farthest > $spare_reach} { utl::error FLW 124 [format "%s lies %.1f um from the nearest spare group" $farthest_cell $farthest] }
if {$share < 1.0 || $share > 3.0} { utl::error FLW 125 [format "spares are %.2f%% of the standard cells" $share] }

# HOLD CELLS
# The trunks come out heavier when they are routed again with their rule, and
# a few hold paths at fast lose up to 19 ps against 1.1. A first pass of this
# stage lists each endpoint whose hold fell below the 1.1 database's worst
# (hold_endpoints.tsv). The second pass reads that list (HOLD_FROM) and puts a
# delay cell in front of each endpoint before the one detailed route, because
# a repair after routing needs a second route, which moved the trunks again
# and cost 0.10 ns of setup.
set hold_cells {}
if {[info exists ::env(HOLD_FROM)]} {
  set file [open $::env(HOLD_FROM)]
  set endpoints {}
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend endpoints [lindex [split $line \t] 0]
  }
  close $file
  # The resizer refuses to edit after the spares' database edits (EST-0104)
  # until the parasitics are estimated and the start's SPEF read again.
  estimate_parasitics -placement
  read_corner_spefs $start $corners
  foreach name $endpoints {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set k [llength $hold_cells]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_hold_$k -net_name eco_hold_net_$k
    set cell NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set cell [$other getInst] }
    }
    if {$cell eq "NULL" || [[$cell getMaster] getName] ne "sg13g2_dlygate4sd1_1"} {
      utl::error FLW 133 "no delay cell drives $name after insert_buffer"
    }
    lappend hold_cells $cell
  }
  foreach inst $spares { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $spares { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach inst $hold_cells name $endpoints {
    lassign [center $inst] cx cy
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set ex [expr {([$box xMin] + [$box xMax]) / 2}]
    set ey [expr {([$box yMin] + [$box yMax]) / 2}]
    puts [format "hold cells: %s before %s, %.1f um away" [$inst getName] $name [expr {(abs($cx - $ex) + abs($cy - $ey)) / $dbu}]]
  }
  puts "hold cells: [llength $hold_cells] from $::env(HOLD_FROM)"
}

# DECOUPLING CAPACITANCE
# Every gap of four sites or more takes decaps, the larger first, and the
# filler that fills the rest of each gap in the same pass is taken out again,
# for the plain filler at the end.
proc place_decaps {prefix} {
  set block [ord::get_db_block]
  filler_placement -prefix $prefix {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  global_connect
}
proc placed_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_decap_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
place_decaps DECAP_

# ROUTE
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
source $flow/routing.tcl
lassign [route_with_antennas $build/reports/eco_drc.rpt $build/reports/eco_antennas.txt] violations antennas rounds

set unrouted [llength [lmap net $trunk_nets { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]

# CONSTRAINT CHECK
# check_setup lists the spare flops' clock pins as unclocked, although the
# timer holds them at a constant 0 from their tie cells. Those pins are let
# through, and any other finding fails the stage.
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set kind ""
set findings 0
foreach line [split $log \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set tied [expr {$kind eq "unclocked register/latch pins" && [string match spare_*/CLK $name]
    && [sta::pin_sim_logic_value [get_pins $name]] eq "0"}]
  if {!$tied} { incr findings; utl::warn FLW 131 "check_setup: $kind: $name" }
}
if {$findings || [regexp -all {^Warning: There} $log] > [regexp -all {unclocked register/latch pins} $log]} {
  utl::error FLW 132 "check_setup found unconstrained or unclocked logic beside the spare flops"
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set free_area [expr {$row_area - [placed_area]}]
set decaps [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $decaps [$master getName]]} continue
  dict incr decaps [$master getName]
  set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "decaps: %d sg13g2_decap_8 and %d sg13g2_decap_4, %.0f um2, %.1f%% of the free row area" \
  [dict get $decaps sg13g2_decap_8] [dict get $decaps sg13g2_decap_4] [expr {$decap_area / $dbu / $dbu}] \
  [expr {100.0 * $decap_area / $free_area}]]
check_placement -verbose
write_stage 8_eco.odb

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
write_stage 6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/6_final.v

# FROZEN PLACEMENT
set moved 0
foreach {name before} $origins_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]] ne $before} {
    incr moved
    if {$moved <= 10} { utl::warn FLW 126 "$name was moved, resized or removed" }
  }
}

# REPORTS
extract_wires $build/8_eco $corners $corners
report_stage eco $corners
set end_port_load [net_load $clock_port_net]
foreach corner $corners {
  puts [format "eco: mean register arrival at %s %.3f ns, %.3f ns at the start" $corner \
    [mean_clock_arrival $eco_clock $corner] [dict get $start_arrival $corner]]
}
puts [format "eco: clock port net %s %.1f fF, %.1f fF at the start" $clock_port_net $end_port_load $start_port_load]

# Endpoints whose hold fell below the start's worst, with their setup slack.
# Those with less than 1 ns of setup are left off the list.
set hold_list [open $build/hold_endpoints.tsv w]
puts $hold_list "# endpoint\thold_ns\tsetup_ns, below [format %.4f $start_hold] ns of hold at the start"
# The paths are read first, because a later timing query invalidates them.
set ends [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $start_hold] {
  list [get_property $path endpoint] [get_property $path slack]
}]
set listed 0
foreach end $ends {
  lassign $end pin hold
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < 1.0} {
    puts [format "eco: hold %.4f ns at %s, setup %s ns, not listed" $hold [get_full_name $pin] $setup]
    continue
  }
  puts $hold_list [format "%s\t%.4f\t%.4f" [get_full_name $pin] $hold $setup]
  incr listed
}
close $hold_list
puts [format "eco: %d endpoints below %.4f ns of hold listed in hold_endpoints.tsv, %d hold cells placed" $listed $start_hold [llength $hold_cells]]
set file [open $build/reports/eco.txt w]
puts $file "spare_groups [expr {[llength $groups] / 2}]"
puts $file "spare_cells [llength $spares]"
puts $file [format "spare_share_pct %.2f" $share]
puts $file [format "spare_farthest_um %.1f" $farthest]
puts $file [format "spare_spread_um %.1f" $spread]
puts $file [format "tie_net_length_um %.1f" $tie_length]
puts $file "decap_8 [dict get $decaps sg13g2_decap_8]"
puts $file "decap_4 [dict get $decaps sg13g2_decap_4]"
puts $file [format "decap_area_um2 %.0f" [expr {$decap_area / $dbu / $dbu}]]
puts $file [format "decap_free_area_pct %.1f" [expr {100.0 * $decap_area / $free_area}]]
puts $file "trunk_nets [llength $trunk_nets]"
puts $file [format "clock_port_load_ff %.1f" $end_port_load]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "cells_moved $moved"
puts $file "hold_cells [llength $hold_cells]"
puts $file "hold_endpoints_below_start $listed"
close $file
puts "eco: $violations router violations, $antennas antenna violations after $rounds repair rounds, $unrouted trunk nets unrouted, $moved cells moved"

set end_setup [corner_slack slow max]
set end_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
set faults {}
if {$violations > 0} { lappend faults "$violations router violations" }
if {$unrouted > 0} { lappend faults "$unrouted trunk nets unrouted" }
if {$moved > 0} { lappend faults "$moved cells moved" }
if {$end_setup < 0} { lappend faults [format "setup %.3f ns" $end_setup] }
if {$end_hold < 0} { lappend faults [format "hold %.3f ns" $end_hold] }
if {[llength $faults]} {
  file delete $build/8_eco.odb $build/6_final.odb
  utl::error FLW 127 "the ECO failed: [join $faults {, }]"
}
