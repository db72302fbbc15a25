# ============================================================================
# func.sdc  Functional mode
# ============================================================================

# Test controls held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/at_speed.sdc
source constraints/electrical.sdc
