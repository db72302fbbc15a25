# ============================================================================
# skew_report.tcl  Clock skew and insertion delay per clock
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------
# One corner and one mode per session, so that no clock latency mixes corners.
set corner_names {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
                  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cells_corner pads_corner memories_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells_corner}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pads_corner}.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_${memories_corner}.lib
}
read_db $::env(DATABASE)

# Without SPEF the wires are estimated from placement, or with ESTIMATE set
# to global_route from a global route, as the clock tree stage sizes its
# drivers.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_route"} {
  source flow/settings.tcl
  set_routing_layers -signal $signal_layers -clock $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated from a global route"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne "placement"} {
  error "skew_report: unknown ESTIMATE $::env(ESTIMATE), give placement or global_route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set report [open $::env(REPORT) w]
proc say {line} {
  upvar #0 report report
  puts $line
  puts $report $line
}

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The release goals hold for the core clock at the slow corner. Arrivals are
# late rising arrivals from the clock port, pad and derates included.
set goal_clock     [expr {[info exists ::env(GOAL_CLOCK)] ? $::env(GOAL_CLOCK) : "clk_core"}]
set skew_goal      [expr {[info exists ::env(SKEW_GOAL)] ? $::env(SKEW_GOAL) : 0.45}]
set insertion_goal [expr {[info exists ::env(INSERTION_GOAL)] ? $::env(INSERTION_GOAL) : 2.2}]
# GOALS=report gives the figures against the goals without judging them, for
# a layout whose clock sizes are set again later (the clock tree stage,
# before the routed clock ECO). Unclocked registers fail either way.
set goals          [expr {[info exists ::env(GOALS)] ? $::env(GOALS) : "judge"}]
if {$goals ni {judge report}} {
  error "skew_report: unknown GOALS $goals, give judge or report"
}

# ----------------------------------------------------------------------------
# Dividers and clock gates
# ----------------------------------------------------------------------------
# A divider is the register found upstream of a generated clock's source,
# through buffers and inverters. The tree clocks it early on purpose to align
# the divided clock, so it is left out of the skew.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc upstream_register {inst} {
  for {set depth 0} {$depth < 16 && $inst ne "NULL"} {incr depth} {
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} break
    set inst NULL
    set driver [net_driver [$input getNet]]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
    }
  }
  return {}
}

# The clock gate that a clock net hangs from, through buffers and inverters,
# or nothing for a free branch.
set gate_of_net {}
proc clock_gate_of {net} {
  upvar #0 gate_of_net known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set gate {}
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set gate [$inst getName]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set gate [clock_gate_of $input]
      }
    }
  }
  dict set known $name $gate
  return $gate
}

set block [ord::get_db_block]
set dividers {}
foreach object [all_clocks] {
  foreach source [get_property $object sources] {
    set name [get_full_name $source]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL"} {
      lappend dividers {*}[upstream_register $inst]
    }
  }
}

# ----------------------------------------------------------------------------
# Register clock pins by clock
# ----------------------------------------------------------------------------
# Every edge-triggered clock pin of a flop or memory counts. Lockup latches
# open on the falling edge and are left out. A pin that no clock reaches in
# this mode, or that a clock reaches with no arrival, fails the report.
set unclocked {}
set no_arrival {}
set arrivals_of {}
set goal_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_name [get_property $pin instance]]
  set clocks [lmap object [get_property $pin clocks] {get_name $object}]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[lsearch -exact $dividers $instance] >= 0} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival <= -1e20 || $arrival >= 1e20} {
    lappend no_arrival [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals_of $clock $arrival
  }
  if {[lsearch -exact $clocks $goal_clock] >= 0} {
    lappend goal_sinks [list [get_full_name $pin] $instance $arrival]
  }
}

