# ============================================================================
# route.tcl  Global route, antenna repair, detailed route and fill
# ============================================================================

source flow/settings.tcl

set stage_dir $::env(STAGE_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Views, modes and corners
# ----------------------------------------------------------------------------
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

set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {fast slow} {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner)
  }
}
set_mode func
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dfrbp_2}

proc report_stage {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
  report_checks -scenes func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "%s: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, the only layer across the SRAMs being
# Metal5. The platform's tracks miss the cell grid, so the tracks of the
# floorplan (0.48 um by 0.42 um) are used as they stand.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The detailed route starts only from a global route without overflow and
# with setup close to met, because a miss here costs a full detailed route.
set routed [expr {![catch {global_route -congestion_report_file $stage_dir/congestion.rpt \
  -congestion_iterations 100} message]}]
write_db $stage_dir/global_route.odb
if {!$routed} {
  error "global route overflows ($message), see $stage_dir/congestion.rpt"
}
estimate_parasitics -global_routing
report_stage global_route
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The SRAM outputs allow only 64 fF, and one of them ended at 65.1 fF after
# detailed routing, so loads are repaired again on the global routes with a
# wider margin than before the tree.
repair_design -slew_margin 10 -cap_margin 20 -max_wire_length 300

set hold_margin 0.10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repaired

# Setup reads worse on global routes than after extraction, so a small miss
# is allowed through. ROUTE_ANYWAY lets a trial run go on past a larger one.
set setup_allowance 0.30
if {[sta::worst_slack -max] < -$setup_allowance && ![info exists ::env(ROUTE_ANYWAY)]} {
  error [format "setup misses by %.3f ns on global routes" [expr {-[sta::worst_slack -max]}]]
}

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
# Filler cells go in before the detailed route, which then sees every row
# complete. The widest go first, because they carry the most Activ and
# GatPoly toward the kit's global density minimums. Decap cells are left
# out, because they break the kit's M1.b.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -verbose 1

# A hook may mend what the detailed route left, with the router's own
# commands.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Port straps
# ----------------------------------------------------------------------------
# The extractor joins pins only through wires of their net, and the router
# draws none between a landing pin, its bond pad and the terminal beyond it.
# Each port net gets a strap on its terminal layer that starts in the inner
# half of the landing pin, which the bond pad leaves free, and runs through
# the bond pad's centre to the terminal.
set block   [ord::get_db_block]
set encoder [odb::dbWireEncoder]
set straps  0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getWire] ne "NULL"} continue
  set terminal [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set layer    [$terminal getTechLayer]
  set pad_box  ""
  set bond_box ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond_box [$iterm getBBox]
    } else {
      set pad_box [$iterm getBBox]
    }
  }
  if {$pad_box eq "" || $bond_box eq "" || [llength [$net getITerms]] != 2} {
    error "port net [$net getName] is not one pad and its bond pad"
  }
  set pad_x  [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y  [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  set quarter [expr {min([$pad_box dx], [$pad_box dy]) / 4}]
  if {abs($bond_x - $pad_x) > abs($bond_y - $pad_y)} {
    set start_x [expr {$pad_x - ($bond_x > $pad_x ? 1 : -1) * $quarter}]
    set start_y $pad_y
  } else {
    set start_x $pad_x
    set start_y [expr {$pad_y - ($bond_y > $pad_y ? 1 : -1) * $quarter}]
  }
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $start_x $start_y
  $encoder addPoint $bond_x $bond_y
  $encoder addPoint [expr {([$terminal xMin] + [$terminal xMax]) / 2}] [expr {([$terminal yMin] + [$terminal yMax]) / 2}]
  $encoder end
  incr straps
}
puts "route: $straps port straps"

# The extraction drops the router's patches, so the layout is written first.
write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def

# ----------------------------------------------------------------------------
# Parasitics and results
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/ovada_tdfe.spef
read_spef $stage_dir/ovada_tdfe.spef
report_stage route
puts "route: $violations router violations, $antennas antenna violations"
