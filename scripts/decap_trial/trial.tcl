source $::env(FLOW_DIR)/common.tcl

# DECAP TRIAL
# The level's database with its filler taken out and every gap filled with
# the kit's decaps, the larger first, and plain filler where no decap fits.
read_libs slow
read_db $::env(TRIAL_FROM)
set block [ord::get_db_block]
remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set count [dict create]
foreach inst [$block getInsts] { dict incr count [[$inst getMaster] getName] }
foreach master {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} {
  puts "trial: $master [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]"
}
write_def $::env(TRIAL_DEF)
