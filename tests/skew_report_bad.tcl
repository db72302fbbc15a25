# ============================================================================
# skew_report_bad.tcl  Copy of a clock tree database with one clock fault
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Leaf clock net
# ----------------------------------------------------------------------------
# The first scan flop whose clock net is driven by a buffer and shared with
# other flops. Its net is a leaf of the core tree.
set leaf NULL
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 3} continue
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set leaf $inst
    break
  }
}
if {$leaf eq "NULL"} {
  error "no flop on a buffered leaf clock net"
}
set leaf_net [[$leaf findITerm CLK] getNet]
set driver   [[net_driver $leaf_net] getInst]

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
switch $::env(FAULT) {
  late_leaf {
    # Two delay cells between the leaf driver and its flops
    set loads {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set master [$db findMaster sg13g2_dlygate4sd3_1]
    lassign [$driver getLocation] x y
    $leaf_net setDoNotTouch 0
    foreach iterm $loads {
      [$iterm getInst] setDoNotTouch 0
    }
    set net $leaf_net
    for {set index 0} {$index < 2} {incr index} {
      set delay [odb::dbInst_create $block $master skew_test_delay_$index]
      set next  [odb::dbNet_create $block skew_test_late_$index]
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $next
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net $next
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $net setSigType CLOCK
    puts "fault: [llength $loads] sinks of [$leaf_net getName] behind 2 delay cells after [$driver getName]"
  }
  open_clock {
    $leaf_net setDoNotTouch 0
    $leaf setDoNotTouch 0
    [$leaf findITerm CLK] disconnect
    puts "fault: clock pin of [$leaf getName] disconnected from [$leaf_net getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(OUTPUT)
