# CLOCKS
# Scan shift runs the clock port at 25 MHz under its functional name.
create_clock -name clk_core -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds both test inputs high: every scan flop takes its scan input,
# the clock gates pass the clock, and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Samples, reset and test
# rst_n and the scan inputs count on 0.5 ns from the top, as in the
# functional mode.
set direct_in [get_ports {smp_valid smp_data[*] smp_chan[*] smp_last rst_n scan_en scan_mode scan_in[*]}]
set direct_out [get_ports {smp_ready scan_out[*]}]
set_input_delay {*}$core -max 12.5 $direct_in
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_data[*] smp_chan[*] smp_last scan_en scan_mode}]
set_input_delay {*}$core -min 0.5 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$core -max 12.5 $direct_out
set_output_delay {*}$core -min 0.0 $direct_out

# Spine
set spine_in [get_ports {seed_* cfg_* drn_valid drn_bin[*]}]
set spine_out [get_ports {drn_rvalid drn_rdata[*] sts_*}]
set_input_delay {*}$core -max 20.0 $spine_in
set_input_delay {*}$core -min 0.0 $spine_in
set_output_delay {*}$core -max 20.0 $spine_out
set_output_delay {*}$core -min 0.0 $spine_out
