# core clock
# In shift mode the clock muxes hand every rx and APB register to core_clk, so it is the only clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# shift mode selects core_clk at the clock muxes, bypasses the reset synchronizers and disables the SRAM
set_case_analysis 1 [get_ports test_mode]
# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# every data port gets half of the shift period on each side
source /opt/signoff/sdc.tcl
set half_period 20.0
set core_arrival [at_mean_arrival core_clk]
# The registers are word-addressed, so apb_paddr[1:0] reach no logic and get no delay.
set apb_address [get_ports {apb_paddr[2] apb_paddr[3] apb_paddr[4] apb_paddr[5] apb_paddr[6] apb_paddr[7] apb_paddr[8]
  apb_paddr[9] apb_paddr[10] apb_paddr[11]}]
set data_inputs [concat [get_ports {beam*_* apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[*]}] $apb_address]
set data_outputs [get_ports {chan*_* apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_input_delay {*}$core_arrival -max $half_period $data_inputs
set_input_delay {*}$core_arrival -min 0.0 $data_inputs
set_output_delay {*}$core_arrival -max $half_period $data_outputs
set_output_delay {*}$core_arrival -min 0.0 $data_outputs

# resets
# With the synchronizers bypassed both resets reach the registers directly, so they are timed as data against core_clk.
set resets [get_ports {rst_n apb_presetn}]
set_input_delay {*}$core_arrival -max $half_period $resets
set_input_delay {*}$core_arrival -min 0.0 $resets

# synchronizer inputs
# In shift every scan flop takes its scan input, because scan_en is held at 1, so the functional paths into the
# synchronizers' first stages, which join two clock domains in func, capture nothing. Their hold is not timed in this
# mode. Hold repair there would put delay into the Gray pointer paths, whose bound is 1.2 ns in func.
set synchronizer_inputs [get_pins -of_objects [get_cells -hierarchical *_sync.stage1*] -filter "lib_pin_name == D"]
set_false_path -hold -to $synchronizer_inputs
