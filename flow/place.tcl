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
# Memory capture registers
# ----------------------------------------------------------------------------
# The read data of a memory drives 64 fF at most, so each register that
# A_DOUT loads is fixed in the rows just outside the halo at the pin edge,
# under its own pin. Left free, the placer pulled them toward their readers,
# up to 260 um away and around the macro's end.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]
set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set macro_mid [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]

  set captures {}
  set south 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMax] < $macro_mid} { set south 1 }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential]} {
        lappend captures [list $pin_x $inst]
      }
    }
  }
  if {$captures eq {}} continue

  # Two rows at the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$macro_box xMin] || [$row_box xMin] >= [$macro_box xMax]} continue
    if {$south && [$row_box yMax] <= [$macro_box yMin] - $halo} {
      lappend rows [list [expr {[$macro_box yMin] - [$row_box yMax]}] $row]
    } elseif {!$south && [$row_box yMin] >= [$macro_box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$macro_box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 1]
  if {[llength $rows] < 2} {
    error "no rows at the pin edge of [$macro getName]"
  }

  # Each register goes to the row where it lands nearest its pin
  set ends {}
  foreach entry $rows {
    set row [lindex $entry 1]
    dict set ends $row [[$row getBBox] xMin]
  }
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x inst
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach entry $rows {
      set row  [lindex $entry 1]
      set site [[$row getSite] getWidth]
      set x0   [[$row getBBox] xMin]
      set want [expr {$x0 + (($pin_x - $width / 2 - $x0) / $site) * $site}]
      set x    [expr {max($want, [dict get $ends $row])}]
      if {$x + $width > [[$row getBBox] xMax]} continue
      set cost [expr {abs($x + $width / 2 - $pin_x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq {}} {
      error "no room at the pin edge of [$macro getName] for [$inst getName]"
    }
    lassign $best cost row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set ends $row [expr {$x + $width}]
    incr fixed
  }
}
puts "place: $fixed memory capture registers fixed at their pin edges"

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
