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

# spare cells
# A cluster by kind, cell and tie net: a tie drives its net, every other cell has all inputs but the clock on it.
# Each tie takes eight pins, the library's fanout limit.
set spare_cells {
  tielo_0 sg13g2_tielo lo_0
  nand2_0 sg13g2_nand2_1 lo_0
  nand2_1 sg13g2_nand2_1 lo_0
  nor2_0 sg13g2_nor2_1 lo_0
  nor2_1 sg13g2_nor2_1 lo_0
  tielo_1 sg13g2_tielo lo_1
  inv_0 sg13g2_inv_2 lo_1
  inv_1 sg13g2_inv_2 lo_1
  a21oi sg13g2_a21oi_1 lo_1
  o21ai sg13g2_o21ai_1 lo_1
  tielo_2 sg13g2_tielo lo_2
  mux2 sg13g2_mux2_1 lo_2
  xor2 sg13g2_xor2_1 lo_2
  buf sg13g2_buf_4 lo_2
  flop sg13g2_dfrbp_1 lo_2
  diode_0 sg13g2_antennanp -
  diode_1 sg13g2_antennanp -
  tiehi sg13g2_tiehi -
}
set spare_cluster_rows 3
# columns and rows over the core, a pitch of about 224 um
set spare_grid {{core 5 4}}
# The history macros' pin escapes crowd the rows in front of their pin edges, so no cluster stands within this
# depth of such an edge.
set spare_strip_macros {u_history.*}
set spare_strip_depth 40.0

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
# Hold into the history SRAMs' data pins, the lane's closest hold paths at the fast corner, came out 0.06 ns under
# the flow's margin at sign-off (+0.039 ns in release 1.2 on a margin of 0.1).
set hold_margin 0.15
# Extraction at sign-off reads about a tenth more capacitance at the slow corner than the flow does.
set setup_margin 0.2
# The hold ECO on the routed lane repairs on the extraction to this margin: the history SRAMs' data pins, repaired to
# 0.15 ns on global routes, came out at +0.039 ns at sign-off's fast corner (run P5 before the ECO).
set eco_hold_margins {func 0.12}

# routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

