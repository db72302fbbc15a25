# ============================================================================
# pdn.tcl  Core ring, pad feeds, straps, rails and SRAM grid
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
#
# A pair starts ring_spacing past the keep-out's edge, or ring_spacing past
# the regular strap that would otherwise come nearer to it: the rule TM2.bR
# asks 5 um beside a line wider than 5 um over a run of more than 50 um.
proc pair_start {edge core0} {
  global ring_spacing ring_width strap_width strap_pitch strap_offset
  set low  [expr {$edge + $ring_spacing}]
  set span [expr {2 * $ring_width + $ring_spacing}]
  set moved 1
  while {$moved} {
    set moved 0
    set first [expr {int(floor(($low - $core0 - $strap_offset - $strap_width - $ring_spacing) / $strap_pitch))}]
    for {set k $first} {$k <= $first + 2} {incr k} {
      set center [expr {$core0 + $strap_offset + $k * $strap_pitch}]
      set s0 [expr {$center - $strap_width / 2}]
      set s1 [expr {$center + $strap_width / 2}]
      if {$s1 + $ring_spacing > $low && $s0 - $ring_spacing < $low + $span} {
        set low [expr {ceil(($s1 + $ring_spacing) * 200) / 200.0}]
        set moved 1
      }
    }
  }
  return $low
}
set pair_x0 [pair_start $keepout_x1 $core_x0]
set pair_y0 [pair_start $keepout_y1 $core_y0]
puts "grid: keep-out strap pairs start at x = $pair_x0 and y = $pair_y0 um"

define_pdn_grid -name core
add_pdn_ring -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -layer Metal1    -followpins -width $rail_width
add_pdn_stripe -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring

add_pdn_stripe -layer TopMetal1 -width $ring_width -spacing $ring_spacing -pitch $core_width \
  -offset [expr {$pair_x0 - $core_x0 + $ring_width / 2}] -number_of_straps 1 \
  -extend_to_core_ring
add_pdn_stripe -layer TopMetal2 -width $ring_width -spacing $ring_spacing -pitch $core_height \
  -offset [expr {$pair_y0 - $core_y0 + $ring_width / 2}] -number_of_straps 1 \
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

# ----------------------------------------------------------------------------
# Supply pad feeds
# ----------------------------------------------------------------------------
# The supply pads carry the core supplies on rails 22 to 40 um inside their
# core-facing edge, and pdngen joins only pad pins that reach that edge. Its
# fallback taps the pad ring's rails from above on the east and west edges
# only, and never a VDD pad's own pin, so the twelve core pads are joined to
# their ring here instead. On a VDD pad the VSS rail lies between the VDD
# rail and the edge on TopMetal1, so the VDD feed leaves the pad on
# TopMetal2 alone.
set tech      [ord::get_db_tech]
set top_lower [$tech findLayer TopMetal1]
set top_upper [$tech findLayer TopMetal2]
set feed_half [expr {round($pad_feed_width / 2 * $dbu)}]
set feed_gap  [expr {round($pad_feed_spacing * $dbu)}]
set feed_piece [expr {round($pad_feed_piece * $dbu)}]

# Coordinates along the pad's edge (a) and toward the core (u)
proc to_frame {side x0 y0 x1 y1} {
  switch $side {
    south {return [list $x0 $x1 $y0 $y1]}
    north {return [list $x0 $x1 [expr {-$y1}] [expr {-$y0}]]}
    west  {return [list $y0 $y1 $x0 $x1]}
    east  {return [list $y0 $y1 [expr {-$x1}] [expr {-$x0}]]}
  }
}

proc to_die {side a0 a1 u0 u1} {
  switch $side {
    south {return [list $a0 $u0 $a1 $u1]}
    north {return [list $a0 [expr {-$u1}] $a1 [expr {-$u0}]]}
    west  {return [list $u0 $a0 $u1 $a1]}
    east  {return [list [expr {-$u1}] $a0 [expr {-$u0}] $a1]}
  }
}

