# ============================================================================
# spares.tcl  Spare gates and flops for metal-only changes
# ============================================================================

source flow/settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Each group holds small gates for logic fixes, one scan flop with reset for
# a new register, and three tie-low cells that hold every input, at most
# eight pins on each. The tie for each pin is given by its index.
set spare_pitch 200.0
set spare_cells {
  inv_0   sg13g2_inv_1      {A 1}
  inv_1   sg13g2_inv_1      {A 1}
  nand2_0 sg13g2_nand2_1    {A 0 B 0}
  nand2_1 sg13g2_nand2_1    {A 0 B 0}
  nor2_0  sg13g2_nor2_1     {A 0 B 0}
  nor2_1  sg13g2_nor2_1     {A 0 B 0}
  a21oi   sg13g2_a21oi_1    {A1 1 A2 1 B1 1}
  mux2    sg13g2_mux2_1     {A0 1 A1 1 S 1}
  buf     sg13g2_buf_2      {A 2}
  flop    sg13g2_sdfrbpq_1  {D 2 SCD 2 SCE 2 RESET_B 2}
}
set tie_count 3

# ----------------------------------------------------------------------------
# Core clock net
# ----------------------------------------------------------------------------
# A flop whose clock pin is tied or open is an unclocked register to the
# timer (check_setup), in CI and at sign-off, so the spare flops hang on the
# core side of the clk_core pad and the tree takes them as sinks. The tree
# builder stops on a dont_touch flop (ODB-0370), so they stay free of it.
set core_clock_net NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set core_clock_net [[$pad findITerm p2c] getNet]
  }
}
if {$core_clock_net eq "NULL"} {
  error "spares: no net on the core side of the clk_core pad"
}
set core_clock [$core_clock_net getName]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows are cut around the macro halos and absent from the keep-out, so a
# group goes where three rows run through its whole footprint. Each box of
# the pitch grid gets the free point nearest its centre.
set row_height 0
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]

set footprint_width [expr {round(24.0 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_footprint {x y} {
  upvar #0 row_spans spans row_base base row_height height footprint_width width macro_boxes macros
  set y [expr {$base + (($y - $base) / $height) * $height}]
  for {set row 0} {$row < 3} {incr row} {
    if {![dict exists $spans $y]} {
      return {}
    }
    set inside 0
    foreach span [dict get $spans $y] {
      if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return {}
    }
    incr y $height
  }
  set top $y
  set bottom [expr {$y - 3 * $height}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $bottom < $y1 && $y0 < $top} {
      return {}
    }
  }
  return [list $x $bottom]
}

set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set step  [expr {round(10.0 * $dbu)}]
set sites {}
for {set box_x [$core xMin]} {$box_x < [$core xMax]} {incr box_x $pitch} {
  for {set box_y [$core yMin]} {$box_y < [$core yMax]} {incr box_y $pitch} {
    set centre_x [expr {$box_x + $pitch / 2}]
    set centre_y [expr {$box_y + $pitch / 2}]
    set candidates {}
    for {set x $box_x} {$x < min($box_x + $pitch, [$core xMax])} {incr x $step} {
      for {set y $box_y} {$y < min($box_y + $pitch, [$core yMax])} {incr y $step} {
        lappend candidates [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      set site [free_footprint [lindex $candidate 1] [lindex $candidate 2]]
      if {$site ne {}} {
        lappend sites $site
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Cells are dropped in three rows at the site and legalized with the rest of
# the stage. Outputs stay open. Gates and ties are dont_touch, so that repair
# neither sizes nor removes them.
set tie_master [$db findMaster sg13g2_tielo]
set group 0
set spare_area 0.0
foreach site $sites {
  lassign $site x y
  set ties {}
  set offsets {0 0 0}
  set placed {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$index]
    set low [odb::dbNet_create $block spare_${group}_low_$index]
    [$tie findITerm L_LO] connect $low
    $tie setDoNotTouch 1
    lappend ties $low
    lappend placed $tie
  }
  foreach {kind master_name pins} $spare_cells {
    set cell [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind]
    foreach {pin tie} $pins {
      [$cell findITerm $pin] connect [lindex $ties $tie]
    }
    if {$kind eq "flop"} {
      [$cell findITerm CLK] connect $core_clock_net
    } else {
      $cell setDoNotTouch 1
    }
    lappend placed $cell
  }
  foreach cell $placed {
    set row [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]
    $cell setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + $row * $row_height}]
    $cell setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [[$cell getMaster] getWidth]}]
    set spare_area [expr {$spare_area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
  }
  incr group
}
global_connect

puts [format "spares: %d groups of %d cells and %d ties at a %.0f um pitch, %.0f um2, flops clocked from %s" \
  $group [expr {[llength $spare_cells] / 3}] $tie_count $spare_pitch $spare_area $core_clock]
