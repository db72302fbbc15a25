# ============================================================================
# pdn.tcl  Core ring on the L outline, straps, rails and SRAM grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS!?$}     -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# pdngen draws the ring around the core's bounding box. Two strap pairs run
# along the inner edges of the keep-out band, and the ring pieces outside the
# corner are removed below, which leaves a ring on the L outline.
define_pdn_grid -name core
add_pdn_ring -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -layer Metal1    -followpins -width $rail_width
add_pdn_stripe -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring

add_pdn_stripe -layer TopMetal1 -width $ring_width -spacing $ring_spacing -pitch $core_width \
  -offset [expr {$keepout_x1 - $core_x0 + $ring_spacing + $ring_width / 2}] -number_of_straps 1 \
  -extend_to_core_ring
add_pdn_stripe -layer TopMetal2 -width $ring_width -spacing $ring_spacing -pitch $core_height \
  -offset [expr {$keepout_y1 - $core_y0 + $ring_spacing + $ring_width / 2}] -number_of_straps 1 \
  -extend_to_core_ring
add_pdn_connect -layers {Metal1 TopMetal1}
add_pdn_connect -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros take their supplies on Metal4 stripes and block Metal1 to Metal4,
# so thin Metal5 straps cross every stripe and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Ring on the L outline
# ----------------------------------------------------------------------------
# Every supply shape in the quadrant southwest of the inner strap pairs goes,
# and ring pieces that reach into it are cut back to its edge.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set inner_x [expr {round(($keepout_x1 + $ring_spacing / 2) * $dbu)}]
set inner_y [expr {round(($keepout_y1 + $ring_spacing / 2) * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 >= $inner_x || $y0 >= $inner_y} continue
      if {[$box isVia] || ($x1 <= $inner_x && $y1 <= $inner_y)} {
        odb::dbSBox_destroy $box
      } elseif {$x1 <= $inner_x} {
        odb::dbSBox_create $swire [$box getTechLayer] $x0 $inner_y $x1 $y1 [$box getWireShapeType]
        odb::dbSBox_destroy $box
      } elseif {$y1 <= $inner_y} {
        odb::dbSBox_create $swire [$box getTechLayer] $inner_x $y0 $x1 $y1 [$box getWireShapeType]
        odb::dbSBox_destroy $box
      } else {
        continue
      }
      incr removed
    }
  }
}
puts "grid: $removed supply shapes removed or cut at the southwest corner"
