source $::env(FLOW_DIR)/common.tcl

read_stage 2_4_pins.odb slow

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 is owned for power and carries the block's supply pins. Its
# straps stay under 5 um wide, so TM2.bR's 5 um spacing never applies, and
# are 21 um apart anyway. The TopMetal1 straps come in close pairs, so that
# the first pair lies over the 10 um of sample rows at the core's west edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch 50.4 -offset 0.5
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 21.2 -pitch 50.4 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The TopMetal2 straps drop onto each partition's TopMetal1 supply straps.
define_pdn_grid -name partitions -macro -cells fld_part
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# AVERAGE MACROS
define_pdn_grid -name average_macros -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid average_macros -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid average_macros -layers {Metal4 Metal5}
add_pdn_connect -grid average_macros -layers {Metal5 TopMetal1}

pdngen

write_stage 2_5_grid.odb
