# ============================================================================
# clock_distribution.tcl  Core clock trunk, regional drivers and leaf drivers
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/clock_common.tcl

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Splits {object x y} items into groups of at most size items, each no wider
# than span um, by halving along the wider spread.
proc split_points {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($count == 1 || $span_x + $span_y <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set groups [expr {max(2, int(ceil($count / double($size))))}]
  set first  [expr {max(1, int(round($count * ($groups / 2) / double($groups))))}]
  return [concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [split_points [lrange $sorted $first end] $size $span]]
}

# A net never shares its driver's name, which a netlist cannot hold.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master_name name net_in x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} continue
    if {[$mterm getIoType] eq "INPUT" && $net_in ne ""} {
      [$inst findITerm [$mterm getName]] connect $net_in
    }
  }
  place_at $inst $x $y
  lappend ::clock_cells $inst
  return $inst
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Nearest point at least inset inside one of the rectangles
proc clamp_into {x y rects inset} {
  set best {}
  set best_distance 1e30
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set cx [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
    set cy [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $cy]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Sink regions
# ----------------------------------------------------------------------------
# The regions follow from the core outline and the two macro columns, as the
# floorplan lays them out.
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set core_mid [expr {($core_x0 + $core_x1) / 2}]

set west_boxes {}
set east_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rect [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  if {[lindex $rect 0] < $core_mid} {
    lappend west_boxes $rect
  } else {
    lappend east_boxes $rect
  }
}
set west_boxes [lsort -real -index 1 $west_boxes]
set east_boxes [lsort -real -index 1 $east_boxes]
set west_x1 [tcl::mathfunc::max {*}[lmap rect $west_boxes {lindex $rect 2}]]
set west_y0 [lindex $west_boxes 0 1]
set west_y1 [lindex $west_boxes end 3]
set east_x0 [tcl::mathfunc::min {*}[lmap rect $east_boxes {lindex $rect 0}]]
set east_x1 [tcl::mathfunc::max {*}[lmap rect $east_boxes {lindex $rect 2}]]
set east_y0 [lindex $east_boxes 0 1]
set east_y1 [lindex $east_boxes end 3]
set notch_x [expr {$core_x0 + $keepout_share * ($core_x1 - $core_x0) + $keepout_band}]
set notch_y [expr {$core_y0 + $keepout_share * ($core_y1 - $core_y0) + $keepout_band}]

set regions [dict create \
  middle [list [list $west_x1 $east_y0 $east_x0 $east_y1]] \
  south  [list [list $notch_x $core_y0 $west_x1 $notch_y] [list $west_x1 $core_y0 $core_x1 $east_y0]] \
  north  [list [list $core_x0 $west_y1 $west_x1 $core_y1] [list $west_x1 $east_y1 $core_x1 $core_y1]] \
  afe    [list [list $core_x0 $notch_y $west_x1 $west_y0]] \
  east   [list [list $east_x1 $east_y0 $core_x1 $east_y1]]]

# The middle column holds over a quarter of the registers on 1.2 mm of
# height. As one region its tree took up to seven levels, so each half has
# a driver of its own.
set middle_rect [list $west_x1 $east_y0 $east_x0 $east_y1]
set middle_y [expr {($east_y0 + $east_y1) / 2}]
dict unset regions middle
dict set regions middle_south [list [list $west_x1 $east_y0 $east_x0 $middle_y]]
dict set regions middle_north [list [list $west_x1 $middle_y $east_x0 $east_y1]]
foreach side {west east} {
  set index 0
  set boxes [set ${side}_boxes]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    if {[lindex $upper 1] - [lindex $lower 3] > 2 * $macro_halo} {
      dict set regions ${side}_channel_[incr index] \
        [list [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]]
    }
  }
}

proc region_of {x y} {
  set best {}
  set best_distance 1e30
  dict for {name rects} $::regions {
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
      set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
      if {$dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best $name
      }
    }
  }
  return $best
}

