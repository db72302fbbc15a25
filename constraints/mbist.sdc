# ============================================================================
# mbist.sdc  Memory BIST at speed
# ============================================================================

# MBIST runs from the SPI start bit with functional clocks, so the test
# controls are held off exactly as in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/at_speed.sdc
source constraints/electrical.sdc
