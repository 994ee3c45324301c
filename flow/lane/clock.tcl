source flow/lib/clock_subtrees.tcl
source flow/lib/macro_captures.tcl

# The gates are the kit's, instantiated in the RTL, and keep their size.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $gates

# subtrees behind the gates, then one tree from the clock pin over the gates, the other registers and the macros
build_gate_trees sg13g2_slgcp_1 $gate_driver $gate_leaf $gate_leaf_size $gate_leaf_span
legalize
set cts_tool_options {}
run_hook cts_options
clock_tree_synthesis -clk_nets [get_nets $clock_port] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_tool_options
trim_gate_trees sg13g2_slgcp_1 $gate_drivers $gate_leaves
legalize

# macro clock pins ahead of the registers that capture their reads
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
lead_macro_clocks $macro_captures $macro_clock_lead $macro_clock_tolerance $macro_clock_delay [list $clock_port]
