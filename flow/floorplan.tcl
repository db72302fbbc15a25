# ============================================================================
# floorplan.tcl  Die, L-shaped core, pad ring, macros and grid
# ============================================================================

source flow/settings.tcl
source flow/views.tcl

set stage_dir $::env(STAGE_DIR)
read_verilog $::env(NETLIST)
link_design ovada_tdfe
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set site_width  0.48
set row_height  3.78

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# Width holds both macro columns, the middle column and the east channel, and
# grows toward a square core when the area asks for more. Height is the
# largest of three needs:
#   area:  A_core = (A_cells * growth / utilization + A_macros_with_halos)
#                   / (1 - keepout_share^2), where growth covers scan flops,
#                   clock tree and repair, and the corner is kept out;
#   west:  keep-out and its ring band, AFE receive band, west stack and
#          north band, with the keep-out at keepout_share of the height;
#   east:  south band, east stack and north band.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $width * $height}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  }
}

source flow/macros.tcl

set area_core   [expr {($cell_area * $cell_growth / $utilization + $macro_area) / (1 - $keepout_share ** 2)}]
set column_width [expr {2 * $macro_width + $middle_column_min + $east_channel}]
set core_width  [snap_up [tcl::mathfunc::max $column_width [expr {sqrt($area_core)}]] $site_width]
set area_height [expr {$area_core / $core_width}]
set west_height [expr {($keepout_band + $afe_band + $west_stack + $north_band_min) / (1 - $keepout_share)}]
set east_height [expr {$south_band_min + $east_stack + $north_band_min}]
set core_height [snap_up [tcl::mathfunc::max $area_height $west_height $east_height] $row_height]

# The outline was frozen with the RTL and is never widened. A later
# netlist keeps it as long as its planned utilization stays within two
# points of the target, which the region densities then confirm.
if {[info exists frozen_core_width]} {
  set frozen_free [expr {$frozen_core_width * $frozen_core_height * (1 - $keepout_share ** 2) - $macro_area}]
  set frozen_utilization [expr {$cell_area * $cell_growth / $frozen_free}]
  puts [format "core: planned utilization %.3f in the frozen outline of %.2f x %.2f um" \
    $frozen_utilization $frozen_core_width $frozen_core_height]
  if {$frozen_utilization > $utilization + 0.02} {
    error [format "a planned utilization of %.3f no longer fits the frozen outline of %.2f x %.2f um" \
      $frozen_utilization $frozen_core_width $frozen_core_height]
  }
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}

puts [format "core: cells %.0f um2, macros with halos %.0f um2, core %.0f um2" $cell_area $macro_area $area_core]
puts [format "core: height %.1f um (area %.1f, west %.1f, east %.1f), width %.1f um (columns %.1f)" \
  $core_height $area_height $west_height $east_height $core_width $column_width]

# ----------------------------------------------------------------------------
# Die from the pad ring
# ----------------------------------------------------------------------------
# The pads need pad_slots slots an edge. A larger core adds filler slots, so
# that the ring's inner edge keeps pad_core_margin around the core.
set ring_depth  [expr {$bondpad_size + $sealring_offset}]
set core_span   [tcl::mathfunc::max $core_width $core_height]
set edge_slots  [tcl::mathfunc::max $pad_slots [expr {int(ceil(($core_span + 2 * $pad_core_margin) / $pad_pitch))}]]
set die_size    [expr {$edge_slots * $pad_pitch + 2 * $pad_corner + 2 * $ring_depth}]
set pad_inner   [expr {$ring_depth + $pad_corner}]
puts [format "die: %.1f um square, %d pad slots an edge" $die_size $edge_slots]

set core_x0 [snap_down [expr {($die_size - $core_width) / 2}] $site_width]
set core_y0 [snap_down [expr {($die_size - $core_height) / 2}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

if {$core_x0 - $pad_inner < $pad_core_margin || $core_y0 - $pad_inner < $pad_core_margin} {
  error "core leaves less than $pad_core_margin um to the pad ring"
}

# ----------------------------------------------------------------------------
# L-shaped core
# ----------------------------------------------------------------------------
# The southwest keep-out spans keepout_share of the core's width and height.
# Rows stop one band further out, and the grid's inner ring edges run in that
# band, so that the keep-out itself stays empty on every layer.
set keepout_x1 [snap_up [expr {$core_x0 + $keepout_share * $core_width}] $site_width]
set keepout_y1 [snap_up [expr {$core_y0 + $keepout_share * $core_height}] 0.42]
set notch_x1   [snap_up [expr {$keepout_x1 + $keepout_band}] $site_width]
set notch_y1   [snap_up [expr {$keepout_y1 + $keepout_band}] $row_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_size 0 $die_size $die_size 0 $die_size] \
  -core_area [list $notch_x1 $core_y0  $core_x1 $core_y0  $core_x1 $core_y1 \
                   $core_x0 $core_y1  $core_x0 $notch_y1  $notch_x1 $notch_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

create_blockage -region [list $core_x0 $core_y0 $keepout_x1 $keepout_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pads, macros, scan flops and grid
# ----------------------------------------------------------------------------
source flow/pads.tcl
place_macro_columns
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/scan_swap.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
report_design_area
write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
write_verilog $stage_dir/ovada_tdfe.v
