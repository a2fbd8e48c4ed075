set design $::env(DESIGN)
set build $::env(BUILD)
set flow $::env(FLOW_DIR)
source $flow/$design/config.tcl

set_thread_count 4

# KIT
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Kit cells that the resizer never picks: clock gates come from the RTL, and
# every flop is a scan flop.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

proc read_lefs {} {
  global pdk macro_names block_views
  read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macro_names { read_lef $pdk/sg13g2_sram/lef/$macro.lef }
  foreach {block views} $block_views { read_lef [dict get $views lef] }
}

# Timing views: the standard cells' from the flow platform's copy, which
# sign-off reads, and the memories' from the kit. The cell views differ
# between the two (revision 0.1.3 against 0.1.4), and the kit's timed the
# partition's paths about 2% slower than sign-off did. The platform's copy of
# the 512x64 memory differs from the kit's only in a maximum capacitance that
# reads as zero.

proc read_libs {corners} {
  global pdk platform macro_names corner_names block_views loaded_corners
  set loaded_corners $corners
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    lassign [dict get $corner_names $corner] cell_corner macro_corner
    set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro $macro_names { lappend libs $pdk/sg13g2_sram/lib/${macro}_$macro_corner.lib }
    # A block's timing view is read where it exists: stages before placement
    # need only its LEF.
    foreach {block views} $block_views {
      if {[file exists [dict get $views $corner]]} { lappend libs [dict get $views $corner] }
    }
    foreach lib $libs {
      if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
    }
  }
}

proc read_stage {name corners} {
  global build
  read_libs $corners
  read_db $build/$name
}

proc write_stage {name} {
  global build
  write_db $build/$name.tmp
  file rename -force $build/$name.tmp $build/$name
}

# PARASITICS AND LAYERS
# Each level reads its own nominal wire and layer values (layer_rc.tcl beside
# its config), fitted to its routed extraction. Extraction gives each corner
# the capacitance that sign-off gives it (rc_scale, below), and the estimates
# before routing take the same scale on capacitance, so that repair at
# placement and global route sees the capacitance that the routed design will
# have. The platform's values, correlated on small designs, put the top's
# Metal5 at 0.61 of its extracted capacitance and Metal2 at 5.8 times its
# extracted resistance. On the top routed from run 020's placement, the worst
# 200 setup endpoints at global route read a median of 0.75 ns more slack
# than routed with those values, and 0.05 ns with the fitted ones.
proc set_layers {} {
  global flow design top_routing_layer rc_scale loaded_corners
  set path $flow/$design/layer_rc.tcl
  set file [open $path]
  set text [read $file]
  close $file
  foreach corner $loaded_corners {
    set scale [dict get $rc_scale $corner]
    set where [expr {[llength $loaded_corners] > 1 ? [list -corner $corner] : {}}]
    set scaled 0
    set layers {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {![regexp {^set_(layer|wire)_rc\s} $line]} { utl::error FLW 3 "$path: unread line: $line" }
      set words $line
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
        incr scaled
      }
      set at [lsearch -exact $words -layer]
      if {$at >= 0} { lappend layers [lindex $words [expr {$at + 1}]] }
      {*}$words {*}$where
    }
    if {!$scaled} { utl::error FLW 4 "$path sets no capacitance" }
    puts "wire and layer capacitance at $corner: $scale x nominal, $scaled values"
  }

  # Every routing layer must have its own values. The platform's file left
  # out TopMetal1, which the top routes on.
  set tech [[ord::get_db] getTech]
  set bottom [[$tech findLayer Metal2] getNumber]
  set top [[$tech findLayer $top_routing_layer] getNumber]
  foreach routing [$tech getLayers] {
    if {[$routing getType] ne "ROUTING" || [$routing getNumber] < $bottom || [$routing getNumber] > $top} continue
    if {[$routing getName] ni $layers} { utl::error FLW 5 "$path has no values for [$routing getName]" }
  }
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
}

# CONSTRAINT CHECKS
# Every object that the SDC names must exist, and every endpoint must be
# constrained, or the stage fails.
proc read_constraints {files} {
  foreach sdc $files {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $log]
    if {$missing} { utl::error FLW 1 "$sdc names $missing objects that do not exist" }
  }
}

# The functional SDC holds scan_en low. The flow frees it, so that the scan
# enable tree and the shift paths are buffered and repaired too, and gives its
# paths four core cycles, because scan_en changes only in scan shift at 40 ns.
# A maximum delay from the port also overrides the bound between the clocks,
# which a multicycle path would not, so the APB domain gets the same time.
proc read_flow_constraints {} {
  global flow_sdc flow_max_slew
  read_constraints $flow_sdc
  unset_case_analysis [get_ports scan_en]
  set_max_delay [expr {4 * 8.695}] -from [get_ports scan_en]
  # A level may ask repair for edges faster than Liberty's 2.5 ns limit, so
  # that long nets are buffered before routing (flow_max_slew, in ns).
  if {[info exists flow_max_slew]} { set_max_transition $flow_max_slew [current_design] }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[regexp {Warning: There (is|are) \d+} $log]} { utl::error FLW 2 "check_setup found unconstrained or unclocked logic" }
}

