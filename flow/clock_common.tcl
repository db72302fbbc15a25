# ============================================================================
# clock_common.tcl  Clock tree queries shared by the clock stages
# ============================================================================
# Sourced by clock_distribution.tcl at the clock tree stage and by
# clock_eco.tcl on the routed database. The cell lists come from
# flow/settings.tcl.

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of the registers below a clock net, through buffers and gates
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $::clock_gate_cell
          || [lsearch -exact [concat $::clock_leaf_sizes $::clock_tree_cells $::clock_region_cell $::clock_free_cell] [$master getName]] >= 0} {
        lappend pending [[output_iterm $inst] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Earliest, mean and latest arrival over a list of pins
proc arrival_spread {pins} {
  set low 1e30
  set high -1e30
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum  [expr {$sum + $arrival}]
  }
  return [list $low [expr {$sum / [llength $pins]}] $high]
}

# Worst slew at the input pins that a cell drives
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Gives a planned clock cell another master, keeping its do-not-touch mark.
# Where ::clock_estimate names an estimate (-global_routing at the clock
# tree stage), the wires are estimated again after the change, since the
# timer otherwise reads the resized cell's net 0.015 to 0.03 ns off there.
# Extracted wires are kept as they stand.
proc set_size {inst size} {
  if {[[$inst getMaster] getName] eq $size} return
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $size
  $inst setDoNotTouch $kept
  if {[info exists ::clock_estimate]} {
    estimate_parasitics $::clock_estimate
  }
}

# The clock cells of one kind, each with the registers below it, most
# registers first: tree, the tree builder's cells below the regional
# drivers; gated_middle, the middle buffers behind clock gates.
proc clock_cells_of {kind} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$kind eq "tree"} {
      if {![string match clkbuf_*_clock_core_region_* $name]} continue
    } elseif {$kind eq "gated_middle"} {
      if {![string match clock_core_middle_* $name]} continue
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_gate_cell} continue
    } else {
      error "clock_cells_of: unknown kind $kind"
    }
    set pins [registers_below [[output_iterm $inst] getNet]]
    if {[llength $pins] > 0} {
      lappend cells [list $inst $pins]
    }
  }
  return [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $cells]
}

# Sizes each clock cell of a kind up to the larger size of sizes that brings
# the registers below it earliest, where that gains at least gain register
# nanoseconds in sum over its registers. Returns the cells changed, each
# with its first master.
proc size_up_cells {kind sizes gain} {
  set changed {}
  foreach entry [clock_cells_of $kind] {
    lassign $entry inst pins
    set start [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $start]
    if {$index < 0} continue
    lassign [arrival_spread $pins] low mean high
    set best_sum [expr {$mean * [llength $pins]}]
    set best $start
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      set_size $inst $size
      lassign [arrival_spread $pins] low mean high
      set sum [expr {$mean * [llength $pins]}]
      if {$sum < $best_sum - $gain} {
        set best_sum $sum
        set best $size
      }
    }
    set_size $inst $best
    if {$best ne $start} {
      lappend changed [list [$inst getName] $start]
    }
  }
  return $changed
}

# Gives a clock cell the first of sizes (fastest first) whose registers all
# arrive no earlier than bound. A size other than the first may not take
# the slew at the cell's loads past slew_limit. Where no size keeps the
# bound, the last size that passes the slew check is taken.
proc size_to_bound {inst pins sizes bound slew_limit} {
  set chosen ""
  set fallback [lindex $sizes 0]
  foreach size $sizes {
    set_size $inst $size
    if {$size ne [lindex $sizes 0] && [load_slew $inst] > $slew_limit} {
      continue
    }
    set fallback $size
    lassign [arrival_spread $pins] low mean high
    if {$low >= $bound} {
      set chosen $size
      break
    }
  }
  if {$chosen eq ""} {
    set chosen $fallback
  }
  set_size $inst $chosen
  return $chosen
}

# Latest arrival over the registers of every region in region_pins, a dict
# of regional driver name to its registers
proc latest_arrival {region_pins} {
  set latest -1e30
  dict for {name pins} $region_pins {
    lassign [arrival_spread $pins] low mean high
    set latest [expr {max($latest, $high)}]
  }
  return $latest
}
