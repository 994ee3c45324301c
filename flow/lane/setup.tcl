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

# tie cells
# One tie drives at most the library's fanout of 8 pins, all within a box of this half perimeter (specification,
# Tie cells). Spare ties stay with their clusters.
set tie_fanout 8
set tie_distance 120.0
set tie_keep {spare_*}

# The scan enable, which case analysis holds in both modes, gets a tree planned for the fanout limit alone: leaves
# of eight flops within 80 um, then eights of buffers within 300 and 800 um.
set constant_net_trees {scan_en 8 {80 300 800 4000} {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} scan_enable}

# scan
set scan_band 15.12
set scan_port_buffer sg13g2_buf_2
set scan_hop_buffer sg13g2_buf_1
set scan_hop_limit 100.0
set lockup_latch sg13g2_dllrq_1
set synchronizer_first_stage {*.stage1$*}

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
# The gated subtrees take 2,503 of the 3,528 registers, so the tree builder's own leaves need this span to reach the
# cluster size: eight neighbouring ungated registers lie within 70 um (median) to 86 um (three quarters) of half
# perimeter, and 60 um gave leaves of 3.6 registers.
set clock_cluster_diameter 100
set clock_max_skew 0.05
set clock_port core_clk
set gate_driver sg13g2_buf_8
set gate_leaf sg13g2_buf_4
set gate_leaf_size 8
# No gate leaf spans more than this, as at the top: leaves along the reorder words and FFT delay lines reached 390 um
# and a 166 ps clock edge, and set the latest gated subtrees.
set gate_leaf_span 150.0
# sizes for trimming the gate subtrees behind the built tree, the built size first
set gate_drivers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16}
set gate_leaves {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_8}
# A macro's read leaves about 0.9 ns at 150 MHz after its 5.15 ns clock-to-output, so each macro's clock pin leads
# the registers that capture its reads by 0.1 to 0.2 ns, and those registers stand at its pins.
set macro_captures {u_history.*}
set macro_clock_delay sg13g2_buf_1
set macro_clock_lead 0.1
set macro_clock_tolerance 0.1
# Hold margins (specification, Hold margins). Repair after the tree and on global routes only clears what misses, since
# the routed hold ECO pads every endpoint on the extraction to the margin that its class needs at sign-off: pairs of
# flow and sign-off slack at the fast corner on release 1.4's lane gave sign-off at most 0.017 ns below the flow at
# the flops and 0.069 ns below it at the history SRAMs' inputs, for a sign-off target of +0.05 ns.
set hold_margin 0.02
set mode_hold_margin 0.02
set hold_margin_pins {u_history.g_macro*.u_sram.u_macro/A_CLK 0.05}
# Extraction at sign-off reads about a tenth more capacitance at the slow corner than the flow does.
set setup_margin 0.2
set eco_hold_margins {func 0.07 shift 0.07}
# Delay cells give hold repair its delay in one cell where buffers take several, as in front of the SRAMs' inputs.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_hold_margin_pins {u_history.g_macro*.u_sram.u_macro/A_CLK 0.125}

# the core clock's port net and the tree's root net, routed with twice the spacing
set clock_ndr_nets {core_clk clknet_0_core_clk}

# routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

