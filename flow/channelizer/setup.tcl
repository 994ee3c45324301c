# floorplan
set core_utilization 0.52
set lane_master lane
set lane_channel 20.0
set macro_halo 10.0
set south_registers {u_output_switch.* u_remap_sequencer.* g_frame_delay.*}
set register_file_registers {u_apb_slave.* u_core_registers.* u_core_reset.* u_apb_reset.*}

# The south band carries every lane output the whole length on Metal3 and Metal5, at most this share of their tracks.
set south_bus_layers {Metal3 Metal5}
set south_bus_share 0.40

# pins
set edge_pin_layer Metal4
set side_pin_layer Metal3
set pin_pitch 2.88

# routing
set signal_layers Metal2-TopMetal1

# placement
# The regions are sized at the starting utilization, and scan flops and repairs fill them past 60%.
set place_density 0.80
