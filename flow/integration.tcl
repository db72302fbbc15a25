# ============================================================================
# integration.tcl  Constraint, macro and supply checks for CI
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
check_setup -verbose
puts "ci: check_setup done"
report_checks -unconstrained -path_delay max -group_path_count 1 -format end

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros must be fixed, inside the core, on the manufacturing grid and apart.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round(0.005 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    incr illegal
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    incr illegal
  }
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr illegal
    }
  }
  lappend macros $box
}
puts "ci: illegal macros $illegal"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "ci: unconnected supply pins $open_supplies"
