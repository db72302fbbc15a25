# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

source flow/views.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The core-side net of a port's pad: p2c for inputs, c2p for outputs.
proc pad_core_net {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "no pad on port $port"
}

# ----------------------------------------------------------------------------
# Scan cells and their clock trees
# ----------------------------------------------------------------------------
# A flop's tree is named by the first clock mux or pad found upstream of its
# clock pin, through buffers, inverters and clock gates. In test mode every
# tree starts at clk_core, but each mux adds its own insertion delay.
proc clock_tree_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match sg13g2_mux2* $master]} {
      return [$inst getName]
    }
    set input NULL
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  error "clock of [$flop getName] not traced"
}

# Scan enable is the scan_en pad's net and every net of the same polarity
# behind the buffers and inverter pairs that placement put on it.
set scan_enable {}
set pending [list [pad_core_net scan_en p2c] 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  if {!$inverted} {
    lappend scan_enable $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf* $master]} {
      lappend pending [[$inst findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv* $master]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  }
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]} {
    if {[lsearch -exact $scan_enable [[$inst findITerm SCE] getNet]] < 0} {
      error "[$inst getName] has its scan enable off the scan_en pad"
    }
  }
}
if {[llength $flops] == 0} {
  error "no scan flops in the design"
}

# ----------------------------------------------------------------------------
# Stitching units
# ----------------------------------------------------------------------------
# A synchronizer's first stage is always followed by its own second stage,
# whose shift input is then the same net as its data input. No chain can end
# on a first stage, and no first stage drives a second load.
set second_stage {}
foreach flop $flops {
  if {![string match *stage1_reg* [$flop getName]]} continue
  set partner NULL
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2_reg* [$load getName]]} {
      set partner $load
    }
  }
  if {$partner eq "NULL"} {
    error "synchronizer stage [$flop getName] has no second stage"
  }
  dict set second_stage [$flop getName] $partner
}

set core_box [$block getCoreArea]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_h   [expr {[$core_box dy] / double($dbu)}]

# Horizontal stripes, walked east and west in turn from the south, give the
# order of the units within a clock tree.
set chain_count  8
set stripe_count [expr {2 * $chain_count}]
set stripe_h     [expr {$core_h / $stripe_count}]

