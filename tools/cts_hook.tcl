# ============================================================================
# cts_hook.tcl  Tree builder below the planned clock drivers
# ============================================================================

# Only the nets below the regional drivers and the test clock muxes get a
# tree. -max_skew bounds the skew that the builder would otherwise spend on
# timing, and -no_gate_clones keeps the gate clones that the clock stage
# placed as leaf drivers. The builder holds its upper levels to the fanout
# of 8 only under an explicit set_max_fanout: without it, six regions' tops
# had 9 to 19 loads in sign-off run 13 and each needed one more stage of
# split buffers. Its leaf clusters span up to clock_tree_cluster_span.
set_max_fanout $clock_leaf_size [current_design]
clock_tree_synthesis -clk_nets $clock_tree_nets -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_tree_cluster_span \
  -max_skew $core_skew_bound -no_gate_clones -buf_list $clock_tree_cells
