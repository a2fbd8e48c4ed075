source $::env(FLOW_DIR)/common.tcl

# The specification's floorplan targets
set target_utilization 52.0
set utilization_tolerance 1.0
set partition_height 560.0               ;# least: two macro rows, halos and the band
set halo 10.0
set max_channel 40.0
set spec_layers {fld_part {Metal5 TopMetal1} quorn_fld {TopMetal1 TopMetal2}}

set failures 0
set lines {}
proc result {ok item detail} {
  global failures lines
  if {!$ok} { incr failures }
  set line [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  lappend lines $line
  puts $line
}

set db [ord::get_db]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]

proc is_buffer {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }
proc macros {} { lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} } }

# Loads of a net, looking through buffers and past antenna diodes
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[loads [$output getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
  return $found
}

# Source of an input pin, looking through buffers
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# FLAT UTILIZATION
# Cells and macros of every level at the floorplan over the die's core: four
# partitions and the top, whose own macros are its two average macros.
proc floorplan_area {path} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $path
  set block [[$other getChip] getBlock]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] in $::macro_names} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isBlock]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
  odb::dbDatabase_destroy $other
  list $cells $macros $core_area
}
lassign [floorplan_area build/flow/fld_part/2_2_floorplan.odb] part_cells part_macros part_core
lassign [floorplan_area build/flow/quorn_fld/2_2_floorplan.odb] top_cells top_macros top_core
set flat [expr {100 * (4 * ($part_cells + $part_macros) + $top_cells + $top_macros) / $top_core}]
result [expr {abs($flat - $target_utilization) <= $utilization_tolerance}] "flat utilization" \
  [format "%.2f%% at the floorplan (target %.0f%% within %.0f)" $flat $target_utilization $utilization_tolerance]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set level_core [expr {[$core dx] * double([$core dy]) / 1e6}]
result 1 "level utilization" [format "%.2f%% placed, %.2f%% at the floorplan (cells and macros of this level)" \
  [expr {100 * ($cell_area + $macro_area) / $level_core}] \
  [expr {100 * ($design eq "fld_part" ? $part_cells + $part_macros : $top_cells + $top_macros + 4 * [um [[[ord::get_db] findMaster fld_part] getWidth]] * [um [[[ord::get_db] findMaster fld_part] getHeight]]) / $level_core}]]

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] outline \
  [format "%.2f x %.2f um, settings %.2f x %.2f" $width $height $die_width $die_height]
if {$design eq "fld_part"} {
  result [expr {$height >= $partition_height}] "partition height" [format "%.2f um (at least %.2f)" $height $partition_height]
}

# MACROS
# Orientation and row by the data flow, and no cell within a halo.
proc box_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}
if {$design eq "fld_part"} {
  set count 0
  foreach inst [macros] {
    incr count
    regexp {^u_bank(\d)\.u_macro(\d)} [$inst getName] -> bank column
    lassign [box_um $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$bank == 0} {
      set ok [expr {$orient eq "R0" && $y0 > $height / 2}]
      set want "N in the upper row, pins facing down"
    } else {
      set ok [expr {$orient eq "MX" && $y1 < $height / 2}]
      set want "FS in the lower row, pins facing up"
    }
    set macro_width [um [[$inst getMaster] getWidth]]
    set ok [expr {$ok && $x0 >= $width - 2 * $macro_width - 3 * $halo}]
    result $ok "macro [$inst getName]" [format "%s at (%.2f, %.2f); wanted %s at the east end" $orient $x0 $y0 $want]
  }
  result [expr {$count == 4}] "macro count" "$count profile macros"
} else {
  for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_part$index]
    lassign [box_um $inst] x0 y0 x1 y1
    set ok [expr {[$inst getOrient] eq "R0" && abs($x0 - [um [$core xMin]] - $sample_strip) < 0.001}]
    if {$index > 0} {
      set channel [expr {$previous_y0 - $y1}]
      set ok [expr {$ok && $channel > 0 && $channel <= $max_channel}]
    } else {
      set channel 0
    }
    result $ok "partition u_part$index" [format "%s at (%.2f, %.2f), %.2f um east of the core's edge, channel above %.2f um" \
      [$inst getOrient] $x0 $y0 [expr {$x0 - [um [$core xMin]]}] $channel]
    set previous_y0 $y0
  }
  set upper [$block findInst u_merger.u_avg_qi.u_macro]
  set lower [$block findInst u_merger.u_avg_vu.u_macro]
  lassign [box_um $upper] ux0 uy0
  lassign [box_um $lower] lx0 ly0 lx1 ly1
  result [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && $uy0 > $ly1}] "average macros" \
    [format "I and Q %s at y %.2f above U and V %s at y %.2f, pins facing" [$upper getOrient] $uy0 [$lower getOrient] $ly0]
}

