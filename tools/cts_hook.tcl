# ============================================================================
# cts_hook.tcl  Tree builder below the planned clock drivers
# ============================================================================

# Only the nets below the regional drivers and the test clock muxes get a
# tree. -max_skew bounds the skew that the builder would otherwise spend on
# timing, and -no_gate_clones keeps the gate clones that the clock stage
# placed as leaf drivers.
clock_tree_synthesis -clk_nets $clock_tree_nets -sink_clustering_size $clock_leaf_size \
  -max_skew $core_skew_bound -no_gate_clones -buf_list $clock_tree_cells