# Leaf clusters never span two regions, because a wire between them runs
# round a macro.
proc cluster {points size span} {
  set by_region [dict create]
  foreach point $points {
    dict lappend by_region [region_of {*}[lrange $point 1 2]] $point
  }
  set groups {}
  dict for {name members} $by_region {
    lappend groups {*}[split_points $members $size $span]
  }
  return $groups
}

# A leaf driver stands at its cluster's centroid, moved off any macro and its
# halo, so that legalization does not carry it away from its registers.
proc leaf_point {group} {
  lassign [centroid $group] x y
  return [clamp_into $x $y [dict get $::regions [region_of $x $y]] [expr {$::macro_halo + 2.0}]]
}

# ----------------------------------------------------------------------------
# Core clock sinks
# ----------------------------------------------------------------------------
set clock_pad  [$block findInst $clock_pad_name]
set clock_root [[output_iterm $clock_pad] getNet]
set divider    {}
set test_muxes {}
set sinks      {}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match $clock_divider_pattern [$inst getName]]} {
    lappend divider $iterm
  } elseif {$master eq $clock_gate_cell} {
    continue
  } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    lappend sinks [list $iterm {*}[pin_point $iterm]]
  } else {
    lappend test_muxes $iterm
  }
}

# ----------------------------------------------------------------------------
# Clock gates and leaf stages
# ----------------------------------------------------------------------------
# Every clock gate, on any clock, is copied into one gate per cluster of up
# to clock_gate_fanout leaf clusters of its registers. Copies share the
# enable and test enable. The kit's gate comes in one drive strength only, so
# each copy drives a middle buffer beside it, and that buffer drives the leaf
# buffers. Both idle while their gate is closed, and the tree itself ends at
# the gates, which keeps the full-rate clock load small.
set clock_cells {}
set leaf_nets {}
set gate_clones 0
set gated_buffers 0
set middle_buffers 0
set leaf_drivers {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set gate_out [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_point $iterm]]
    }
  }
  set index 0
  set gate_size [expr {$clock_gate_fanout * $clock_gate_leaf_size}]
  # A copy's flops fall into leaf clusters of at most 120 um; a cluster of
  # copies up to 400 um wide can hold more leaf clusters than the middle
  # buffer may drive (11 in the first build of it), so such a cluster is
  # split again by its leaf clusters' places, at most clock_gate_fanout to
  # a copy.
  set chunks {}
  foreach gate_group [cluster $loads $gate_size $clock_gate_span] {
    set leaf_groups [cluster $gate_group $clock_gate_leaf_size $clock_gate_leaf_span]
    if {[llength $leaf_groups] <= $clock_gate_fanout} {
      lappend chunks $leaf_groups
      continue
    }
    set points [lmap group $leaf_groups {list $group {*}[centroid $group]}]
    foreach part [split_points $points $clock_gate_fanout 1e9] {
      lappend chunks [lmap point $part {lindex $point 0}]
    }
  }
  foreach leaf_groups $chunks {
    set gate_group [concat {*}$leaf_groups]
    if {$index == 0} {
      set leaf $gate
      set gate_net $gate_out
      lappend clock_cells $gate
    } else {
      set leaf [new_cell $clock_gate_cell "[$gate getName]_leaf$index" {} 0 0]
      foreach pin {CLK GATE SCE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gate_net [new_net "[$gate_out getName]_leaf$index"]
      [$leaf findITerm GCLK] connect $gate_net
      incr gate_clones
    }
    lassign [leaf_point $gate_group] x y
    place_at $leaf [expr {$x - $clock_gate_offset}] $y
    lappend leaf_nets $gate_net
    set middle [new_cell $clock_middle_cell clock_core_middle_[incr middle_buffers] $gate_net $x $y]
    set gate_net [new_net clock_core_middle_$middle_buffers]
    [output_iterm $middle] connect $gate_net
    lappend leaf_nets $gate_net
    foreach group $leaf_groups {
      lassign [leaf_point $group] buffer_x buffer_y
      set buffer [new_cell $clock_gated_buffer clock_core_gated_[incr gated_buffers] $gate_net $buffer_x $buffer_y]
      set net [new_net clock_core_gated_$gated_buffers]
      [output_iterm $buffer] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      lappend leaf_nets $net
    }
    if {[[$leaf findITerm CLK] getNet] eq $clock_root} {
      lappend leaf_drivers [list [$leaf findITerm CLK] $x $y]
    }
    incr index
  }
}

