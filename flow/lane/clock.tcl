# one tree from the clock pin over every register and the three macros
set cts_tool_options {}
run_hook cts_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_tool_options
