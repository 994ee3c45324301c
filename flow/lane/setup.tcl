# floorplan
set site_name CoreSite
# release 1.0's core, from 521,100 um2 of cells and macros at the first synthesis and 52% utilization
set core_size {1119.36 895.86}
set macro_halo 20.0
set pin_layer Metal4
set pin_pitch 4.8
set output_pin_pitch 2.88

# routing
set signal_layers Metal2-Metal5

# placement
set place_density 0.60

# scan
set scan_band 15.12
set scan_port_buffer sg13g2_buf_2
set scan_hop_buffer sg13g2_buf_1
set scan_hop_limit 40.0
set lockup_latch sg13g2_dllrq_1
set synchronizer_first_stage {*.stage1$*}

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.05
set clock_port core_clk
set gate_driver sg13g2_buf_8
set gate_leaf sg13g2_buf_4
set gate_leaf_size 8
set macro_clock_delay sg13g2_buf_1
set macro_clock_tolerance 0.06
set hold_margin 0.1
# Extraction at sign-off reads about a tenth more capacitance at the slow corner than the flow does.
set setup_margin 0.2

# routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
