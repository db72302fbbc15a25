# ============================================================================
# eco_common.tcl  Views, extraction and incremental re-route for the ECO
#                 stages on the routed database
# ============================================================================
# Sourced by clock_eco.tcl and drv_eco.tcl. It reads the database of
# DATABASE with both corners and both timed modes, and gives each stage the
# same extraction and the same way of putting changed cells back into a
# routed design: only the changed cells move, and only the nets they touch
# are routed again.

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
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc report_stage {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "%s: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# The route stage's extraction, written and read back
proc extract {stage_dir name} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  read_spef $stage_dir/$name.spef
}

# Placement status of every cell, taken before an ECO changes any
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [$inst getPlacementStatus]
  }
  return $snapshot
}

# Nets on the signal pins of a cell
proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Puts the cells added since the snapshot, and the cells named in movable,
# into legal places, and routes the touched nets again on top of the routed
# design. The caller has run `global_route -start_incremental` before its
# first change. Fill gives way to these cells; every other cell of the
# snapshot is locked while they are legalized, and gets its status back
# after.
#
# revert, a dict of movable cell name to its first master, lets a resized
# cell that legalization would carry more than eco_max_move from its place
# go back to that master and place, since its longer wires would cost more
# than the new size gains (a middle clock buffer in a pin channel, carried
# 119.7 um, brought its registers 0.5 ns late). Returns the names reverted.
set eco_max_move 20.0

proc legalize_and_route {snapshot movable touched stage {revert {}}} {
  remove_fillers
  set origins [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $movable $name] >= 0} {
      $inst setPlacementStatus PLACED
      dict set origins $name [$inst getLocation]
    } elseif {[dict exists $snapshot $name] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set reverted {}
  dict for {name origin} $origins {
    if {![dict exists $revert $name]} continue
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    lassign $origin x0 y0
    set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($::dbu)}]
    if {$moved > $::eco_max_move} {
      puts [format "%s: %s would move %.1f um, kept at %s" $stage $name $moved [dict get $revert $name]]
      set_size $inst [dict get $revert $name]
      $inst setLocation $x0 $y0
      lappend reverted $name
    }
  }
  if {[llength $reverted] > 0} {
    detailed_placement
  }
  check_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $snapshot [$inst getName]]} {
      $inst setPlacementStatus [dict get $snapshot [$inst getName]]
    }
  }
  foreach name $touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
  if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
  }
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::stage_dir/antenna.rpt]
  puts "$stage: $violations router violations, $antennas antenna violations"
  if {$violations > 0} {
    error "$stage: the router left $violations violations, see $::stage_dir/route_drc.rpt"
  }
  return $reverted
}
