# ============================================================================
# route_hook.tcl  Router clean-up and repair on extracted routes
# ============================================================================

finish_route

# Hold into the SRAM inputs reads a few ps worse after extraction than on
# global routes, so hold is mended once more on the routed design. Setup is
# mended to 0.4 ns, because sign-off extracts the slow corner at 1.12 times
# the nominal capacitance that this extraction uses, which took 0.40 ns off
# a long MBIST compare path from a memory in a pin channel. The
# repair of limits inside this command stopped laypnr 0.25.0 with LPN-0009
# (index out of bounds in buf/sites.rs), so it is left out.
repair_routed_timing -rounds 3 -setup_margin 0.4 -hold_margin 0.05 -skip_design \
  -extract_args "-ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
