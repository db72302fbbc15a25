# ============================================================================
# eco.tcl  Functional patch on the routed release database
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
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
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

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every cell of the release keeps its place. The edit marks what it touches,
# and the rest stays locked through each legalization.
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set touched_nets {}
set dropped_nets {}
set new_insts {}
set new_registers {}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edit primitives
# ----------------------------------------------------------------------------
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin"]
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
  return $net
}

proc eco_pin_net_any {sources} {
  set best NULL
  foreach source $sources {
    lassign $source inst_name pin
    set net [eco_pin_net $inst_name $pin]
    if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
      set best $net
    }
  }
  return $best
}

proc eco_load_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "eco: $inst_name has no net on $pin"
  }
  return [[$inst findITerm $pin] getNet]
}

# A port's core-side net is behind its pad.
proc eco_port_net {port} {
  error "eco: the patch reads port $port directly, which the pad ring does not allow"
}

proc eco_new_register {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: register $name could not be made"
  }
  lappend ::new_insts $inst
  lappend ::new_registers $inst
}

proc eco_new_gate {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: gate $name ($master) could not be made"
  }
  lappend ::new_insts $inst
}

proc eco_connect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::dropped_nets [$old getName] 1
    dict set ::touched_nets [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

proc eco_clock_siblings {name siblings} {
  dict set ::clock_siblings $name $siblings
}

# The reset pin is joined once the register has a place.
proc eco_reset_peer {name peer} {
  dict set ::reset_peers $name $peer
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set clock_siblings {}
set reset_peers {}
source $::env(EDIT)
puts "eco: [llength $new_insts] cells made, [llength $new_registers] of them registers"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A net that lost its last load takes its driver with it, unless that is a
# register, memory, pad or a cell that the RTL instantiates. Antenna diodes
# on such a net go too. Sequential and named cells never go, so the sweep
# stays inside the old cones.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set removed {}
set pending [dict keys $dropped_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" ||
      ![regexp {^(_\d+_|rebuffer\d+|split\d+|hold\d+|fanout\d+|wire\d+|max_length\d+|load_slew\d+)$} [$driver getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend pending [$input_net getName]
      dict set touched_nets [$input_net getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $driver && [[$load getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [$load getLocation] x y
      lappend removed [list [$load getName] [[$load getMaster] getName] \
        [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
      odb::dbInst_destroy $load
    }
  }
  lassign [$driver getLocation] x y
  lappend removed [list [$driver getName] [$master getName] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
  odb::dbInst_destroy $driver
  dict unset touched_nets $net_name
  odb::dbNet_destroy $net
}
set report [open $stage_dir/removed_cells.txt w]
foreach entry $removed {
  puts $report [join $entry "\t"]
}
close $report
puts "eco: [llength $removed] dead cells removed"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, in a few
# rounds so that chains of new gates spread between their ends.
set core   [$block getCoreArea]
set places {}
foreach inst $new_insts {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] 0]
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $places [$peer getName]]} {
          lassign [dict get $places [$peer getName]] x y known
          if {!$known} continue
        } else {
          lassign [$peer getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y known
  if {!$known} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tree's buffers stay as built, and new registers join it below new
# leaf buffers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: buffer tree above [$net getName] not traced"
}

# Last nets of a buffer tree, which drive the given pin of registers and no
# further buffer, by their depth below the root. A net that also drives
# buffers feeds a register early on purpose, such as the clock divider.
proc tree_leaves {root pin} {
  set leaves {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    set flops 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm X] getNet] [expr {$depth + 1}]
        set buffers 1
      } elseif {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] isSequential]} {
        set flops 1
      }
    }
    if {$flops && !$buffers} {
      dict set leaves [$net getName] $depth
    }
  }
  return $leaves
}

