# ============================================================================
# wide_metal_spacing.drc  TopMetal2 space beside wide lines (rule TM2.bR)
# ============================================================================
# SG13G2 layout rules, TM2.bR: the space between TopMetal2 lines, where at
# least one of them is wider than 5.0 um and the parallel run is more than
# 50.0 um, is at least 5.0 um. The kit's main deck draws the wide lines as a
# layer of their own and measures the space to it with shielding on; a wide
# line's own edge then lies on top of the wide layer's edge and shields the
# neighbour, so a gap of 4 um between two 10 um lines over 1 mm reads clean
# there. This deck measures the same space with shielding off.
#
# Run by sign-off as an own deck: $input, $top_cell and $report are given.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

wide_half = 2.5     # half the 5.0 um width that makes a line wide
min_space = 5.0     # um
min_run   = 50.0    # um; a run must be longer than this

topmetal2 = polygons(134, 0)
wide      = topmetal2.sized(-wide_half.um).sized(wide_half.um)
# Each gap is found from both sides; the two edge pairs merge to one marker.
topmetal2.sep(wide, min_space.um, projection_limits((min_run + 0.001).um, nil), transparent)
         .polygons.merged.output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
