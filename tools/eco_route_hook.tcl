# ============================================================================
# eco_route_hook.tcl  Router clean-up after the patch's detailed route
# ============================================================================

# Timing repair on extracted routes is left out, because it may size or
# buffer cells of the release that the patch must keep as they are.
finish_route
