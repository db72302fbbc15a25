# ============================================================================
# pads.tcl  Pad ring, bond pads and port terminals
# ============================================================================

# Slots run west to east on the north and south edges and south to north on
# the east and west edges. A signal pad is named by its port, a supply pad by
# its instance, and "-" leaves a slot to the fillers.
set north_slots {
  dsp_rx_data[0] dsp_rx_data[1] dsp_rx_data[2] dsp_rx_data[3] dsp_rx_data[4]
  dsp_rx_data[5] dsp_rx_data[6] dsp_rx_data[7] dsp_rx_data[8] u_pad_vdd_n0
  spi_sck spi_csn spi_mosi clk_core spi_miso test_mode scan_en u_pad_vss_n0
  dsp_rx_data[9] dsp_rx_data[10] dsp_rx_data[11] dsp_rx_data[12] dsp_rx_data[13]
  dsp_rx_data[14] dsp_rx_data[15] dsp_rx_valid dsp_rx_port
}
set east_slots {
  u_pad_iovdd_e0 dsp_tx_ready[0] dsp_tx_ready[1]
  dsp_tx_data[0] dsp_tx_data[1] dsp_tx_data[2] dsp_tx_data[3]
  dsp_tx_data[4] dsp_tx_data[5] dsp_tx_data[6] dsp_tx_data[7] u_pad_vdd_e0
  dsp_tx_valid dsp_clk dsp_tx_tag[0] dsp_tx_tag[1] u_pad_vss_e0
  dsp_tx_data[8] dsp_tx_data[9] dsp_tx_data[10] dsp_tx_data[11]
  dsp_tx_data[12] dsp_tx_data[13] dsp_tx_data[14] dsp_tx_data[15] - u_pad_iovss_e0
}
set west_slots {
  afe_rx_data[0] afe_rx_data[1] afe_rx_data[2] afe_rx_data[3] afe_rx_data[4]
  afe_rx_data[5] afe_rx_data[6] afe_rx_clk afe_rx_data[7] afe_rx_data[8]
  afe_rx_data[9] afe_rx_data[10] afe_rx_data[11] afe_rx_data[12] afe_rx_data[13]
  afe_rx_sel - u_pad_vdd_w0 - u_pad_vss_w0 - rst_n u_pad_vdd_w1 - u_pad_vss_w1 -
  u_pad_iovdd_w0
}
set south_slots {
  afe_tx_data[0] afe_tx_data[1] afe_tx_data[2] afe_tx_data[3] afe_tx_data[4]
  afe_tx_data[5] afe_tx_data[6] afe_tx_clk afe_tx_data[7] afe_tx_data[8]
  afe_tx_data[9] afe_tx_data[10] afe_tx_data[11] afe_tx_data[12] afe_tx_data[13]
  afe_tx_sel - u_pad_vdd_s0 - u_pad_vss_s0 - u_pad_iovss_s0 - u_pad_vdd_s1 -
  u_pad_vss_s1 -
}

# A port's pad is the I/O cell on the port's net.
proc find_pad {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set inst [$block findInst $name]
  } else {
    set inst NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set inst [$iterm getInst]
      }
    }
  }
  if {$inst eq "NULL"} {
    error "no pad found for $name"
  }
  return [$inst getName]
}

proc is_supply_pad {name} {
  if {$name in {- corner}} {
    return 0
  }
  set master [[[ord::get_db_block] findInst [find_pad $name]] getMaster]
  return [expr {[$master getType] eq "PAD_POWER"}]
}

# The kit's supply pads break its rules where they abut another pad or a
# corner, so a filler of supply_pad_gap goes between them.
proc supply_gap {left right} {
  global supply_pad_gap
  if {$left eq "-" || $right eq "-"} {
    return 0.0
  }
  if {[is_supply_pad $left] || [is_supply_pad $right]} {
    return $supply_pad_gap
  }
  return 0.0
}

