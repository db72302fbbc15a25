# ============================================================================
# abstract.tcl  Abstract LEF of the routed chip
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
foreach view {sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$view.lef
}
read_def $::env(DEF)

write_abstract_lef -bloat_occupied_layers $::env(LEF)
