# ============================================================================
# place.tcl  Timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/views.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# The global placer treats the keep-out and the halos as density only, so the
# cells are legalized onto the rows before any check reads the result.
detailed_placement
check_placement

# Long wires from the placement get buffers and sized drivers before the
# placed timing is judged, as the clock tree stage would give them anyway.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr cells
  }
}
puts [format "place: %d standard cells, worst setup slack %.3f ns, total negative slack %.3f ns" \
  $cells [sta::worst_slack -max] [sta::total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Integration checks
# ----------------------------------------------------------------------------
source flow/integration.tcl

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $stage_dir/ovada_tdfe.v
