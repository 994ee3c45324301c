# floorplan
set core_utilization 0.52
# north and south band heights of release 1.0's outline, sized by the first synthesis
set band_heights {147.42 75.60}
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

# revision code: the wrapper's tie cell pairs and the registers that read them
set revision_code_cells u_apb_slave.u_revision_code
set revision_code_readers {u_apb_slave.apb_prdata*}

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
# one row of clusters along each band, a pitch of about 305 um over the 4,567 um core
set spare_grid {{south_band 15 1} {north_band 15 1}}
# The coefficient macro's pin escapes need the rows in front of its pin edge: with three clusters there, an address
# pin's slew came out at 0.83 ns against its 0.60 ns limit at sign-off (run P5).
set spare_strip_macros {u_coef_store.*}
set spare_strip_depth 40.0

# tie cells
# One tie drives at most the library's fanout of 8 pins, all within a box of this half perimeter (specification,
# Tie cells). Spare ties stay with their clusters and the revision code's pairs with their readers.
set tie_fanout 8
set tie_distance 120.0
set tie_keep {spare_* u_apb_slave.u_revision_code.*}

# a planned tree for the scan enable, for the fanout limit alone
set constant_net_trees {scan_en 8 {80 300 1000 4600} {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} scan_enable}

# scan
set scan_band 15.12
set scan_port_buffer sg13g2_buf_2
set port_buffer_cell sg13g2_buf_4
set port_repeater_spacing 500.0
set scan_hop_buffer sg13g2_buf_1
set scan_hop_limit 100.0
set lockup_latch sg13g2_dllrq_1
set synchronizer_first_stage {*.stage1$*}

# clock trees
# The trunk's buffers stand at most this far apart. Matching adds buffers of about one step each until the lanes
# and the top's registers are within the tolerance.
set core_clock_port core_clk
set local_clock_ports {rx0_clk rx1_clk rx2_clk apb_pclk}
set trunk_buffer_cell sg13g2_buf_16
set trunk_spacing 400.0
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set gate_cell sg13g2_slgcp_1
set gate_driver sg13g2_buf_8
set gate_leaf sg13g2_buf_4
set gate_leaf_size 8
# No gate leaf spans more than this: a deskew leaf whose registers stretched over 870 um gave a 168 ps clock edge at
# the typical corner against its 150 ps limit (run P5).
set gate_leaf_span 150.0
set gate_span 500.0
set gate_most_registers 64
# No tree is delayed to spare hold cells on paths from another tree: the matching in clock.tcl sets the latencies.
set clock_keep_tree_latency 1
set matching_steps 12
set matching_step 0.094
set matching_tolerance 0.1
# The coefficient macro's read leaves about 0.9 ns at 150 MHz after its 5.15 ns clock-to-output, so its clock pin
# leads the registers that capture its reads by 0.1 to 0.2 ns, and those registers stand at its pins.
set macro_captures {u_coef_store.*}
set macro_capture_places $macro_captures
set macro_clock_delay sg13g2_buf_1
set macro_clock_lead 0.1
set macro_clock_tolerance 0.1
# After routing, the taps' trees came out about 0.1 ns faster than on global routes (flat skew check), so the top's
# groups are matched to one buffer later than the lanes.
set top_group_bias 0.1
# The top matches its groups to the lane's insertion budget rather than to whatever the lane's view gives, so that a
# lane whose view stays within the tolerance leaves the top's trees, and the hold cells that follow from them, as they
# are; the flow stops on a view outside it (specification, Boundary hold budget).
set lane_insertion_budget 1.02
set lane_insertion_tolerance 0.06

# A lane's rst_n pin reaches its reset synchronizer's two flops through 0.28 ns of the lane's own buffer and wire,
# and their recovery time is 0.23 ns, at the slow corner (flat timing of trial Z2). The layout budgets 0.55 ns for
# both (reset_budget.tcl).
set lane_reset_inside 0.55
# On the routed layout the lanes count by their views, which the lane's own extraction gives at nominal wires. In flat
# timing on sign-off's extraction the lanes' registers came out 0.06 ns later against the top's groups than that
# (run C2, layout of run S2), so the top's groups aim that much later.
set routed_top_group_bias 0.06
# Hold margins (specification, Hold margins). Repair after the trees and on global routes only clears what misses, in
# func and, in a session of its own after the trees, in shift; the routed hold ECO pads each endpoint on the
# extraction to the margin that sign-off needs.
set hold_margin 0.02
set mode_hold_margin 0.02
# The hold ECO on the routed top pads every endpoint on the extraction to this margin: pairs of flow and sign-off
# slack at the fast corner on release 1.4's top gave sign-off at most 0.025 ns below the flow at the flops, for a
# sign-off target of +0.05 ns (specification, Hold margins).
set eco_hold_margins {func 0.075 shift 0.075}
# In shift, flat timing with the lanes' netlists puts the core clock's mean arrival, which the output budgets count
# from, 0.107 ns later than the top's own timing over the lanes' views, so the APB outputs' hold read -0.001 ns flat
# against +0.106 ns at the top (run P8). Their ECO margin in shift is 0.15 ns, from the SDC's minimum
# output delay of 0.0 ns, so that flat timing keeps about +0.05 ns (specification, Hold margins).
set eco_hold_port_margins {shift {{apb_prdata[*] apb_pready apb_pslverr} 0.15 0.0}}
# Extraction at sign-off reads about a tenth more capacitance at the slow corner than the flow does.
set setup_margin 0.2
set repair_slew 0.8
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Hold repair takes the delay cells alone, each worth several of the smallest buffers.
set hold_delay_only_buffers {sg13g2_buf_1 sg13g2_buf_2}

# the core clock's port net, the trunk, its branches and feeds to the lanes and the taps, and the roots of the taps'
# trees, routed with twice the spacing
set clock_ndr_nets {core_clk clock_trunk_*_net clock_west_*_net clock_east_*_net clock_lane*_net clock_top*_net
  clknet_0_clock_top*_tree_net}

# routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
