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

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
proc say {line} {
  upvar #0 report report
  puts $line
  puts $report $line
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------
# Arrivals are the late rising arrivals at each flop's clock pin that the
# clock reaches under the mode's case analysis. Lockup latches open on the
# falling edge, and the tree clocks a divider's flop early on purpose to
# align the divided clock, so both are left out of the skew.
# A divider is the register found upstream of a generated clock's source,
# through buffers and inverters.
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
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
      }
    }
  }
  return {}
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

say "Clock skew and insertion delay, mode $mode, corner $corner (ns)"
say ""
say [format "%-12s %8s %8s %8s %8s %8s" clock registers earliest mean latest skew]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} continue
  set arrivals {}
  foreach pin $pins {
    if {[lsearch -exact [lmap object [get_property $pin clocks] {get_name $object}] $clock] < 0} continue
    if {[lsearch -exact $dividers [get_name [get_property $pin instance]]] >= 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} continue
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  say [format "%-12s %8d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] $skew]
  dict set clock_skew $clock $skew
}

foreach divider $dividers {
  set arrival [get_property [get_pins "$divider/CLK"] arrival_max_rise]
  say [format "divider %s left out, clocked at %.3f" $divider $arrival]
}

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
close $report
