# clock gates beside their registers
place_clock_gates_with_sinks
detailed_placement

# the tree; clock wires are estimated as M5 (clock_wire_layer)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 {*}[tool_options clock_tree_synthesis]
repair_clock_nets
detailed_placement
