source $::env(FLOW_DIR)/common.tcl

# One corner a session, timed as sign-off times it: the functional SDC with
# both test inputs held, the clocks propagated and the wires extracted.
set corner $::env(CORNER)
read_stage 6_final.odb $corner
set_layers

set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
extract_wires $build/6_final $corner $corner
report_stage final_$corner $corner
report_clock_skew > $build/reports/final_${corner}_skew.txt