proc spread {arrivals} {
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

say "Clock skew and insertion delay, mode $mode, corner $corner (ns)"
say "Database [file tail [file dirname $::env(DATABASE)]]/[file tail $::env(DATABASE)], parasitics $parasitics"
say ""
say [format "%-12s %8s %8s %8s %8s %8s" clock sinks earliest mean latest skew]
foreach clock [lsort [dict keys $arrivals_of]] {
  say [format "%-12s %8d %8.3f %8.3f %8.3f %8.3f" $clock {*}[spread [dict get $arrivals_of $clock]]]
}
foreach divider $dividers {
  set arrival [get_property [get_pins "$divider/CLK"] arrival_max_rise]
  say [format "divider %s left out, clocked at %.3f" $divider $arrival]
}

# ----------------------------------------------------------------------------
# Core clock sinks in detail
# ----------------------------------------------------------------------------
# Memory clock pins hang on the same tree as the flops, and their arrival
# starts the read path and ends the input checks as a flop's does, so they
# count in the goals. Flops alone are given for comparison.
set flop_arrivals {}
set memory_arrivals {}
set gated 0
set gates {}
foreach sink $goal_sinks {
  lassign $sink pin instance arrival
  set inst [$block findInst $instance]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_arrivals $arrival
    continue
  }
  lappend flop_arrivals $arrival
  set clock_net [[$inst findITerm [lindex [split $pin /] end]] getNet]
  set gate [clock_gate_of $clock_net]
  if {$gate ne {}} {
    incr gated
    dict set gates $gate 1
  }
}

say ""
say [format "%-22s %8s %8s %8s %8s %8s" "$goal_clock sinks" count earliest mean latest skew]
foreach {label arrivals} [list flops $flop_arrivals "memory clock pins" $memory_arrivals \
                               "all, as checked" [concat $flop_arrivals $memory_arrivals]] {
  if {[llength $arrivals] == 0} {
    say [format "%-22s %8d" $label 0]
  } else {
    say [format "%-22s %8d %8.3f %8.3f %8.3f %8.3f" $label {*}[spread $arrivals]]
  }
}
say [format "%d flops behind %d clock gates, %d on free branches" \
  $gated [dict size $gates] [expr {[llength $flop_arrivals] - $gated}]]

# ----------------------------------------------------------------------------
# SRAM clock pins against their capture registers
# ----------------------------------------------------------------------------
# A macro's capture registers are the flops whose data input sits on one of
# its A_DOUT nets.
say ""
say [format "%-36s %8s %10s %8s" macro A_CLK capture difference]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set clock_pin [get_pins -quiet "[[$load getInst] getName]/CLK"]
        if {$clock_pin ne ""} {
          lappend capture [get_property $clock_pin arrival_max_rise]
        }
      }
    }
  }
  set macro_clock [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
  if {[llength $capture] == 0} {
    say [format "%-36s %8.3f %10s %8s" [$inst getName] $macro_clock none -]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
  say [format "%-36s %8.3f %10.3f %8.3f" [$inst getName] $macro_clock $mean [expr {$macro_clock - $mean}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
set failures {}
foreach {label pins} [list "register clock pins without a clock" $unclocked \
                           "clocked register pins without an arrival" $no_arrival] {
  if {[llength $pins] > 0} {
    lappend failures "[llength $pins] $label, such as [join [lrange [lsort $pins] 0 4] {, }]"
    foreach pin [lsort $pins] {
      puts $report "  $pin"
    }
  }
}
set checked [concat $flop_arrivals $memory_arrivals]
if {[llength $checked] == 0} {
  lappend failures "no register clocked by $goal_clock"
} elseif {$corner ne "slow"} {
  say [format "goals apply at the slow corner only, not checked at %s" $corner]
} else {
  lassign [spread $checked] count earliest mean latest skew
  say [format "%s skew %.3f ns (goal %.3f), mean insertion %.3f ns (goal %.3f), over %d sinks" \
    $goal_clock $skew $skew_goal $mean $insertion_goal $count]
  if {$goals eq "report"} {
    say "goals not judged on this layout (GOALS=report): they are judged on the routed layout"
  } elseif {$skew > $skew_goal} {
    lappend failures [format "%s skew %.3f ns is above the %.3f ns goal" $goal_clock $skew $skew_goal]
  }
  if {$goals eq "judge" && $mean > $insertion_goal} {
    lappend failures [format "%s mean insertion %.3f ns is above the %.3f ns goal" $goal_clock $mean $insertion_goal]
  }
}
foreach failure $failures {
  say "skew_report: FAIL $failure"
}
if {[llength $failures] == 0} {
  say "skew_report: PASS"
}
close $report
exit [expr {[llength $failures] > 0}]
