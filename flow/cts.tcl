# ============================================================================
# cts.tcl  Clock trees, timing repair and legal placement
# ============================================================================

source flow/settings.tcl

set stage_dir $::env(STAGE_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Views, modes and corners
# ----------------------------------------------------------------------------
# Every library of both corners is read before the database, and each scene
# names its own. The functional and MBIST modes share one SDC, so func stands
# for both. Shift is timed too, so that the scan links get hold repair.
set views(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
set views(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]
foreach file [concat $views(slow) $views(fast)] {
  read_liberty $file
}
read_db $::env(DATABASE)

foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  foreach corner {fast slow} {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner)
  }
}
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dfrbp_2}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in func, so -case_ports gives its net the
# buffer tree that shift needs. Wires are cut at 300 um, because single-drive
# gates on 380 to 510 um of routed wire in an MBIST compare chain read 0.5 ns
# slower in sign-off than on global routes.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10 -max_wire_length 300
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Leaf clusters stay at eight sinks because the kit's Liberty limits fanout
# to eight, on clock nets too. The skew bound covers the tree and its routing
# reserve, under the 0.6 ns that the core clock allows.
set_mode func
set core_skew_bound 0.45
clock_tree_synthesis -sink_clustering_size 8 -max_skew $core_skew_bound \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The constraints are read again with ::clock_tree_built set, so that port
# budgets count from the built tree.
set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. SRAM inputs
# need about 0.1 ns of hold beyond what the macro's Liberty gives at the fast
# corner, so that margin is kept on every end.
set hold_margin 0.10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
report_checks -scenes func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -scenes func_fast -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_design_area

puts [format "cts: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
