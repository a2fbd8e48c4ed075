set report $::env(REFERENCE_POWER_REPORT)

# DESIGN
read_liberty $::env(REFERENCE_CELL_LIB)
read_liberty $::env(REFERENCE_SRAM_LIB)
read_verilog $::env(REFERENCE_NETLIST)
link_design $::env(REFERENCE_TOP)
read_sdc $::env(REFERENCE_SDC)

# ACTIVITY
# No workload trace exists for the flat reference netlist. Every data input
# toggles 0.1 times a clock period with a duty of 0.5, and the tool
# propagates that through the logic and registers. Clocks toggle every edge.
set_power_activity -input -activity 0.1 -duty 0.5

report_power -digits 4 > $report

# SUMMARY
# The SRAM's internal and leakage power come from its typical view at every
# corner, so the macro and total figures are estimates.
set text [read [open $report]]
set summary [open $report a]
puts $summary "\nSUMMARY"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "report_power gave no $group row"
  }
  puts $summary "[string tolower $group]_power_mw [format %.3f [expr {$total * 1e3}]]"
}
close $summary