# Registers on the free clock get the same three stages: a small buffer of
# about the gate's delay, a middle buffer and up to clock_free_fanout leaf
# buffers, so that every register sits three stages below the tree.
set leaf_buffers 0
set leaf_points {}
foreach group [cluster $sinks $clock_leaf_size $clock_leaf_span] {
  lassign [leaf_point $group] x y
  set leaf [new_cell $clock_leaf_buffer clock_core_leaf_[incr leaf_buffers] {} $x $y]
  set net [new_net clock_core_leaf_$leaf_buffers]
  lappend leaf_nets $net
  [output_iterm $leaf] connect $net
  foreach load $group {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  lappend leaf_points [list [$leaf findITerm A] $x $y]
}
set pre_buffers 0
foreach group [cluster $leaf_points $clock_free_fanout $clock_free_span] {
  lassign [leaf_point $group] x y
  set pre [new_cell $clock_free_cell clock_core_pre_[incr pre_buffers] $clock_root [expr {$x - $clock_gate_offset}] $y]
  set net [new_net clock_core_pre_$pre_buffers]
  lappend leaf_nets $net
  [output_iterm $pre] connect $net
  set middle [new_cell $clock_middle_cell clock_core_middle_[incr middle_buffers] $net $x $y]
  set net [new_net clock_core_middle_$middle_buffers]
  lappend leaf_nets $net
  [output_iterm $middle] connect $net
  foreach load $group {
    [lindex $load 0] connect $net
  }
  lappend leaf_drivers [list [$pre findITerm A] $x $y]
}
# The kit's Liberty allows a fanout of 8 on clock nets too, so a planned
# net with more loads stops the stage here rather than at sign-off.
foreach net $leaf_nets {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads > $clock_leaf_size} {
    error "clock: [$net getName] drives $loads loads, over the fanout limit of $clock_leaf_size"
  }
}
puts [format "clock: %d gated leaf buffers, %d free leaf buffers behind %d free first stages" \
  $gated_buffers $leaf_buffers $pre_buffers]
puts [format "clock: %d gate copies, %d leaf buffers, %d leaf drivers on clk_core" \
  $gate_clones $leaf_buffers [llength $leaf_drivers]]

# ----------------------------------------------------------------------------
# Regional drivers
# ----------------------------------------------------------------------------
# Each region's driver stands at the centroid of its own leaf drivers, pulled
# into the region's rows clear of macros and their halos.
set region_loads [dict create]
foreach leaf $leaf_drivers {
  dict lappend region_loads [region_of {*}[lrange $leaf 1 2]] $leaf
}
foreach iterm $test_muxes {
  dict lappend region_loads [region_of {*}[pin_point $iterm]] [list $iterm {*}[pin_point $iterm]]
}

set region_drivers [dict create]
set region_nets {}
dict for {name loads} $region_loads {
  lassign [clamp_into {*}[centroid $loads] [dict get $regions $name] [expr {$macro_halo + 5.0}]] x y
  set driver [new_cell $clock_region_cell clock_core_region_$name {} $x $y]
  set net [new_net clock_core_region_$name]
  [output_iterm $driver] connect $net
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  dict set region_drivers $name [list $driver $x $y]
  lappend region_nets [$net getName]
  puts [format "clock: region %-16s %5d leaf drivers, driver at %7.1f %7.1f" $name [llength $loads] $x $y]
}

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------
# The trunk runs from the pad to the centre of the middle column, its buffers
# spread evenly along it, because the clock root is an IR hot spot. Every
# regional driver then sits two equal stages below the trunk's end: a branch
# buffer for each group of regions, placed at the middle of its group.
lassign $middle_rect x0 y0 x1 y1
set hub_x [expr {($x0 + $x1) / 2}]
set hub_y [expr {($y0 + $y1) / 2}]
lassign [pin_point [output_iterm $clock_pad]] pad_x pad_y
set start_y [expr {min($pad_y, $core_y1 - 5.0)}]