# Parts of a0..a1 that no blocked span touches, each at least minimum long
proc free_spans {a0 a1 blocked minimum} {
  set spans [list [list $a0 $a1]]
  foreach block_span $blocked {
    lassign $block_span b0 b1
    set kept {}
    foreach span $spans {
      lassign $span s0 s1
      if {$b1 <= $s0 || $b0 >= $s1} {
        lappend kept $span
        continue
      }
      if {$b0 > $s0} {
        lappend kept [list $s0 $b0]
      }
      if {$b1 < $s1} {
        lappend kept [list $b1 $s1]
      }
    }
    set spans $kept
  }
  set result {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= $minimum} {
      lappend result $span
    }
  }
  return $result
}

# Equal pieces of a0..a1, each at most feed_piece wide and feed_gap apart,
# on the 10 nm grid; the last piece takes the rounding.
proc feed_pieces {a0 a1} {
  global feed_piece feed_gap
  set count [expr {int(ceil(double($a1 - $a0 + $feed_gap) / ($feed_piece + $feed_gap)))}]
  set width [expr {($a1 - $a0 - ($count - 1) * $feed_gap) / $count / 10 * 10}]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set p0 [expr {$a0 + $i * ($width + $feed_gap)}]
    set p1 [expr {$i == $count - 1 ? $a1 : $p0 + $width}]
    lappend pieces [list $p0 $p1]
  }
  return $pieces
}

# Spans along the edge taken by shapes within a0..a1 by u0..u1
proc blocked_spans {side shapes a0 a1 u0 u1 margin} {
  set blocked {}
  foreach shape $shapes {
    lassign [to_frame $side {*}$shape] b0 b1 v0 v1
    if {$b1 + $margin > $a0 && $b0 - $margin < $a1 && $v1 + $margin > $u0 && $v0 - $margin < $u1} {
      lappend blocked [list [expr {$b0 - $margin}] [expr {$b1 + $margin}]]
    }
  }
  return $blocked
}

