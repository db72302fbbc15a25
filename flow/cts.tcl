# ============================================================================
# cts.tcl  Clock trees, timing repair and legal placement
# ============================================================================

source flow/settings.tcl

set stage_dir $::env(STAGE_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Views, modes and corners
# ----------------------------------------------------------------------------
# Every library of both corners is read before the database, and each scene
# names its own. The functional and MBIST modes share one SDC, so func stands
# for both. Shift is timed too, so that the scan links get hold repair.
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

foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  foreach corner {fast slow} {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner)
  }
}
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dfrbp_2}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in func, so -case_ports gives its net the
# buffer tree that shift needs. Wires are cut at 300 um, because single-drive
# gates on 380 to 510 um of routed wire in an MBIST compare chain read 0.5 ns
# slower in sign-off than on global routes.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10 -max_wire_length 300
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The core clock gets its own trunk, branches, regional drivers and leaf
# drivers. The tree builder then only fills the nets between the regional
# drivers and the leaf drivers, and the nets of the other clocks behind the
# test clock muxes. Leaf clusters stay at eight sinks because the kit's
# Liberty limits fanout to eight, on clock nets too.
set_mode func
source flow/clock_distribution.tcl
detailed_placement
check_placement

set other_clock_nets {}
foreach iterm $test_muxes {
  lappend other_clock_nets [[output_iterm [$iterm getInst]] getNet]
}

# The tree builder's call, with its skew bound of 0.45 ns and the gates
# kept as placed, stands in the stage's hook.
set core_skew_bound 0.45
set clock_tree_nets [concat $region_nets [lmap net $other_clock_nets {$net getName}]]
source $::env(CTS_HOOK)

# The tree builder leaves the top of a small region's tree with up to 28
# loads, over the fanout of 8 that the kit's Liberty allows on clock nets
# too. Such a regional net gets one more stage of buffers, each at the
# centroid of at most 8 of the loads.
set split_buffers 0
dict for {name entry} $region_drivers {
  set driver [lindex $entry 0]
  set net [[output_iterm $driver] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_point $iterm]]
    }
  }
  if {[llength $loads] <= $clock_leaf_size} continue
  foreach group [split_points $loads $clock_leaf_size 1e9] {
    lassign [centroid $group] x y
    lassign [clamp_into $x $y [dict get $regions $name] [expr {$macro_halo + 2.0}]] x y
    set buffer [new_cell $clock_region_cell clock_core_split_[incr split_buffers] $net $x $y]
    set split_net [new_net clock_core_split_$split_buffers]
    [output_iterm $buffer] connect $split_net
    foreach load $group {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $split_net
      $inst setDoNotTouch $kept
    }
    $buffer setDoNotTouch 1
  }
  puts "clock: region $name split into [llength [split_points $loads $clock_leaf_size 1e9]] groups of its [llength $loads] loads"
}
if {$split_buffers > 0} {
  detailed_placement
}

# The constraints are read again with ::clock_tree_built set, so that port
# budgets count from the built tree.
set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree cell sizes
# ----------------------------------------------------------------------------
# Every branch and regional driver stays at the fastest size, and the tree
# builder's upper cells take a larger size where that brings their
# registers clock_upsize_gain register nanoseconds earlier in sum, judged
# on global routes. Sizes for skew are left to the clock ECO on the routed
# database, since both estimates misjudge single regions: the global route
# read the AFE region's subtree 0.4 ns slower than routed, and slowing the
# other regions and 111 free leaves to it on global routes cost mean
# insertion that the routed layout did not need (first build with the
# routed clock ECO).
global_route -allow_congestion
set clock_estimate -global_routing
estimate_parasitics $clock_estimate
set region_pins [dict create]
dict for {name entry} $region_drivers {
  dict set region_pins $name [registers_below [[output_iterm [lindex $entry 0]] getNet]]
}
set upsized [size_up_cells tree $clock_upsize_sizes $clock_upsize_gain]
puts "clock: [llength $upsized] tree cells sized up"

# Single-load tree cells
# Where a branch of the tree builder's H-tree holds a single subtree, the
# builder leaves a buffer whose only load is the next buffer of the tree.
# Where its registers would still come within clock_skew_bound of the
# latest register without it, that buffer only delays them and draws power,
# so its load takes its input net and the buffer is removed. A buffer right
# below a removed one is kept.
lassign [arrival_spread [concat {*}[dict values $region_pins]]] low mean latest
set collapse_bound [expr {$latest - $clock_skew_bound}]
set removed_cells {}
foreach entry [clock_cells_of tree] {
  lassign $entry inst pins
  set loads [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $removed_cells [[$driver getInst] getName]] >= 0} continue
  set name  [$inst getName]
  set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {[lindex [arrival_spread $pins] 0] - $delay < $collapse_bound} continue
  lappend removed_cells $name
}
foreach name $removed_cells {
  set inst     [$block findInst $name]
  set in_net   [[$inst findITerm A] getNet]
  set dead_net [[output_iterm $inst] getNet]
  foreach iterm [$dead_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $dead_net
}
puts "clock: [llength $removed_cells] single-load tree cells removed"
estimate_parasitics $clock_estimate
dict for {name pins} $region_pins {
  lassign [arrival_spread $pins] low mean high
  puts [format "clock: region %-16s registers %.3f %.3f %.3f on global routes" $name $low $mean $high]
}
unset clock_estimate
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. SRAM inputs
# need about 0.1 ns of hold beyond what the macro's Liberty gives at the fast
# corner, so that margin is kept on every end.
set hold_margin 0.10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
report_checks -scenes func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -scenes func_fast -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_design_area

puts [format "cts: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
