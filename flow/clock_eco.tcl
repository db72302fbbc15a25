# ============================================================================
# clock_eco.tcl  Regional clock balance on the routed database
# ============================================================================
# The clock tree stage sizes the branch and regional drivers on global
# routes, but their wires run round the macros and read slower once routed,
# the more so behind a small driver: in the release 2.0 layout of sign-off
# run 13 the west pin channel 2 region, sized down to buf_4 on global
# routes, reached its leaf drivers 0.39 ns later routed than there, and
# alone set the skew (0.545 ns against the 0.45 ns goal). This stage reads
# the routed database, extracts it, and sizes each branch and regional
# driver again from the extracted arrivals of its own registers, with the
# extracted wires kept while the sizes are tried: each region as early as
# the skew goal allows, not every region as late as the latest. Only the
# resized drivers move; the nets they touch are routed again, and the route
# hook mends hold and setup on the new extraction. With every driver at its
# size already, the database goes on unchanged.

source flow/eco_common.tcl
source flow/clock_common.tcl

# The sizes, bounds and gain are the clock tree stage's (flow/settings.tcl),
# now applied to extracted wires.

# The stage runs twice: the second run starts from the first one's
# database and its new wires, and resizes only where those moved a region
# across the bound. OUTPUT names the database, layout and extraction that a
# run writes into the stage's folder.
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "ovada_tdfe"}]

extract $stage_dir routed
report_stage routed

# ----------------------------------------------------------------------------
# Regions and their registers
# ----------------------------------------------------------------------------
set region_drivers {}
set branch_drivers {}
foreach inst [$block getInsts] {
  if {[string match clock_core_region_* [$inst getName]]} {
    lappend region_drivers $inst
  } elseif {[string match clock_core_branch_* [$inst getName]]} {
    lappend branch_drivers $inst
  }
}
if {[llength $region_drivers] == 0} {
  error "clock_eco: no regional drivers (clock_core_region_*) in the database"
}
set region_pins [dict create]
foreach driver $region_drivers {
  set pins [registers_below [[output_iterm $driver] getNet]]
  if {[llength $pins] == 0} {
    error "clock_eco: [$driver getName] has no registers below it"
  }
  dict set region_pins [$driver getName] $pins
}

proc report_regions {label} {
  set all {}
  dict for {name pins} $::region_pins {
    lassign [arrival_spread $pins] low mean high
    set driver [$::block findInst $name]
    puts [format "clock_eco: %-8s %-34s %-14s %5d registers  %.3f %.3f %.3f" \
      $label $name [[$driver getMaster] getName] [llength $pins] $low $mean $high]
    lappend all {*}$pins
  }
  lassign [arrival_spread $all] low mean high
  puts [format "clock_eco: %-8s %d registers below the regional drivers, earliest %.3f, mean %.3f, latest %.3f, spread %.3f ns" \
    $label [llength $all] $low $mean $high [expr {$high - $low}]]
}

report_regions before
set start_masters [dict create]
foreach driver [concat $branch_drivers $region_drivers] {
  dict set start_masters [$driver getName] [[$driver getMaster] getName]
}
set start_insts [placement_snapshot]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizes from the extracted arrivals
# ----------------------------------------------------------------------------
# Every branch and regional driver and every free leaf buffer starts at the
# fastest size. The tree
# builder's cells below them then take a larger size where that brings
# their registers at least clock_upsize_gain register nanoseconds earlier
# in sum, which picks the upper cells of the large regions, each with
# hundreds of registers below. The latest register then sets the bound: a
# region may come no earlier than clock_skew_bound before it, and each
# regional driver takes the fastest size that keeps its earliest register
# there. The mean insertion so stays as low as the skew allows, rather than
# every region being slowed to the latest one.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_core_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
foreach driver [concat $branch_drivers $region_drivers] {
  set_size $driver [lindex $clock_region_sizes 0]
}
foreach inst $leaf_buffers {
  set_size $inst [lindex $clock_leaf_sizes 0]
}
set tree_changed [size_up_cells tree $clock_upsize_sizes $clock_upsize_gain]
foreach entry $tree_changed {
  dict set start_masters {*}$entry
}
puts "clock_eco: [llength $tree_changed] tree cells sized up"
set middle_changed [size_up_cells gated_middle $clock_upsize_sizes $clock_gated_upsize_gain]
foreach entry $middle_changed {
  dict set start_masters {*}$entry
}
puts "clock_eco: [llength $middle_changed] middle buffers behind gates sized up"
set latest [latest_arrival $region_pins]
set bound [expr {$latest - $clock_skew_bound}]
puts [format "clock_eco: latest register %.3f ns with every driver at %s, earliest allowed %.3f ns" \
  $latest [lindex $clock_region_sizes 0] $bound]
foreach driver $region_drivers {
  set pins [dict get $region_pins [$driver getName]]
  foreach size $clock_region_sizes {
    set_size $driver $size
    lassign [arrival_spread $pins] low mean high
    puts [format "clock_eco: trial %-34s %-14s load slew %.3f, registers %.3f %.3f %.3f" \
      [$driver getName] $size [load_slew $driver] $low $mean $high]
  }
  set chosen [size_to_bound $driver $pins $clock_region_sizes $bound $clock_bound_load_slew]
  lassign [arrival_spread $pins] low mean high
  puts [format "clock_eco: %-34s sized %-14s %.3f %.3f %.3f" [$driver getName] $chosen $low $mean $high]
}

# A free leaf buffer takes the fastest leaf cell that keeps its registers
# at the bound too, held to clock_leaf_max_slew at them (a buf_1 leaf of 8
# flops in a pin channel passed 0.19 ns on global routes and reached 161 ps
# at the typical corner when routed, over the 150 ps clock-pin limit).
set leaves_slowed 0
foreach inst $leaf_buffers {
  set pins [registers_below [[output_iterm $inst] getNet]]
  if {[llength $pins] == 0} continue
  if {[size_to_bound $inst $pins $clock_leaf_sizes $bound $clock_leaf_max_slew] ne [lindex $clock_leaf_sizes 0]} {
    incr leaves_slowed
  }
}
puts "clock_eco: $leaves_slowed free leaf buffers slower than [lindex $clock_leaf_sizes 0]"

# ----------------------------------------------------------------------------
# Legal places and routes for the resized drivers
# ----------------------------------------------------------------------------
set touched {}
set movable {}
set resized 0
foreach name [dict keys $start_masters] {
  set driver [$block findInst $name]
  if {[[$driver getMaster] getName] ne [dict get $start_masters $name]} {
    puts "clock_eco: $name [dict get $start_masters $name] -> [[$driver getMaster] getName]"
    lappend touched {*}[signal_nets $driver]
    lappend movable $name
    incr resized
  }
}
puts "clock_eco: $resized drivers resized"
report_regions planned
if {$resized > 0} {
  set revert [dict create]
  foreach name $movable {
    dict set revert $name [dict get $start_masters $name]
  }
  set reverted [legalize_and_route $start_insts $movable [lsort -unique $touched] clock_eco $revert]
  puts "clock_eco: [llength $reverted] resized cells kept at their first size, with no place near"
}

write_db  $stage_dir/$output.odb
write_def $stage_dir/$output.def
extract $stage_dir $output
report_regions after
report_stage clock_eco
