# ============================================================================
# settings.tcl  Layout values by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
set pad_slots          27
set pad_pitch          80.0
set pad_corner         180.0
set bondpad_size       70.0
set sealring_offset    70.0
set pad_core_margin    60.0
set supply_pad_gap     10.0
set port_terminal_size    7.0
set port_terminal_gap     1.0
set port_terminal_overlap 1.0
set pad_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization        0.54
set cell_growth        1.30
set keepout_share      0.30
set keepout_band       30.24
set macro_halo         10.0
set pin_channel        80.0
set pair_gap           2.0
set middle_column_min  400.0
set east_channel       60.0
set afe_band           140.0
set north_band_min     100.0
set south_band_min     350.0

# Core outline frozen at RTL freeze, from the frozen RTL's synthesized area
set frozen_core_width  2088.00
set frozen_core_height 2090.34

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The top-metal rules bound these values: a line wider than 5 um keeps 5 um
# to its neighbour over a run of more than 50 um (TM2.bR), and a plate wider
# than 30 um in both directions needs slits (Slt.c), so each pad feed is
# drawn as parallel pieces of at most pad_feed_piece, pad_feed_spacing apart.
set ring_width         10.0
set ring_spacing       5.0
set ring_offset        4.0
set rail_width         0.44
set strap_width        6.0
set strap_pitch        100.0
set strap_offset       25.0
set sram_strap_width   2.0
set sram_strap_pitch   20.0
set pad_feed_width     65.0
set pad_feed_spacing   5.0
set pad_feed_piece     25.0
set feed_via_cut       0.9
set feed_via_pitch     1.96
set feed_via_enclosure 0.55

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers      Metal1-Metal5
set place_density      0.62
set layer_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Clock distribution
# ----------------------------------------------------------------------------
set clock_pad_name           u_pad_clk_core
set clock_divider_pattern    u_core.u_clk_rst.divider_reg*
set clock_gate_cell          sg13g2_slgcp_1
set clock_leaf_size          8
set clock_gate_leaf_size     8
set clock_leaf_span          200.0
set clock_gate_leaf_span     120.0
set clock_gate_offset        4.0
set clock_gate_fanout        8
# A gate is copied once for each cluster of its registers no wider than
# clock_gate_span. At 250 um the 252 gates became 530 leaf drivers at the
# full clock rate, each with its own clock pin and share of the tree above;
# at 400 um they are 351, which took the clock network's estimate at the
# clock tree stage from 13.8 to 11.7 mW. The wider copies' wires run behind
# the gates, at their enables' duty.
set clock_gate_span          400.0
set clock_middle_cell        sg13g2_buf_4
set clock_gated_buffer       sg13g2_buf_2
set clock_leaf_buffer        sg13g2_buf_4
set clock_free_cell          sg13g2_buf_1
set clock_free_fanout        8
set clock_free_span          250.0
set clock_leaf_sizes         {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set clock_max_slew           0.19
set clock_leaf_max_slew      0.15
set clock_region_cell        sg13g2_buf_16
# No regional driver is smaller than buf_4: in sign-off run 10 the three
# regions balanced with buf_2 drivers reached their registers 0.31 to
# 0.46 ns later routed than on global routes, the other six 0.18 to 0.36 ns.
set clock_region_sizes       {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
# Regions are sized to a bound, not to the latest region: each regional
# driver takes the fastest size whose earliest register comes no more than
# clock_skew_bound before the latest register of the core clock, the skew
# goal of 0.45 ns less 0.05 ns for the routes that follow. A size other
# than the fastest may not take the slew at the driver's own loads past
# clock_bound_load_slew: the driver that the global routes misjudged most
# (buf_4 in the west pin channel 2, sign-off run 13) drove its loads at
# 0.36 ns.
set clock_skew_bound         0.40
set clock_bound_load_slew    0.25
# The tree builder's cells below the regional drivers take a larger size
# where that brings their registers clock_upsize_gain register nanoseconds
# earlier in sum or more: the upper cells of the south band and the middle
# column, each with hundreds of registers below, at about 17 uW each.
set clock_upsize_sizes       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsize_gain        5.0
# A middle buffer behind a clock gate idles while the gate is closed, and
# the gates' enables have a median duty of 0.04 in the workload window, so
# such a buffer is sized up from a gain of clock_gated_upsize_gain.
set clock_gated_upsize_gain  1.0
set clock_branch_cell        sg13g2_buf_16
set clock_trunk_cell         sg13g2_buf_16
set clock_trunk_buffers      2
set clock_divider_tap        1
set clock_repeater_distance  400.0
set clock_tree_cells         {sg13g2_buf_4 sg13g2_buf_8}
# The tree builder's leaf clusters below the regional drivers span up to
# 250 um, the free leaf drivers' own span. With the fanout held to 8 and
# the builder's default span, the AFE region's registers came 0.27 ns after
# those of the latest region built at 250 um, at the clock tree stage
# (trials S and T of the release 2.0 clock ECO record).
set clock_tree_cluster_span  250.0
set clock_branches           {
  west   {afe west_channel_1 west_channel_2}
  east   {east east_channel_1 east_channel_2}
  north  {north}
  south  {south}
}
# The two halves of the middle column take the trunk's last net, which ends
# at its centre, without a branch buffer.
set clock_trunk_regions      {middle_south middle_north}
