# ============================================================================
# finish.tcl  Final DEF, netlist and hand-off views
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner    $::env(CORNER)

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, so that the Liberty view
# of the fast corner carries no slow clock-to-output.
set corner_names {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
                  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
                  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}}
lassign [dict get $corner_names $corner] cells_corner pads_corner memories_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells_corner}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pads_corner}.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_${memories_corner}.lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
foreach mode {shift mbist func} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------
# The simulation netlist leaves out the cells that carry no logic.
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
                   sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000
                   sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner bondpad_70x70}
write_def $stage_dir/ovada_tdfe.def
write_verilog -remove_cells $physical_only $stage_dir/ovada_tdfe.v
write_verilog -include_pwr_gnd $stage_dir/ovada_tdfe_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing views
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/ovada_tdfe_$corner.spef
read_spef $stage_dir/ovada_tdfe_$corner.spef

foreach mode {func shift mbist} {
  write_sdc -mode $mode $stage_dir/ovada_tdfe_$mode.sdc
}
set_mode func
write_timing_model -library_name ovada_tdfe_$corner $stage_dir/ovada_tdfe_$corner.lib

report_checks -path_delay min_max -group_path_count 1 -format end
puts [format "finish: corner %s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]
