# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk]
create_clock -name clk_apb -period 20.0 [get_ports apb_clk]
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
# macros and the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# CROSSINGS
# The APB bridge crosses by request and acknowledge toggles through sync_2ff
# with address and data held until the acknowledge, so no edge of one clock
# relates to the other. Every path between the clocks is bounded to one core
# period instead, counted without clock latency, and has no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Each raw reset reaches the other domain only at a bridge half's reset
# synchronizer (u_apb_front.u_sync_core, u_apb_back.u_sync_apb). Its input
# delay counts from the mean clock arrival at its own domain's registers,
# which -ignore_clock_latency does not drop, and that arrival is up to 4.2 ns
# after the source edge at the top at slow, less than one core period. The
# bound from the port is therefore two core periods: the reference edge, at
# most one period late, and one period for the path.
set_max_delay [expr {2 * 8.695}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_apb]
set_max_delay [expr {2 * 8.695}] -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_clocks clk_core]

# DRIVERS AND LOADS
# The timing view is written without drivers, because the timing model would
# count the driving cell into every arc and the chip applies its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_clk}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {prof_valid prof_data[*] prof_first prof_last}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]

# Samples, west
set samples_in [get_ports {smp_valid[*] smp_data[*] smp_chan[*] smp_last[*]}]
set_input_delay {*}$core -max 3.5 $samples_in
set_input_delay {*}$core -min 0.0 $samples_in
set_output_delay {*}$core -max 3.5 [get_ports {smp_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {smp_ready[*]}]

# Profiles, east
set profiles_out [get_ports {prof_valid prof_data[*] prof_first prof_last}]
set_input_delay {*}$core -max 4.35 [get_ports prof_ready]
set_input_delay {*}$core -min 0.0 [get_ports prof_ready]
set_output_delay {*}$core -max 4.35 $profiles_out
set_output_delay {*}$core -min 0.0 $profiles_out

# APB, north
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Spectrometer bus, north to south
set_input_delay {*}$core -max 4.35 [get_ports {thru_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {thru_in[*]}]
set_output_delay {*}$core -max 4.35 [get_ports {thru_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {thru_out[*]}]

# Resets and test, north
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_test_in [get_ports [concat rst_n scan_en scan_mode $core_chain_in]]
set_input_delay {*}$core -max 4.35 $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max 4.35 [get_ports $core_chain_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_chain_out]

set apb_test_in [get_ports {apb_rst_n scan_in[20]}]
set_input_delay {*}$apb -max 4.35 $apb_test_in
set_input_delay {*}$apb -min 0.0 $apb_test_in
set_output_delay {*}$apb -max 4.35 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[20]}]