# Leaves at the given depth, or every leaf for a depth below 0
proc leaves_at {leaves depth} {
  set nets {}
  dict for {name level} $leaves {
    if {$depth < 0 || $level == $depth} {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  return $nets
}

# The leaf with room under the fanout limit whose driver is nearest
proc nearest_leaf {leaves inst limit} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    if {[net_fanout $leaf] >= $limit} continue
    lassign [[[net_driver $leaf] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set max_fanout 8

# Depth of every net of a buffer tree below its root
proc tree_depths {root} {
  set depths {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    dict set depths [$net getName] $depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet] [expr {$depth + 1}]
      }
    }
  }
  return $depths
}

# Groups of up to seven new registers, each a register and its nearest
# neighbours, get a leaf buffer of their own. It is the same cell as their
# sibling's leaf buffer and hangs from the nearest net one level up with
# room, so its registers are clocked like the sibling's.
set pending_registers $new_registers
set group_index 0
while {[llength $pending_registers] > 0} {
  set first [lindex $pending_registers 0]
  set sibling [$block findInst [lindex [dict get $clock_siblings [$first getName]] 0]]
  set sibling_net [[$sibling findITerm CLK] getNet]
  set root [tree_root $sibling_net]
  set depths [tree_depths $root]
  set depth [dict get $depths [$sibling_net getName]]
  set leaf_master [[[net_driver $sibling_net] getInst] getMaster]

  lassign [$first getLocation] x y
  set ranked {}
  foreach inst $pending_registers {
    lassign [$inst getLocation] inst_x inst_y
    lappend ranked [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
  }
  set group {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$max_fanout - 2}]] {
    lappend group [lindex $entry 1]
  }
  set pending_registers [lmap inst $pending_registers {expr {[lsearch -exact $group $inst] < 0 ? $inst : [continue]}}]

  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [$inst getLocation] inst_x inst_y
    incr sum_x $inst_x
    incr sum_y $inst_y
  }
  set center_x [expr {$sum_x / [llength $group]}]
  set center_y [expr {$sum_y / [llength $group]}]

  set parents {}
  dict for {name level} $depths {
    if {$level == $depth - 1} {
      lappend parents [$block findNet $name]
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master eco_clkbuf_$group_index]
  $buffer setLocation $center_x $center_y
  $buffer setPlacementStatus PLACED
  lassign [nearest_leaf $parents $buffer $max_fanout] parent distance
  if {$parent eq "NULL"} {
    error "eco: no net at depth [expr {$depth - 1}] of [$root getName] has room for a leaf buffer"
  }
  set leaf [odb::dbNet_create $block eco_clknet_$group_index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf
  }
  lappend new_insts $buffer
  dict set touched_nets [$parent getName] 1
  dict set touched_nets [$leaf getName] 1
  puts [format "eco: leaf buffer %s (%s) for %d registers, from %s at depth %d, %.1f um away" \
    [$buffer getName] [$leaf_master getName] [llength $group] [$parent getName] [expr {$depth - 1}] \
    [expr {$distance / double($dbu)}]]
  incr group_index
}

# New registers take their reset from the nearest net of their peer's reset
# tree with room, in the same way.
set reset_cache {}
foreach inst $new_registers {
  set name [$inst getName]
  if {![dict exists $reset_peers $name]} continue
  set root [tree_root [eco_load_net [dict get $reset_peers $name] RESET_B]]
  if {![dict exists $reset_cache [$root getName]]} {
    dict set reset_cache [$root getName] [leaves_at [tree_leaves $root RESET_B] -1]
  }
  lassign [nearest_leaf [dict get $reset_cache [$root getName]] $inst $max_fanout] best best_distance
  if {$best eq "NULL"} {
    set best [eco_load_net [dict get $reset_peers $name] RESET_B]
  }
  [$inst findITerm RESET_B] connect $best
  dict set touched_nets [$best getName] 1
}

# A new load on a release net that is already at the fanout limit moves to
# the nearest net of the same buffer tree with room, where there is one, so
# that repair needs no new buffer for it.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

