source $::env(FLOW_DIR)/common.tcl

read_stage 2_2_floorplan.odb slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# PARTITIONS
# Four strips stacked on the west side, u_part0 north, each touching the
# west edge for its samples and the spine for its drain.
lassign [size fld_part] part_width part_height
set core_south [lindex $core_area 1]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$core_south + (3 - $index) * $partition_pitch}]
  place_macro -macro_name u_part$index -location [list $partition_x $y] -orientation R0 -exact
  [$block findInst u_part$index] setPlacementStatus FIRM
}

# AVERAGE MACROS
# Both sit east of the corridor at mid-height with their pins facing each
# other across the merger: I and Q above in N, U and V below in FS.
lassign [size RM_IHPSG13_1P_512x64_c2_bm_bist] macro_width macro_height
set spine_x [expr {$partition_x + $part_width + $spine_channel}]
set macro_x [snap [expr {$spine_x + $corridor_width + $macro_halo}] 0.48]
set middle [expr {$die_height / 2}]
place_macro -macro_name u_merger.u_avg_qi.u_macro -orientation R0 -exact \
  -location [list $macro_x [expr {$middle + $merger_height / 2}]]
place_macro -macro_name u_merger.u_avg_vu.u_macro -orientation MX -exact \
  -location [list $macro_x [expr {$middle - $merger_height / 2 - $macro_height}]]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 6} { utl::error FLW 12 "found $placed blocks and macros, expected 6" }

# HALOS
# Rows are cut to the narrow halo, and the blockages keep the full halo
# everywhere else.
cut_rows -halo_width_x $sample_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {[string match u_part* [$inst getName]] ? round($sample_halo * $dbu) : $halo}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channels between the partitions are plain routing channels.
for {set index 0} {$index < 3} {incr index} {
  set upper [[$block findInst u_part$index] getBBox]
  set lower [[$block findInst u_part[expr {$index + 1}]] getBBox]
  odb::dbBlockage_create $block [$upper xMin] [$lower yMax] [expr {[$upper xMax] + $halo}] [$upper yMin]
}

write_stage 2_3_macros.odb
