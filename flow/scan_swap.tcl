# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

# Every flop of the kit has an asynchronous clear, and each has a scan twin
# with the pins of the flop plus SCD and SCE. SCE goes to the core side of the
# scan_en pad now. SCD stays open until the chains are stitched by location
# after global placement.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "scan_en pad has no core-side net"
}

# The scan twin has two more pins, so each flop is rebuilt under its own name
# with its nets moved over.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, enable net [$scan_enable getName]"