set net $clock_root
set trunk_nets [list $clock_root]
for {set index 1} {$index <= $clock_trunk_buffers} {incr index} {
  set share [expr {($index - 1) / double($clock_trunk_buffers - 1)}]
  set x [expr {$pad_x + $share * ($hub_x - $pad_x)}]
  set y [expr {$start_y + $share * ($hub_y - $start_y)}]
  set buffer [new_cell $clock_trunk_cell clock_core_trunk_$index $net $x $y]
  set net [new_net clock_core_trunk_$index]
  [output_iterm $buffer] connect $net
  lappend trunk_nets $net
  puts [format "clock: trunk buffer %d at %7.1f %7.1f" $index $x $y]
}

# The trunk ends at the centre of the middle column, so the middle regions'
# drivers take the trunk's last net without a branch buffer of their own.
foreach name $clock_trunk_regions {
  [[lindex [dict get $region_drivers $name] 0] findITerm A] connect $net
  puts [format "clock: region %-16s fed from the trunk's end" $name]
}

set branch_nets {}
dict for {branch names} $clock_branches {
  set points {}
  foreach name $names {
    if {[dict exists $region_drivers $name]} {
      lappend points [list $name {*}[lrange [dict get $region_drivers $name] 1 2]]
    }
  }
  if {[llength $points] == 0} continue
  lassign [centroid [concat $points [list [list hub $hub_x $hub_y]]]] x y
  set buffer [new_cell $clock_branch_cell clock_core_branch_$branch $net $x $y]
  set branch_net [new_net clock_core_branch_$branch]
  lappend branch_nets $branch_net
  [output_iterm $buffer] connect $branch_net
  foreach point $points {
    [[lindex [dict get $region_drivers [lindex $point 0]] 0] findITerm A] connect $branch_net
  }
  puts [format "clock: branch %-8s at %7.1f %7.1f for %s" $branch $x $y [lmap point $points {lindex $point 0}]]
}

# The divider's register is fed from a trunk net, ahead of the core clock's
# registers, so that the divided clock reaches the DSP interface registers
# with the core clock. Buffers spread along an L through the rows carry the
# long wire, across first and then down or up.
foreach iterm $divider {
  lassign [pin_point $iterm] x y
  set net [lindex $trunk_nets $clock_divider_tap]
  lassign [pin_point [$net getFirstOutput]] tap_x tap_y
  set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set repeaters [expr {max(1, int(ceil($length / $clock_repeater_distance)))}]
  puts [format "clock: divider register at %.1f %.1f, fed from %s over %.0f um by %d buffers" \
    $x $y [$net getName] $length $repeaters]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {($index - 0.5) / $repeaters * $length}]
    set run_x [expr {abs($x - $tap_x)}]
    if {$along <= $run_x} {
      set feed_x [expr {$tap_x + ($x > $tap_x ? $along : -$along)}]
      set feed_y $tap_y
    } else {
      set feed_x $x
      set feed_y [expr {$tap_y + ($y > $tap_y ? 1 : -1) * ($along - $run_x)}]
    }
    set feed [new_cell $clock_trunk_cell clock_core_divider_$index $net \
      {*}[clamp_into $feed_x $feed_y [dict get $regions [region_of $feed_x $feed_y]] [expr {$macro_halo + 2.0}]]]
    set net [new_net clock_core_divider_$index]
    [output_iterm $feed] connect $net
    lappend trunk_nets $net
  }
  $iterm disconnect
  $iterm connect $net
}

# Repairs leave the planned cells and the nets above the regional drivers as
# they are.
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
foreach net [concat $trunk_nets $branch_nets $leaf_nets] {
  $net setDoNotTouch 1
}