# SCAN
# The clock port that a register's clock pin traces back to, through clock
# gates and buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$gate getITerms] { if {[$iterm isInputSignal]} { set input $iterm; break } }
    }
    set net [$input getNet]
  }
  return ""
}

# LAYOUT CHECKS
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr faults; utl::warn FLW 30 "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr faults
      utl::warn FLW 31 "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { incr faults; utl::warn FLW 32 "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        incr faults
        utl::warn FLW 33 "$name overlaps [$other getName]"
      }
    }
  }
  if {$faults} { utl::error FLW 34 "$faults macro placement faults" }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      }
    }
  }
  if {$open} { utl::error FLW 41 "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { utl::error FLW 42 "grid of $net: $message" }
  }
}

# STAGE REPORTS
# Setup at the slow corner and hold at every corner that the session has
# loaded. Cell area counts neither blocks, macros nor filler.
proc corner_slack {corner side} {
  if {[llength [sta::scenes]] > 1} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  } else {
    set slack [sta::worst_slack_cmd $side]
  }
  sta::time_sta_ui $slack
}

proc report_stage {stage corners} {
  global build
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set figures [list cells $cells cell_area_um2 [format %.1f $cell_area]]
  set line [format "%s: %d cells, %.0f um2" $stage $cells $cell_area]
  if {"slow" in $corners} {
    set wns [corner_slack slow max]
    if {[llength [sta::scenes]] > 1} {
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    } else {
      set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    }
    lappend figures wns_ns [format %.3f $wns] tns_ns [format %.3f $tns]
    append line [format ", WNS %.3f ns, TNS %.2f ns" $wns $tns]
  }
  foreach corner $corners {
    set hold [corner_slack $corner min]
    lappend figures hold_${corner}_ns [format %.3f $hold]
    append line [format ", hold %s %.3f ns" $corner $hold]
  }
  set file [open $build/reports/$stage.txt w]
  foreach {key value} $figures { puts $file "$key $value" }
  close $file
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $build/reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
  puts $line
}

# Extraction with the kit's rules, which are nominal. Each corner takes the
# capacitance that sign-off gives it: 1.12 times nominal at slow (max RC) and
# 0.88 at fast (min RC). One extraction writes one SPEF a corner,
# PREFIX_CORNER.spef, and each loaded corner reads its own. Extraction drops
# the router's patches from the database, so a stage writes its checkpoint
# first. The session reads back the SPEF of each corner that it has loaded.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
proc extract_wires {prefix corners loaded} {
  global platform rc_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # adjust_rc scales the extraction as the rules gave it, not as the last
  # call left it, so each corner passes its own factor. Chained factors gave
  # the fast SPEFs of every two-corner extraction 0.88 / 1.12 = 0.786 x
  # nominal.
  foreach corner $corners {
    set factor [dict get $rc_scale $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${prefix}_$corner.spef
  }
  read_corner_spefs $prefix $loaded
}
proc read_corner_spefs {prefix corners} {
  if {[llength $corners] == 1} {
    read_spef ${prefix}_$corners.spef
  } else {
    foreach corner $corners { read_spef -corner $corner ${prefix}_$corner.spef }
  }
}

# REPAIR OF HELD NETS
# Repair leaves alone the nets that the SDC holds by case analysis, such as
# scan_mode's, which at the top reached 5.6 ns edges through its diodes. Slew,
# capacitance and fanout are repaired with the held ports freed, and the
# values are set again after. Timing was updated just before, so the case
# values read here are current.
proc repair_design_all {args} {
  global repair_margins
  if {[info exists repair_margins]} { lappend args {*}$repair_margins }
  sta::worst_slack_cmd max
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
    if {$value in {0 1}} { lappend held $port $value }
  }
  foreach {port value} $held { unset_case_analysis $port }
  repair_design {*}$args
  foreach {port value} $held { set_case_analysis $value $port }
}

# CLOCK FANOUT
# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
# left roots of small trees at the top with 16 sinks. Every clock net with
# more than eight sinks (antenna diodes aside) gets one buffer for each eight,
# and all its sinks move to them, so they stay balanced.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lappend sinks $iterm
    }
    if {[llength $sinks] <= 8} continue
    # Sinks in order of place, in groups of eight at most.
    set sorted [lsort -command {apply {{a b} {
      lassign [[$a getInst] getOrigin] ax ay
      lassign [[$b getInst] getOrigin] bx by
      expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
    }}} $sinks]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set pins [lmap iterm $members { get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] }]
      set xs [lmap iterm $members { lindex [[$iterm getInst] getOrigin] 0 }]
      set ys [lmap iterm $members { lindex [[$iterm getInst] getOrigin] 1 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
        -buffer_name clkfan_buf_$split -net_name clkfan_net_$split
      incr split
    }
    puts "clock fanout: [$net getName] had [llength $sinks] sinks, now $groups buffers"
  }
  foreach net [$block getNets] {
    if {[string match clkfan_net_* [$net getName]]} { $net setSigType CLOCK }
  }
  return $split
}