set tree_units {}
set paired [dict values $second_stage]
foreach flop $flops {
  if {[lsearch -exact $paired $flop] >= 0} continue
  set members [list $flop]
  if {[dict exists $second_stage [$flop getName]]} {
    lappend members [dict get $second_stage [$flop getName]]
  }
  lassign [$flop getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set stripe [expr {min(max(int(($y - $core_y0) / $stripe_h), 0), $stripe_count - 1)}]
  set key [expr {$stripe * 10000.0 + ($stripe % 2 == 0 ? $x : 10000.0 - $x)}]
  set tree [clock_tree_of $flop]
  foreach member $members {
    if {[clock_tree_of $member] ne $tree} {
      error "synchronizer [$flop getName] spans two clock trees"
    }
  }
  dict lappend tree_units $tree [list $key $x $y $members]
}

set main_tree {}
dict for {tree units} $tree_units {
  dict set tree_units $tree [lsort -real -index 0 $units]
  if {$main_tree eq {} || [llength $units] > [llength [dict get $tree_units $main_tree]]} {
    set main_tree $tree
  }
}

# A tree behind a test clock mux whose functional input comes from a pad runs
# asynchronously to the core clock. The line tree is the one fed by the
# afe_rx_clk pad. A flop found behind a mux's functional input divides the
# core clock, and the tree clocks it early.
proc functional_source {tree} {
  set block [ord::get_db_block]
  set inst [$block findInst $tree]
  if {$inst eq "NULL" || ![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    return core
  }
  set net [[$inst findITerm A0] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return core
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [[[$source findITerm pad] getNet] getName]
    }
    if {[string match sg13g2_sdf* $master]} {
      lappend ::dividers $source
    }
    if {![string match sg13g2_buf* $master]} {
      return core
    }
    set net [[$source findITerm A] getNet]
  }
  return core
}

set line_tree {}
set asynchronous {}
set dividers {}
dict for {tree units} $tree_units {
  set source [functional_source $tree]
  if {$source eq "afe_rx_clk"} {
    set line_tree $tree
  }
  if {$source ne "core"} {
    lappend asynchronous $tree
  }
  puts [format "scan: tree %-45s %6d units, source %s" $tree [llength $units] $source]
}
if {$line_tree eq {}} {
  error "no clock tree is fed from afe_rx_clk"
}

# ----------------------------------------------------------------------------
# Balanced chains
# ----------------------------------------------------------------------------
# The scan inputs share the AFE receive pads, whose delay is given against the
# line clock, so every chain opens with a share of the line tree, taken from
# south to north like the pads. The rest of each chain follows the walk over
# the largest tree, with every other tree spliced in whole where the walk
# passes its median. A chain thus crosses only between the largest tree and
# one other, and never starts its walk inside a spliced tree.
proc cut_units {units sizes} {
  set goals {}
  set goal 0.0
  foreach size $sizes {
    set goal [expr {$goal + $size}]
    lappend goals [expr {round($goal)}]
  }
  set parts {}
  set part {}
  set filled 0
  set index 0
  foreach unit $units {
    if {$index < [llength $sizes] - 1 && $filled >= [lindex $goals $index] && [lindex $unit 4]} {
      lappend parts $part
      set part {}
      incr index
    }
    lappend part $unit
    incr filled [llength [lindex $unit 3]]
  }
  lappend parts $part
  while {[llength $parts] < [llength $sizes]} {
    lappend parts {}
  }

  # A spliced tree can carry a cut past its goal. Units then move across
  # each cut until it is back at its goal, a spliced tree only to behind the
  # first unit of the next chain.
  set filled 0
  for {set index 0} {$index < [llength $parts] - 1} {incr index} {
    set part [lindex $parts $index]
    set next [lindex $parts [expr {$index + 1}]]
    set goal [lindex $goals $index]
    set here [expr {$filled + [count_flops $part]}]
    while {$here > $goal && [llength $part] > 1 && [llength $next] > 0} {
      set tail [lindex $part end]
      set size [llength [lindex $tail 3]]
      if {[lindex $tail 4] && $size <= $here - $goal} {
        set next [linsert $next 0 $tail]
      } elseif {![lindex $tail 4] && 2 * ($here - $goal) > $size} {
        set next [linsert $next 1 $tail]
      } else {
        break
      }
      set part [lrange $part 0 end-1]
      set here [expr {$filled + [count_flops $part]}]
    }
    while {$here < $goal && [llength $next] > 1 && [lindex $next 1 4] && [llength [lindex $next 0 3]] <= $goal - $here} {
      lappend part [lindex $next 0]
      set next [lrange $next 1 end]
      set here [expr {$filled + [count_flops $part]}]
    }
    lset parts $index $part
    lset parts [expr {$index + 1}] $next
    set filled $here
  }
  return $parts
}

proc count_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}

set walk {}
dict for {tree units} $tree_units {
  if {$tree eq $line_tree} continue
  if {$tree eq $main_tree} {
    foreach unit $units {
      lassign $unit key x y members
      lappend walk [list $key $x $y [lmap member $members {list $member $tree}] 1]
    }
  } else {
    set spliced {}
    foreach unit $units {
      lappend spliced {*}[lmap member [lindex $unit 3] {list $member $tree}]
    }
    set middle [lindex $units [expr {[llength $units] / 2}]]
    lappend walk [list [lindex $middle 0] [lindex $middle 1] [lindex $middle 2] $spliced 0]
  }
}
set walk [lsort -real -index 0 $walk]

set line_units {}
foreach unit [lsort -real -index 2 [dict get $tree_units $line_tree]] {
  lassign $unit key x y members
  lappend line_units [list $key $x $y [lmap member $members {list $member $line_tree}] 1]
}

