# speed grade
# The core clock's period and setup uncertainty come from the speed grade, which the sign-off configuration's mode
# or the flow sets: 7.2727 and 0.2182 ns at 137.5 MHz, 6.6667 and 0.2 ns at 150 MHz (Specification, Speed grades).
foreach name {CORE_PERIOD CORE_UNCERTAINTY} {
  if {![info exists ::env($name)]} { error "speed grade: $name is not set" }
}
set core_period $::env(CORE_PERIOD)

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $::env(CORE_UNCERTAINTY) [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# functional mode holds the reset bypass and the SRAM disable off
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# boundary budgets
# every lane port is registered on the lane side, so the lane and the top each get half a period
source /opt/signoff/sdc.tcl
set half_period [expr {$core_period / 2.0}]
set core_arrival [at_mean_arrival core_clk]
set data_inputs [get_ports {in_* coef_* scan_in[*]}]
set data_outputs [get_ports {out_* scan_out[*]}]
set_input_delay {*}$core_arrival -max $half_period $data_inputs
# The top delivers input data no earlier than 0.05 ns after the mean clock arrival at the lane's registers, so the
# lane repairs its inputs' hold against that and the top's flat check holds it to the budget (specification,
# Boundary hold budget).
set input_hold_budget 0.05
set_input_delay {*}$core_arrival -min $input_hold_budget $data_inputs
set_output_delay {*}$core_arrival -max $half_period $data_outputs
set_output_delay {*}$core_arrival -min 0.0 $data_outputs

# asynchronous reset
# rst_n is asynchronous and released through the lane's own synchronizer, so its paths are bounded, not timed to the clock
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to the clock and its release is resynchronized, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
