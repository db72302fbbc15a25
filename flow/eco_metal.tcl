# ============================================================================
# eco_metal.tcl  Metal-only patch on the spare cells of the routed release
# ============================================================================

source flow/eco_common.tcl

extract $stage_dir base
report_stage base

set start_insts [placement_snapshot]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched [dict create]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edit primitives
# ----------------------------------------------------------------------------
proc metal_pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_metal: $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_metal: $inst_name has no net on $pin"
  }
  return [$iterm getNet]
}

proc metal_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco_metal: net $name is already in the layout"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

proc metal_connect {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_metal: $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }

  # Spare gates are kept from repair, so the keep is lifted for the edit
  # and put back after it.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $::env(EDIT)

# A metal-only change keeps every cell, its master and its place.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "eco_metal: the edit made cell $name"
  }
  if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco_metal: $name changed its master or place"
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "eco_metal: $moved cells changed, [expr {[dict size $start_places] - [llength [$block getInsts]]}] gone"
}

set report [open $stage_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "eco_metal: [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
# The incremental global route gives the touched nets new guides and takes
# off the parts of their wires that no longer serve, and the detailed route
# goes on from the rest. The router keeps to Metal1 to Metal5, below the
# frozen supply grid, and nothing is repaired, since a repair would add or
# resize cells.
global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -verbose 1
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco_metal: $violations router violations, $antennas antenna violations"

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
extract $stage_dir ovada_tdfe
report_stage route

# ----------------------------------------------------------------------------
# Paths through the patch
# ----------------------------------------------------------------------------
set endpoints {}
foreach line [split [read [open $::env(EDIT)]] "\n"] {
  if {[regexp {^metal_connect \{([^\}]+)\} (D|SCD) } $line -> name pin]} {
    lappend endpoints [get_pins $name/$pin]
  }
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -to $endpoints -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -to $endpoints -group_path_count 1 -format end
}
foreach pin $endpoints {
  puts [format "eco_metal: %s slack %s ns setup, %s ns hold" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

if {$violations > 0 || $antennas > 0} {
  error "eco_metal: $violations router violations and $antennas antenna violations are left"
}