set moved_loads 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    if {[net_fanout $net] <= $max_fanout} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [lsearch -exact $new_insts [$driver getInst]] >= 0} continue
    lassign [nearest_leaf [tree_nets [tree_root $net]] $inst $max_fanout] best best_distance
    if {$best eq "NULL" || $best eq $net} continue
    $iterm disconnect
    $iterm connect $best
    dict set touched_nets [$best getName] 1
    incr moved_loads
  }
}
puts "eco: $moved_loads new loads moved to buffered copies of their nets"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new registers are spliced into the chain of their nearest sibling,
# ahead of it, in a walk from the sibling's scan input to the sibling. They
# share its clock tree, so no lockup latch is needed. Each takes its scan
# enable from the nearest net of the enable's buffer tree with room.
set anchor [$block findInst [lindex [dict get $clock_siblings [[lindex $new_registers 0] getName]] 0]]
set scan_in_net  [[$anchor findITerm SCD] getNet]
set scan_enable  [[$anchor findITerm SCE] getNet]
set order {}
set left $new_registers
lassign [[[net_driver $scan_in_net] getInst] getLocation] x y
while {[llength $left] > 0} {
  set best_index 0
  set best_distance -1
  set index 0
  foreach inst $left {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  set next [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
  lappend order $next
  lassign [$next getLocation] x y
}
set enable_leaves [leaves_at [tree_leaves [tree_root $scan_enable] SCE] -1]
set previous $scan_in_net
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  lassign [nearest_leaf $enable_leaves $inst $max_fanout] enable distance
  if {$enable eq "NULL"} {
    set enable $scan_enable
  }
  [$inst findITerm SCE] connect $enable
  dict set touched_nets [$enable getName] 1
  set previous [[$inst findITerm Q] getNet]
}
[$anchor findITerm SCD] disconnect
[$anchor findITerm SCD] connect $previous
dict set touched_nets [$scan_in_net getName] 1
dict set touched_nets [$scan_enable getName] 1

# The chain order file of the release gets the new registers ahead of the
# sibling, so that the shift simulation expects the longer chain.
set chains_in  [open $::env(CHAINS_IN)]
set lines      [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set anchor_line "flop [$anchor getName]"
set anchor_at [lsearch -exact $lines $anchor_line]
if {$anchor_at < 0} {
  error "eco: [$anchor getName] is in no scan chain of $::env(CHAINS_IN)"
}
set header_at $anchor_at
while {![string match "chain *" [lindex $lines $header_at]]} {
  incr header_at -1
}
# The header is edited as text: as a Tcl list its port names would gain
# braces (afe_rx_data[4]), and the file would differ from the stitching
# stage's format.
set header [lindex $lines $header_at]
if {![regexp {^(.* flops )([0-9]+)(( .*)?)$} $header -> before count after]} {
  error "eco: no flop count in the chain header '$header'"
}
set header "$before[expr {$count + [llength $order]}]$after"
set inserted {}
foreach inst $order {
  lappend inserted "flop [$inst getName]"
}
set lines [lreplace $lines $header_at $header_at $header]
set lines [linsert $lines $anchor_at {*}$inserted]
set chains_out [open $stage_dir/scan_chains.txt w]
puts $chains_out [join $lines "\n"]
close $chains_out
puts "eco: [llength $order] registers spliced into '[join [lrange [split $header " "] 0 1] " "]' ahead of [$anchor getName]"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Fill cells give way to the new cells and come back in the gaps that are
# left. Every start cell is locked while the new ones are legalized. Four
# sites on each side of a new cell leave the router room for its pins, which
# keeps it off the wires of the release's nets nearby.
remove_fillers
set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left 4 -right 4
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc legalize {} {
  detailed_placement
  check_placement
}
legalize

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------
# Only cells and nets of the patch may change: every other cell and every
# net that the edit left alone are kept as they are.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_stage placed
repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.10
legalize
estimate_parasitics -placement
report_stage repaired

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
# The incremental global route gives the nets whose pins changed new guides
# and takes off the parts of their wires that no longer serve. The detailed
# route goes on from what is left, so the release's wires stay where they
# can.
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set touched_count 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  incr touched_count
}
puts "eco: $touched_count nets touched"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route
write_db $stage_dir/global_route.odb
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------
# Antenna repair would give new guides to every net it looks at, so it runs
# only if the new routes break the rule.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
}
legalize
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_insts [$inst getName]]
  }
}

detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -verbose 1
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set report [open $stage_dir/added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $report

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/ovada_tdfe.spef
read_spef $stage_dir/ovada_tdfe.spef
report_stage route
puts "eco: $violations router violations, $antennas antenna violations"
