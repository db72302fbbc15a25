# ============================================================================
# memory_loads.tcl  Largest loads on the memories' read data
# ============================================================================

source flow/views.tcl
read_def $::env(DEF)
read_spef $::env(SPEF)

# Total load of each A_DOUT net at the slow corner
set loads {}
foreach pin [get_pins -hierarchical *u_macro/A_DOUT*] {
  set net [get_nets -of_objects $pin]
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)} $text -> total]} {
    error "memory_loads: no total capacitance for [get_full_name $net]"
  }
  lappend loads [list [expr {$total * 1000.0}] [get_full_name $pin]]
}
if {[llength $loads] != 704} {
  error "memory_loads: [llength $loads] read-data pins found, 704 expected"
}

set limit 64.0
puts [format "%-44s %9s %9s" Pin "Load (fF)" "Margin"]
foreach entry [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$::env(COUNT) - 1}]] {
  lassign $entry load pin
  puts [format "%-44s %9.2f %9.2f" $pin $load [expr {$limit - $load}]]
}