# The top's partitions keep a narrower halo on their west side, beside the
# sample strip.
set boxes {}
foreach inst [macros] {
  lassign [box_um $inst] x0 y0 x1 y1
  set west [expr {$design eq "quorn_fld" && [string match u_part* [$inst getName]] ? $sample_halo : $halo}]
  lappend boxes [list [expr {$x0 - $west}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um $inst] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - 0.001 && $bx0 < $x1 - 0.001 && $y0 < $by1 - 0.001 && $by0 < $y1 - 0.001} { incr intruders; break }
  }
}
result [expr {$intruders == 0}] "macro halos" \
  "$intruders cells within $halo um of a macro or partition[expr {$design eq "quorn_fld" ? ", or $sample_halo um of a partition's west side" : ""}]"
if {[catch {check_macros} message]} { result 0 "macro legality" $message } else { result 1 "macro legality" "inside the die, on grid, fixed, no overlap" }

# PIN SIDES
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc wanted_side {name} {
  global design
  if {[string match smp_* $name]} { return west }
  if {$design eq "fld_part"} { return east }
  if {[string match prof_* $name]} { return east }
  if {[string match thru_out* $name]} { return south }
  return north
}
set misplaced {}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set actual [side $bterm]
  dict incr sides $actual
  if {$actual ne [wanted_side $name]} { lappend misplaced "$name ($actual)" }
}
result [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]; [dict map {k v} $sides {set v}]"

# SAMPLE PORT BUFFERS
# At the top every sample port meets one buffer in the strip of rows between
# the core's west edge and the partitions, and that buffer meets the
# partition's pin.
if {$design eq "quorn_fld"} {
  set strip_east [expr {[um [$core xMin]] + $sample_strip}]
  set unbuffered {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]]} continue
    incr ports
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} { lappend cells $inst }
    }
    set ok [expr {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]}]
    if {$ok} {
      set buffer [lindex $cells 0]
      lassign [box_um $buffer] x0 y0 x1 y1
      set ok [expr {$x1 <= $strip_east + 0.001}]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
        foreach other [[$iterm getNet] getITerms] {
          set master [[$other getInst] getMaster]
          if {$other ne $iterm && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} { set ok 0 }
        }
      }
    }
    if {!$ok} { lappend unbuffered [$bterm getName] }
  }
  result [expr {$ports > 0 && [llength $unbuffered] == 0}] "sample port buffers" \
    "[expr {$ports - [llength $unbuffered]}] of $ports sample ports meet one buffer in the strip west of x [format %.2f $strip_east] and then the partition[expr {[llength $unbuffered] ? ", not [lrange $unbuffered 0 4]" : ""}]"
}

# ROUTING LAYERS
lassign [dict get $spec_layers $design] spec_top spec_supply
result [expr {$top_routing_layer eq $spec_top && $supply_pin_layer eq $spec_supply}] "flow layers" \
  "signals up to $top_routing_layer, supply pins on $supply_pin_layer"