set flop_count [llength $flops]
set share [expr {double($flop_count) / $chain_count}]
set line_parts [cut_units $line_units [lrepeat $chain_count [expr {double([llength $line_units]) / $chain_count}]]]
set sizes {}
foreach part $line_parts {
  set size 0
  foreach unit $part {
    incr size [llength [lindex $unit 3]]
  }
  lappend sizes [expr {$share - $size}]
}
set walk_parts [cut_units $walk $sizes]

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain {}
  foreach unit [concat [lindex $line_parts $index] [lindex $walk_parts $index]] {
    lappend chain {*}[lindex $unit 3]
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Chain outputs meet the scan output muxes on A1, which synthesis left on a
# tie-low cell. The mux is found from the pad of dsp_rx_data[i] through any
# buffers in between.
proc scan_out_mux {index} {
  set net [pad_core_net "dsp_rx_data\[$index\]" c2p]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[net_driver $net] getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no scan output mux behind dsp_rx_data\[$index\]"
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc q_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

# ----------------------------------------------------------------------------
# Stitching and lockup latches
# ----------------------------------------------------------------------------
# Where a chain passes to or from an asynchronous tree, a latch that is open
# while the earlier tree's clock is low holds the bit over the high phase, so
# the later tree may be skewed by up to half a shift period either way. Links
# between the core tree and the DSP tree get no latch, because in func the
# DSP clock is the core clock divided and a latch would turn a full-cycle
# link into a half-cycle one. Hold repair in shift covers their skew. The
# divider's flop is followed by a latch too, because its early clock leaves
# no hold margin to the next flop. A buffer takes the link off the divided
# clock's net, which hold repair would not touch.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
set order_file [open $stage_dir/scan_chains.txt w]
set lockups 0

for {set index 0} {$index < $chain_count} {incr index} {
  set chain   [lindex $chains $index]
  set net     [pad_core_net "afe_rx_data\[$index\]" p2c]
  set tree    {}
  set latches 0
  set lines   {}
  set previous NULL
  foreach element $chain {
    lassign $element flop flop_tree
    set crossing [expr {$previous ne "NULL" && $flop_tree ne $tree}]
    set asynchronous_link [expr {[lsearch -exact $asynchronous $tree] >= 0 || [lsearch -exact $asynchronous $flop_tree] >= 0}]
    set after_divider [expr {$previous ne "NULL" && [lsearch -exact $dividers $previous] >= 0}]
    if {($crossing && $asynchronous_link) || $after_divider} {
      set name scan_lockup_${index}_$latches
      if {$after_divider} {
        set tap [odb::dbInst_create $block $buffer_master ${name}_tap]
        set tapped [odb::dbNet_create $block ${name}_d]
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tapped
        lassign [$previous getLocation] x y
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set net $tapped
      }
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set high  [odb::dbNet_create $block ${name}_high]
      set held  [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend lines "lockup $name"
      set net $held
      incr latches
    }
    connect_pin [$flop findITerm SCD] $net
    lappend lines "flop [$flop getName]"
    set net [q_net $flop]
    set tree $flop_tree
    set previous $flop
  }

  set mux [scan_out_mux $index]
  set select [$mux findITerm A1]
  set tie_net [$select getNet]
  connect_pin $select $net
  if {$tie_net ne "NULL"} {
    set tie_driver [net_driver $tie_net]
    if {[llength [$tie_net getITerms]] == 1 && $tie_driver ne "NULL"} {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  puts $order_file "chain $index scan_in afe_rx_data\[$index\] scan_out dsp_rx_data\[$index\] flops [llength $chain] lockups $latches"
  puts $order_file [join $lines "\n"]
  puts [format "scan: chain %d, %5d flops, %d lockup latches, ends at %s" \
    $index [llength $chain] $latches [$mux getName]]
  incr lockups $latches
}
close $order_file
global_connect

# ----------------------------------------------------------------------------
# Trace back from every scan output
# ----------------------------------------------------------------------------
# Each chain is followed from its output mux to its input pad, so that a
# broken or crossed link stops the stage here.
set visited 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net   [[[scan_out_mux $index] findITerm A1] getNet]
  set start [pad_core_net "afe_rx_data\[$index\]" p2c]
  set steps 0
  while {$net ne $start} {
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      set net [[$inst findITerm SCD] getNet]
      incr visited
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $index runs into [$inst getName] ($master)"
    }
    if {[incr steps] > $flop_count + 64} {
      error "chain $index does not reach its input"
    }
  }
}
if {$visited != $flop_count} {
  error "chains hold $visited of $flop_count scan flops"
}
puts "scan: $flop_count flops in $chain_count chains, $lockups lockup latches"

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Lockup latches, their ties and taps were dropped onto their flops.
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing and integration checks
# ----------------------------------------------------------------------------
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
puts [format "stitch: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
source flow/integration.tcl

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $stage_dir/ovada_tdfe.v
