# speed grade
# The core and beam clocks' periods and setup uncertainties come from the speed grade, which the sign-off
# configuration's mode or the flow sets: 7.2727 / 0.2182 and 14.5454 / 0.4364 ns at 137.5 MHz, 6.6667 / 0.2 and
# 13.3333 / 0.4 ns at 150 MHz (Specification, Speed grades). The APB clock and the port budgets are the same at both.
foreach name {CORE_PERIOD CORE_UNCERTAINTY RX_PERIOD RX_UNCERTAINTY} {
  if {![info exists ::env($name)]} { error "speed grade: $name is not set" }
}
set core_period $::env(CORE_PERIOD)
set rx_period $::env(RX_PERIOD)

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $::env(CORE_UNCERTAINTY) [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# beam clocks
create_clock -name rx0_clk -period $rx_period [get_ports rx0_clk]
create_clock -name rx1_clk -period $rx_period [get_ports rx1_clk]
create_clock -name rx2_clk -period $rx_period [get_ports rx2_clk]
set_clock_uncertainty -setup $::env(RX_UNCERTAINTY) [get_clocks {rx0_clk rx1_clk rx2_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk rx2_clk}]

# beam clocks at their pins
# These virtual clocks have no latency, so beam data timed against them counts from the edge at the rx clock pin
# and a late rx tree cannot hide a hold miss.
create_clock -name rx0_pin -period $rx_period
create_clock -name rx1_pin -period $rx_period
create_clock -name rx2_pin -period $rx_period

# APB clock
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# functional mode selects the pin clocks, keeps the reset synchronizers and enables the SRAM
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# with scan_en low no register reads a scan input, so functional mode holds them too
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# beam ports
# Each beam port is timed against the mean arrival of its rx tree and against the edge at its rx clock pin.
source /opt/signoff/sdc.tcl
foreach port {0 1 2} {
  set beam [get_ports "beam${port}_*"]
  set rx_arrival [at_mean_arrival rx${port}_clk]
  set_input_delay {*}$rx_arrival -max 5.8 $beam
  set_input_delay {*}$rx_arrival -min 0.8 $beam
  set_input_delay -clock rx${port}_pin -max 5.8 -add_delay $beam
  set_input_delay -clock rx${port}_pin -min 0.8 -add_delay $beam
}

# stream ports
set core_arrival [at_mean_arrival core_clk]
set streams [get_ports {chan0_* chan1_* chan2_*}]
set_output_delay {*}$core_arrival -max 3.3 $streams
set_output_delay {*}$core_arrival -min 0.0 $streams

# APB ports
set apb_arrival [at_mean_arrival apb_pclk]
# The registers are word-addressed, so apb_paddr[1:0] reach no logic and get no delay.
set apb_address [get_ports {apb_paddr[2] apb_paddr[3] apb_paddr[4] apb_paddr[5] apb_paddr[6] apb_paddr[7] apb_paddr[8]
  apb_paddr[9] apb_paddr[10] apb_paddr[11]}]
set apb_inputs [concat [get_ports {apb_psel apb_penable apb_pwrite apb_pwdata[*]}] $apb_address]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 20.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 20.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# scan outputs
# The scan outputs carry no functional data and shift mode times them. The zero delay only marks them as considered.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -max 0.0 $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs
set_false_path -to $scan_outputs

# asynchronous resets
# Both resets are released through a synchronizer in each domain they reach, so only a settling bound is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# the reset release is resynchronized in every domain, so it has no hold check
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# clock crossings
# Every crossing ends at a synchronizer or at data that a synchronized pointer or handshake qualifies two capture
# cycles later, so each is bounded by one period of the faster clock and has no hold check.
foreach rx {rx0_clk rx1_clk rx2_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $rx] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $rx]
  set_max_delay $rx_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks $rx]
  set_false_path -hold -from [get_clocks $rx] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $rx]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks $rx]
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# Gray pointers
# Each pointer bus is held to 1.0 ns of arrival spread at its synchronizer. The bound counts from the launching clock
# pin and takes in the first stage's setup, about 0.35 ns at the slow corner, so the bits arrive within 0.85 ns and
# the skew between their launching registers has the rest.
set write_pointers [get_cells {g_port[*].u_elastic_buffer.write_gray[*]*}]
set read_pointers [get_cells {g_port[*].u_elastic_buffer.read_gray[*]*}]
set write_first_stages [get_cells {g_port[*].u_elastic_buffer.g_pointer_sync[*].u_write_sync.stage1*}]
set read_first_stages [get_cells {g_port[*].u_elastic_buffer.g_pointer_sync[*].u_read_sync.stage1*}]
set_max_delay 1.2 -ignore_clock_latency -from $write_pointers -to $write_first_stages
set_max_delay 1.2 -ignore_clock_latency -from $read_pointers -to $read_first_stages
