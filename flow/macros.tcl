# ============================================================================
# macros.tcl  SRAM columns in back-to-back pairs
# ============================================================================

# Column contents from bottom to top. Each pair is placed back to back, the
# lower macro with its pins to the south (R0) and the upper one mirrored with
# its pins to the north (MX), and pin channels separate the pairs. The two
# macros of a pair stand a small gap apart, because abutted they break the
# Metal2 spacing rule where their edge shapes meet.
set west_column {u_avg_0 u_avg_1 u_ref_0 u_ref_1 u_tapstore}
set east_column {u_txbuf0_0 u_txbuf0_1 u_txbuf0_2 u_txbuf1_0 u_txbuf1_1 u_txbuf1_2}

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM macro for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc stack_height {names} {
  global pin_channel pair_gap
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set height 0.0
  set index 0
  foreach name $names {
    set master [[find_macro $name] getMaster]
    set height [expr {$height + [$master getHeight] / double($dbu)}]
    if {$index % 2 == 1 && $index < [llength $names] - 1} {
      set height [expr {$height + $pin_channel}]
    } elseif {$index % 2 == 0 && $index < [llength $names] - 1} {
      set height [expr {$height + $pair_gap}]
    }
    incr index
  }
  return $height
}

set macro_width 0.0
foreach name [concat $west_column $east_column] {
  set master [[find_macro $name] getMaster]
  set macro_width [tcl::mathfunc::max $macro_width \
    [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
set west_stack [stack_height $west_column]
set east_stack [stack_height $east_column]

proc place_column {names x y} {
  global pin_channel pair_gap
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set inst [find_macro $name]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    $inst setOrient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-12s %-3s at %8.2f %8.2f" $name [$inst getOrient] $x $y]
    set y [expr {$y + $height}]
    if {$index % 2 == 1} {
      set y [expr {$y + $pin_channel}]
    } else {
      set y [expr {$y + $pair_gap}]
    }
    incr index
  }
}

# The west column stands flush with the core's west edge above the AFE
# receive band. The east column is set back by the east channel and its top
# pins face the north band, so the south band takes what height is left.
proc place_macro_columns {} {
  global west_column east_column west_stack east_stack macro_width
  global core_x0 core_x1 core_y1 notch_y1 afe_band east_channel north_band_min
  set row_height 3.78
  place_column $west_column $core_x0 [expr {ceil(($notch_y1 + $afe_band) / $row_height) * $row_height}]
  set east_y [expr {floor(($core_y1 - $north_band_min - $east_stack) / $row_height) * $row_height}]
  place_column $east_column [expr {$core_x1 - $east_channel - $macro_width}] $east_y
}