# The cut array fills the overlap outside the pad, since sign-off reads no
# cut inside a pad, and keeps clear of vias already there.
proc add_via_array {swire side a0 a1 u0 u1 {draw 1}} {
  global block dbu top_lower top_upper via_boxes pad_u1 feed_via_cut feed_via_pitch feed_via_enclosure
  set u0 [tcl::mathfunc::max $u0 $pad_u1]
  set cut       [expr {round($feed_via_cut * $dbu)}]
  set pitch     [expr {round($feed_via_pitch * $dbu)}]
  set enclosure [expr {round($feed_via_enclosure * $dbu) + 10}]
  set added 0
  foreach span [free_spans $a0 $a1 [blocked_spans $side $via_boxes $a0 $a1 $u0 $u1 $pitch] [expr {2 * $enclosure + $cut}]] {
    lassign [to_die $side {*}$span $u0 $u1] x0 y0 x1 y1
    set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows    [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
    if {$columns < 1 || $rows < 1} {
      continue
    }
    incr added [expr {$columns * $rows}]
    if {!$draw} {
      continue
    }
    set name feed_via_${columns}_${rows}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set params [odb::dbViaParams]
      $params setBottomLayer $top_lower
      $params setCutLayer    [$top_lower getUpperLayer]
      $params setTopLayer    $top_upper
      $params setXCutSize    $cut
      $params setYCutSize    $cut
      $params setXCutSpacing [expr {$pitch - $cut}]
      $params setYCutSpacing [expr {$pitch - $cut}]
      $params setXBottomEnclosure [expr {$enclosure - 10}]
      $params setYBottomEnclosure [expr {$enclosure - 10}]
      $params setXTopEnclosure    [expr {$enclosure - 10}]
      $params setYTopEnclosure    [expr {$enclosure - 10}]
      $params setNumCutRows  $rows
      $params setNumCutCols  $columns
      set via [odb::dbVia_create $block $name]
      $via setViaParams $params
    }
    set x [expr {($x0 + $x1) / 20 * 10}]
    set y [expr {($y0 + $y1) / 20 * 10}]
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  return $added
}

# Top-layer supply shapes, other than rings, and the vias among them
set wire_shapes {}
set via_boxes   {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        if {[$box getBlockVia] eq "NULL" || [[$box getBlockVia] getTopLayer] eq $top_upper} {
          lappend via_boxes $rect
        }
      } elseif {[$box getTechLayer] in [list $top_lower $top_upper] && [$box getWireShapeType] ne "RING"} {
        lappend wire_shapes [list $net_name [$box getTechLayer] $rect]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] in [list $top_lower $top_upper]} {
    lappend wire_shapes [list "" [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}

set core_box [$block getCoreArea]
set feeds 0
foreach pad [$block getInsts] {
  set master [$pad getMaster]
  if {[$master getType] ne "PAD_POWER"} continue

  # The pad supplies the net of its bond landing, the pin on its outer edge.
  set net_name ""
  foreach iterm [$pad getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0 && [$iterm getNet] ne "NULL"} {
          set net_name [[$iterm getNet] getName]
        }
      }
    }
  }
  if {$net_name ni {VDD VSS}} continue
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  set pad_box [$pad getBBox]
  if {[$pad_box yMin] >= [$core_box yMax]} {
    set side north
  } elseif {[$pad_box yMax] <= [$core_box yMin]} {
    set side south
  } elseif {[$pad_box xMax] <= [$core_box xMin]} {
    set side west
  } else {
    set side east
  }
  lassign [to_frame $side [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] pad_a0 pad_a1 pad_u0 pad_u1
  set middle [expr {($pad_a0 + $pad_a1) / 2}]
  set a0 [expr {$middle - $feed_half}]
  set a1 [expr {$middle + $feed_half}]

  # Pad pins on the top layers, on the core side of the pad
  set transform [$pad getTransform]
  set own_pins   {}
  set other_pins {}
  foreach iterm [$pad getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ni [list $top_lower $top_upper]} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set pin [list $layer {*}[to_frame $side [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        if {[lindex $pin 3] < ($pad_u0 + $pad_u1) / 2} continue
        if {[$iterm getNet] eq $net} {
          lappend own_pins $pin
        } else {
          lappend other_pins $pin
        }
      }
    }
  }

  # The net's ring and the other ring on the side facing the pad
  set own_ring   {}
  set other_ring {}
  foreach ring_net {VDD VSS} {
    foreach ring_swire [[$block findNet $ring_net] getSWires] {
      foreach box [$ring_swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
        lassign [to_frame $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b0 b1 v0 v1
        if {$b0 > $a0 || $b1 < $a1 || $v0 < $pad_u1} continue
        if {$ring_net eq $net_name} {
          if {$own_ring eq "" || $v0 < [lindex $own_ring 1]} {
            set own_ring [list [$box getTechLayer] $v0 $v1]
          }
        } elseif {$other_ring eq "" || $v0 < [lindex $other_ring 1]} {
          set other_ring [list [$box getTechLayer] $v0 $v1]
        }
      }
    }
  }
  if {$own_ring eq "" || $other_ring eq ""} {
    error "no $net_name ring faces [$pad getName]"
  }
  lassign $own_ring ring_layer ring_u0 ring_u1

  # Straps from the pad's rail to the ring
  set straps {}
  foreach layer [list $top_upper $top_lower] {
    set start ""
    foreach pin $own_pins {
      if {[lindex $pin 0] eq $layer && ($start eq "" || [lindex $pin 3] < $start)} {
        set start [lindex $pin 3]
      }
    }
    if {$start eq ""} {
      foreach pin $own_pins {
        if {$start eq "" || [lindex $pin 3] < $start} {
          set start [lindex $pin 3]
        }
      }
    }
    foreach pin $other_pins {
      if {[lindex $pin 0] eq $layer && [lindex $pin 4] > $start} {
        set start [expr {[lindex $pin 4] + $feed_gap}]
      }
    }
    if {$layer eq $ring_layer && [lindex $other_ring 1] < $ring_u0} {
      set end [expr {[lindex $other_ring 1] - $feed_gap}]
    } else {
      set end $ring_u1
    }
    # The pieces keep feed_gap from every other straight shape on the layer,
    # the net's own straps too: a gap between two pieces that ended on a
    # strap would leave a sliver of space, and a strap that filled a gap
    # would join two pieces into one plate.
    set blockers {}
    foreach shape $wire_shapes {
      lassign $shape shape_net shape_layer rect
      if {$shape_layer eq $layer} {
        lappend blockers $rect
      }
    }
    foreach span [free_spans $a0 $a1 [blocked_spans $side $blockers $a0 $a1 $start $end $feed_gap] $feed_gap] {
      foreach piece [feed_pieces {*}$span] {
        lappend straps [list $layer {*}$piece $start $end]
      }
    }
  }

  # Vias between the pieces of the two layers, and to the ring from the
  # pieces of the other layer that cross it, beside the ring layer's pieces
  # that reach it. The sign-off grid check does not count the pad's own pin
  # as a join, so a piece that reaches the ring neither itself nor through
  # the other layer's pieces is left out.
  set via_pitch [expr {round($feed_via_pitch * $dbu)}]
  set via_least [expr {2 * round($feed_via_enclosure * $dbu) + 20 + round($feed_via_cut * $dbu)}]
  set reaching {}
  foreach strap $straps {
    lassign $strap layer b0 b1 v0 v1
    if {$layer eq $ring_layer && $v1 >= $ring_u1} {
      lappend reaching [list [expr {$b0 - $via_pitch}] [expr {$b1 + $via_pitch}]]
    }
  }
  set joined {}
  set ring_spans {}
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] layer b0 b1 v0 v1
    set spans {}
    if {$layer eq $ring_layer} {
      if {$v1 >= $ring_u1} {
        lappend joined $i
      }
    } elseif {$v1 >= $ring_u1} {
      foreach span [free_spans $b0 $b1 $reaching $via_least] {
        if {[add_via_array $swire $side {*}$span $ring_u0 $ring_u1 0] > 0} {
          lappend spans $span
        }
      }
      if {$spans ne ""} {
        lappend joined $i
      }
    }
    lappend ring_spans $spans
  }
  set links {}
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] layer u_a0 u_a1 u_start u_end
    if {$layer ne $top_upper} continue
    for {set j 0} {$j < [llength $straps]} {incr j} {
      lassign [lindex $straps $j] layer l_a0 l_a1 l_start l_end
      if {$layer ne $top_lower} continue
      set v0 [tcl::mathfunc::max $u_start $l_start]
      set v1 [tcl::mathfunc::min $u_end $l_end]
      set b0 [tcl::mathfunc::max $u_a0 $l_a0]
      set b1 [tcl::mathfunc::min $u_a1 $l_a1]
      if {$v1 > $v0 && $b1 > $b0 && [add_via_array $swire $side $b0 $b1 $v0 $v1 0] > 0} {
        lappend links [list $i $j $b0 $b1 $v0 $v1]
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach link $links {
      lassign $link i j
      if {($i in $joined) != ($j in $joined)} {
        lappend joined [expr {$i in $joined ? $j : $i}]
        set grown 1
      }
    }
  }

  set cuts 0
  set left_out 0
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] layer b0 b1 v0 v1
    if {$i ni $joined} {
      incr left_out
      continue
    }
    odb::dbSBox_create $swire $layer {*}[to_die $side $b0 $b1 $v0 $v1] STRIPE
    foreach span [lindex $ring_spans $i] {
      incr cuts [add_via_array $swire $side {*}$span $ring_u0 $ring_u1]
    }
  }
  foreach link $links {
    lassign $link i j b0 b1 v0 v1
    if {$i in $joined && $j in $joined} {
      incr cuts [add_via_array $swire $side $b0 $b1 $v0 $v1]
    }
  }
  set straps [lmap i $joined {lindex $straps $i}]
  if {$straps eq ""} {
    error "grid: no piece joins [$pad getName] to its ring"
  }
  puts "grid: [$pad getName] feeds $net_name from the $side edge with [llength $straps] pieces and $cuts cuts, $left_out pieces left out"
  incr feeds
}
if {$feeds != 12} {
  error "grid: $feeds core supply pads fed, 12 expected"
}
