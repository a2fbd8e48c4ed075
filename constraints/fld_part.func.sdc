# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds both test inputs low: scan_en selects the functional
# D inputs and opens the clock gates' test enables, scan_mode enables the
# macros and the reset synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# The timing view is written without drivers, because the timing model would
# count the driving cell into every arc and the top applies its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Samples, west
# The top takes 3.5 ns at the die edge and drives each sample into the
# partition from one buffer in its strip beside the west edge, so 0.5 ns is
# left for that buffer and its wires. At the fast corner the top clocks the
# partition about 0.4 ns after its own registers, so the partition takes that
# hold margin. smp_ready runs the other way through one buffer of the strip,
# and the top's output hold at smp_ready[3] read -0.05 ns at slow on a routed
# top without the strip, so the partition holds it 0.3 ns longer.
set samples_in [get_ports {smp_valid smp_data[*] smp_chan[*] smp_last}]
set_input_delay {*}$core -max 4.0 $samples_in
set_input_delay {*}$core -min -0.5 $samples_in
set_output_delay {*}$core -max 4.0 [get_ports smp_ready]
set_output_delay {*}$core -min -0.3 [get_ports smp_ready]

# Spine, east
set spine_in [get_ports {seed_* cfg_* drn_valid drn_bin[*]}]
set spine_out [get_ports {drn_rvalid drn_rdata[*] sts_*}]
set_input_delay {*}$core -max 4.35 $spine_in
set_input_delay {*}$core -min 0.0 $spine_in
set_output_delay {*}$core -max 4.35 $spine_out
set_output_delay {*}$core -min 0.0 $spine_out

# Reset and test, east
# The top brings rst_n and the scan inputs from its north edge, and the
# earliest of them reaches a partition pin about 0.35 ns after the partition's
# mean clock arrival at fast, so the partition counts on 0.5 ns and the top
# holds each instance's pins to it in its own hold repair. With 0.0 the
# partition put two delay cells behind these pins (1.3 ns at slow), which the
# far instance's setup from the north edge could not afford.
set test_in [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 6.5 $test_in
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.5 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$core -max 6.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
