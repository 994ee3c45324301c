# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# shift mode bypasses the reset synchronizer and disables the SRAMs
set_case_analysis 1 [get_ports test_mode]
# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# boundary budgets
# the scan ports get half of the shift period on each side, as in functional mode
source /opt/signoff/sdc.tcl
set half_period 20.0
set core_arrival [at_mean_arrival core_clk]
set data_inputs [get_ports {in_* coef_* scan_in[*]}]
set data_outputs [get_ports {out_* scan_out[*]}]
set_input_delay {*}$core_arrival -max $half_period $data_inputs
set_input_delay {*}$core_arrival -min 0.0 $data_inputs
set_output_delay {*}$core_arrival -max $half_period $data_outputs
set_output_delay {*}$core_arrival -min 0.0 $data_outputs

# asynchronous reset
# with the synchronizer bypassed rst_n reaches the registers directly, so its path is bounded by half the shift period
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to the clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