set tech [$db getTech]
set top_level [[$tech findLayer $spec_top] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "signal pin layers" "[llength $high] pins above $spec_top"
result [expr {[dict keys $supply_layers] eq [list $spec_supply]}] "supply pin layers" "[dict keys $supply_layers]"
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { dict set grid_layers [$layer getName] 1 }
    }
  }
}
set supply_level [[$tech findLayer $spec_supply] getRoutingLevel]
set above [lmap name [dict keys $grid_layers] { expr {[[$tech findLayer $name] getRoutingLevel] > $supply_level ? $name : [continue]} }]
result [expr {[llength $above] == 0}] "grid layers" "[lsort [dict keys $grid_layers]]"

# SCAN
# A spare flop (spare_*) stays off the chains, with its clock, data and scan
# pins on a low tie cell and its reset on a high one.
proc tied_to {iterm master} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [expr {[[[$other getInst] getMaster] getName] eq $master}] }
  }
  return 0
}
set plain {}
set scan_flops {}
set spare_flops {}
set untied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|dllrq)_} $master]} { lappend plain [$inst getName] }
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    set tied [tied_to [$inst findITerm RESET_B] sg13g2_tiehi]
    foreach pin {CLK D SCD SCE} { if {![tied_to [$inst findITerm $pin] sg13g2_tielo]} { set tied 0 } }
    if {!$tied} { lappend untied [$inst getName] }
  } else {
    lappend scan_flops $inst
  }
}
result [expr {[llength $plain] == 0}] "scan flops" "[llength $scan_flops] scan flops, [llength $plain] flops or latches without scan [lrange $plain 0 3]"
result [expr {[llength $untied] == 0}] "spare flops" "[llength $spare_flops] spare flops, [llength $untied] not tied off [lrange $untied 0 3]"

set scan_enable [$block findBTerm scan_en]
set unenabled 0
foreach flop $scan_flops {
  if {[source_of [$flop findITerm SCE]] ne $scan_enable} { incr unenabled }
}
result [expr {$unenabled == 0}] "scan enables" "$unenabled scan flops not enabled from scan_en"

set on_chain {}
foreach chain $scan_ports {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set fault ""
  while 1 {
    set next {}
    foreach load [loads $net] {
      if {[string match *dbBTerm $load] ? [string match scan_out* [$load getName]] : [[$load getMTerm] getName] eq "SCD"} { lappend next $load }
    }
    if {[llength $next] != 1} { set fault "[llength $next] scan loads after $length flops"; break }
    set load [lindex $next 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { set fault "ends at [$load getName]" }
      break
    }
    set flop [$load getInst]
    incr length
    dict set on_chain [$flop getName] $chain
    dict set domains [clock_source $flop] 1
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$fault eq "" && $last ne "" && [regexp $sync_first_stage [$last getName]]} { set fault "ends on [$last getName]" }
  if {$fault eq "" && [dict size $domains] != 1} { set fault "mixes [dict keys $domains]" }
  result [expr {$fault eq ""}] "chain $chain" [expr {$fault eq "" ? "$length flops clocked from [dict keys $domains]" : $fault}]
}
set off [expr {[llength $scan_flops] - [dict size $on_chain]}]
foreach flop $spare_flops { if {[dict exists $on_chain [$flop getName]]} { incr off } }
result [expr {$off == 0}] "chain coverage" "$off scan flops on no chain"

if {$design eq "quorn_fld"} {
  set broken 0
  for {set part 0} {$part < 4} {incr part} {
    set inst [$block findInst u_part$part]
    for {set index 0} {$index < 4} {incr index} {
      set chain [expr {4 * $part + $index}]
      set pin [$inst findITerm "scan_in\[$index\]"]
      if {[source_of $pin] ne [$block findBTerm "scan_in\[$chain\]"]} { incr broken }
      set outs [loads [[$inst findITerm "scan_out\[$index\]"] getNet]]
      if {$outs ne [list [$block findBTerm "scan_out\[$chain\]"]]} { incr broken }
    }
  }
  result [expr {$broken == 0}] "partition chains" "$broken of 32 partition scan ports not wired to their top ports"
}

set file [open $build/reports/floorplan_check.txt w]
puts $file [join $lines "\n"]
close $file
if {$failures} { utl::error FLW 90 "$failures floorplan or scan checks failed" }
puts "floorplan check passed"
