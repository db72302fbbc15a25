# ============================================================================
# shift.sdc  Scan shift and capture at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------
# With test_mode high the clock muxes put clk_core on every domain. scan_en
# stays free, so that shift and capture paths are both timed on this clock.
set_case_analysis 1 [get_ports test_mode]

set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
# Every other pin, rst_n and scan_en included, is driven and strobed by the
# tester at a quarter of the period from the clock pin. The reset reaches every
# flop through the bypass muxes here, so it is timed as recovery and removal.
set tester_delay [expr {0.25 * $shift_period}]
set_input_delay  -clock clk_core -max $tester_delay [all_inputs -no_clocks]
set_input_delay  -clock clk_core -min 0.0           [all_inputs -no_clocks]
set_output_delay -clock clk_core -max $tester_delay [all_outputs]
set_output_delay -clock clk_core -min 0.0           [all_outputs]

source constraints/electrical.sdc
