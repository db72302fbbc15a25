# ============================================================================
# electrical.sdc  Pad drive, board load and derates for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Board side
# ----------------------------------------------------------------------------
# The Liberty capacitance unit is 1 pF, so 10.0 is the 10 pF board load.
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
