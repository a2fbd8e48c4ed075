set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set partitions {u_part0 u_part1 u_part2 u_part3}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# LIBERTY
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} { stop "unknown corner $corner, not one of [dict keys $corner_files]" }
lassign [dict get $corner_files $corner] cell_corner macro_corner
# Standard cells from the flow platform's copy of their Liberty, which
# sign-off and the flow read; memories from the kit.
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libs $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

if {($top_spef eq "") != ($part_spef eq "")} { stop "give the SPEF of both levels or of neither" }
set inputs [concat $libs [list $top_netlist $part_netlist]]
if {$top_spef ne ""} { lappend inputs $top_spef $part_spef }
foreach file $inputs {
  if {![file readable $file]} { stop "missing $file" }
}

foreach lib $libs { read_liberty $lib }

# NETLISTS
read_verilog $part_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set status [catch { link_design quorn_fld } message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$status} { stop "link_design: $message" }
set unknown [regexp -all -line {not found} $link_log]
if {$unknown} { stop "link_design found no Liberty cell or module for $unknown masters and made black boxes of them" }

# The partition must come in as its own netlist, never as a timing view.
if {[llength [get_lib_cells -quiet */fld_part]]} { stop "a timing view of fld_part is loaded" }
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} { stop "$instance is not in the top's netlist" }
  if {![get_property $cell is_hierarchical]} { stop "$instance is a leaf cell, not the partition's netlist" }
  set leaves [llength [get_cells -quiet $instance/*]]
  if {$leaves == 0} { stop "$instance links to an empty module" }
}
puts "linked quorn_fld with [llength $partitions] partitions of [llength [get_cells -quiet u_part0/*]] cells each"

# PARASITICS
# OpenSTA matches SPEF names with the file's own divider, so it is set from
# the header for each file.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

set parasitics [expr {$top_spef ne ""}]
if {$parasitics} {
  read_parasitics $top_spef
  foreach instance $partitions { read_parasitics $part_spef -path $instance }
}
