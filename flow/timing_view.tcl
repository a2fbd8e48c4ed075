source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
read_stage $stage.odb $corner
set_layers

# The view is written from the functional SDC without its driving cells, in a
# session with this corner alone, so that no other corner's clock-to-output
# leaks into it. Once the tree is built its latency is in every arc.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints constraints/$design.func.sdc
if {$stage in {5_2_route 6_final}} {
  extract_wires $build/$stage $corner $corner
} else {
  estimate_parasitics -placement
}

# EDGES AT THE PORTS
# The view is written without the SDC's driving cells, since the chip times
# its own driver into each pin's capacitance. Each input port still takes the
# transition that the SDC's driving cell gives there (flow/port_edges.tcl, in
# a session of its own), since that edge shapes the first cells inside, which
# the model's arcs hold, and the written check and clock arcs are scalar in
# the input transition. With ideal edges the models of run 023 read the
# clock-to-output delays up to 0.060 ns early at slow against the routed
# levels timed with those drivers.
set edges $build/${design}_$corner.edges.tsv
file delete -force $edges
set ::env(EDGE_OUT) $edges
if {$stage in {5_2_route 6_final}} { set ::env(EDGE_SPEF) $build/${stage}_$corner.spef }
if {[catch {exec openroad -no_init -no_splash -exit $flow/port_edges.tcl > $build/${design}_$corner.edges.log 2>@1} message]} {
  utl::error FLW 8 "port edges of $design at $corner: $message (log $build/${design}_$corner.edges.log)"
}
set stream [open $edges]
gets $stream
set count 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name rise fall
  set port [get_ports $name]
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  incr count
}
close $stream
set inputs [llength [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_name $port }] {^(VDD|VSS)$}]]
if {$count != $inputs} { utl::error FLW 9 "$edges gives edges of $count inputs, $design has $inputs" }
puts "$design $corner: input transitions of the SDC's drivers on $count inputs"

# MODEL
# The model would count a source latency into every arc.
set_clock_latency -source 0 [all_clocks]
set model $build/${design}_$corner.model.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# DERATES OF THE CHECK ARCS
# write_timing_model times the block with the SDC's derates set aside. The
# chip's cell derate still reaches the model's clock-to-output arcs, which are
# cell delays there, but never its setup and hold arcs. Each input's setup
# and hold margin is measured here as the model measures it, from the port to
# every register of one clock launched by that clock, with the derates and
# without, and the difference is added to the model's check values.
proc check_margins {clock} {
  set clock_pin [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    foreach side {max min} {
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 8]
      foreach end $ends {
        # A port can keep the SDC's delay against another clock, so only
        # paths launched by this clock count. The launch clock is the tag's
        # fourth word.
        set start [[$end path] start_path]
        if {[lindex [$start tag] 3] ne $clock} continue
        set rf [expr {[$start edge] eq "^" ? "rise" : "fall"}]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
          set key [list $name $clock_pin setup_$edge $rf]
          set margin [expr {$data - $latency + $check}]
        } else {
          set key [list $name $clock_pin hold_$edge $rf]
          set margin [expr {$latency - $data + $check}]
        }
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} { dict set margins $key $margin }
      }
    }
  }
  return $margins
}

# Every input is launched at zero by each clock in turn. The SDC's delays
# carry a reference pin, and only the one against the same clock can be
# replaced, so a port takes the others' zero delays as additions.
proc launch_inputs {clock} {
  foreach port [all_inputs -no_clocks] {
    if {[catch {set_input_delay 0 -clock $clock $port} message]} {
      if {![string match "*already has an input delay with a reference pin*" $message]} { error $message }
      set_input_delay 0 -clock $clock -add_delay $port
    }
  }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set derated {}
foreach clock $clocks {
  launch_inputs $clock
  set derated [dict merge $derated [check_margins $clock]]
}
unset_timing_derate
set plain {}
foreach clock $clocks {
  launch_inputs $clock
  set plain [dict merge $plain [check_margins $clock]]
}

set derates $build/${design}_$corner.derates.tsv
set stream [open $derates w]
puts $stream "pin\trelated_pin\ttiming_type\ttransition\tplain_ns\tderated_ns"
dict for {key margin} $plain {
  if {![dict exists $derated $key]} { utl::error FLW 5 "[join $key] is timed without derates only" }
  puts $stream "[join $key \t]\t[format %.5f $margin]\t[format %.5f [dict get $derated $key]]"
}
close $stream
if {[dict size $derated] != [dict size $plain]} { utl::error FLW 6 "some checks are timed with derates only" }
puts "$design $corner: [dict size $plain] check arcs measured with and without derates"

# CLOCK TREE PATHS
# write_timing_model takes each clock's earliest and latest sink by the
# latency that includes the sink's own clock tree path, a partition's for
# example, but writes only the delay to that sink's pin. At fast a partition
# pin of the top was the latest sink, so the top's maximum left out the
# partition's tree and read 0.547 ns against a minimum of 0.796 ns. Each value
# is set instead to the whole latency that report_clock_latency gives with the
# sinks' own trees, timed as the model is, without derates and source latency.
set trees $build/${design}_$corner.clock_trees.tsv
set stream [open $trees w]
puts $stream "pin\ttiming_type\ttiming_sense\ttransition\tnetwork_ns\tlatency_ns"
foreach clock $clocks {
  set clock_pin [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set sense [expr {$from eq $to ? "positive_unate" : "negative_unate"}]
      set internal {0 0}
    } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> early late]} {
      set source [list $early $late]
    } elseif {[regexp {^\s*(\S+)\s+(\S+) internal clock latency$} $line -> early late]} {
      set internal [list $early $late]
    } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
      foreach side {min max} total [list $early $late] inserted $source inside $internal {
        set latency [expr {$total - $inserted}]
        puts $stream [join [list $clock_pin ${side}_clock_tree_path $sense $to \
          [format %.5f [expr {$latency - $inside}]] [format %.5f $latency]] \t]
      }
    }
  }
}
close $stream

puts [exec python3 $flow/derate_checks.py --liberty $model --derates $derates --clock-trees $trees \
  --out $build/${design}_$corner.lib]