# Spare length of a larger die is shared out at both ends of each edge, so
# that the mid-north pads stay at mid-north.
proc place_side {row slots start} {
  global pad_pitch edge_slots
  set neighbours [concat corner $slots corner]
  set offsets {}
  set length 0.0
  for {set index 0} {$index < [llength $slots]} {incr index} {
    set length [expr {$length + [supply_gap [lindex $neighbours $index] [lindex $neighbours $index+1]]}]
    lappend offsets $length
    set length [expr {$length + $pad_pitch}]
  }
  set length [expr {$length + [supply_gap [lindex $slots end] corner]}]
  set spare [expr {$edge_slots * $pad_pitch - $length}]
  if {$spare < 0} {
    error "pads of $row need $length um, the edge has [expr {$edge_slots * $pad_pitch}] um"
  }
  set margin [expr {floor($spare / 2)}]
  foreach name $slots offset $offsets {
    if {$name ne "-"} {
      place_pad -row $row -location [expr {$start + $margin + $offset}] [find_pad $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Ring rows and pads
# ----------------------------------------------------------------------------
make_fake_io_site -name pad_site    -width 1 -height $pad_corner
make_fake_io_site -name corner_site -width $pad_corner -height $pad_corner
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
  -corner_site corner_site -offset $ring_depth

place_side IO_NORTH $north_slots $pad_inner
place_side IO_SOUTH $south_slots $pad_inner
place_side IO_EAST  $east_slots  $pad_inner
place_side IO_WEST  $west_slots  $pad_inner

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------
# Each bond pad overlaps its pad's landing metal, so that both share metal on
# every layer. A supply pad's bond pad covers the whole landing depth, since
# any less is a short against the pad's obstruction. A signal pad's bond pad
# covers only the outer half of the landing pin, because the extractor
# refuses a wire point that two pins of one net cover, and the port strap
# starts in the inner half.
set block [ord::get_db_block]
set signal_pads {}
set supply_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    if {[[$inst getMaster] findMTerm pad] eq "NULL"} {
      lappend supply_pads [$inst getName]
    } else {
      lappend signal_pads [$inst getName]
    }
  }
}
set landing [[[[ord::get_db] findMaster sg13g2_IOPadIn] findMTerm pad] getBBox]
set landing_depth [expr {[$landing dy] / double($dbu)}]
set bond_x [expr {($pad_pitch - $bondpad_size) / 2}]
place_bondpad -bond bondpad_70x70 -offset [list $bond_x [expr {$landing_depth - $bondpad_size}]] $supply_pads
place_bondpad -bond bondpad_70x70 -offset [list $bond_x [expr {$landing_depth / 2 - $bondpad_size}]] $signal_pads
remove_io_rows

# A supply pad's bond pad joins the pad's supply net, or its metal is a
# short against the pad's supply pin.
foreach {pattern net type} {
  u_pad_vdd_   VDD   -power
  u_pad_vss_   VSS   -ground
  u_pad_iovdd_ IOVDD -power
  u_pad_iovss_ IOVSS -ground
} {
  add_global_connection -net $net -inst_pattern "IO_BOND_${pattern}.*" -pin_pattern {^pad$} $type
}

# ----------------------------------------------------------------------------
# Port terminals
# ----------------------------------------------------------------------------
# A port's terminal is a small box on the top signal layer at the outer edge
# of its bond pad, reaching 1 um into the bond pad's metal and 8 um beyond
# it, toward the die edge, since the kit asks for 7 um of metal where it
# leaves a pad. A terminal wholly inside the pad's or the bond pad's pin
# stops the extractor, and the bond pad's own terminal on TopMetal2 lies
# above the top signal layer.
set terminal_layer   [$tech findLayer [lindex [split $signal_layers -] end]]
set terminal_half    [expr {round($port_terminal_size / 2 * $dbu)}]
set terminal_inner   [expr {round(($bondpad_size / 2 - $port_terminal_overlap) * $dbu)}]
set terminal_outer   [expr {round(($bondpad_size / 2 + $port_terminal_gap + $port_terminal_size) * $dbu)}]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pad_box  [[[$block findInst [find_pad [$port getName]]] findITerm pad] getBBox]
  set bond_box ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond_box [$iterm getBBox]
    }
  }
  if {$bond_box eq ""} {
    error "port [$port getName] has no bond pad"
  }
  set pad_x  [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y  [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  if {abs($bond_x - $pad_x) > abs($bond_y - $pad_y)} {
    set sign [expr {$bond_x > $pad_x ? 1 : -1}]
    set x0 [expr {$bond_x + $sign * $terminal_inner}]
    set x1 [expr {$bond_x + $sign * $terminal_outer}]
    set y0 [expr {$bond_y - $terminal_half}]
    set y1 [expr {$bond_y + $terminal_half}]
  } else {
    set sign [expr {$bond_y > $pad_y ? 1 : -1}]
    set x0 [expr {$bond_x - $terminal_half}]
    set x1 [expr {$bond_x + $terminal_half}]
    set y0 [expr {$bond_y + $sign * $terminal_inner}]
    set y1 [expr {$bond_y + $sign * $terminal_outer}]
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $terminal_layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
  $pin setPlacementStatus FIRM
}
