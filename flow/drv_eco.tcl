# ============================================================================
# drv_eco.tcl  Design-rule ECO on the routed database
# ============================================================================
# The route stage mends setup and hold on its own extraction, but the limits
# of the memories' inputs (0.5952 ns of slew at the slow corner) are judged
# at sign-off on an extraction with more capacitance and with the cuts'
# resistance. One data input in sign-off run 10 (u_tapstore A_DIN[26], fed
# by a hold delay cell 280 um away) passed at 0.578 ns here and failed at
# 0.651 ns there. This stage reads the routed database, finds every memory
# input whose slew here is above drv_eco_macro_slew, and every net that the
# timer still reports over a slew or load limit (the pads' board loads
# aside), and gives each a buffer beside its load pin. Only the new buffers
# move; the nets they touch are routed again on top of the routed design.
# With nothing to mend, the database goes on unchanged.

source flow/eco_common.tcl

# A memory input is buffered when its slew on this extraction is above
# 0.50 ns, 16% inside its 0.5952 ns limit: sign-off's extraction of the slow
# corner read the input above 12.6% slower (0.651 against 0.578 ns). The
# buffer goes half a halo beyond the memory's pin edge.
set drv_eco_macro_slew     0.50
set drv_eco_buffer         sg13g2_buf_2
set drv_eco_buffer_offset  [expr {$macro_halo / 2.0}]

extract $stage_dir routed
report_stage routed

# ----------------------------------------------------------------------------
# Pins to mend
# ----------------------------------------------------------------------------
# A memory input counts if its slew here is above drv_eco_macro_slew. Other
# pins count if the timer reports them over their limit; the pads' own pins
# drive the board and are judged against their delay tables instead.
set mend {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ni {SIGNAL}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $drv_eco_macro_slew} {
      dict set mend [$inst getName]/[[$iterm getMTerm] getName] $slew
    }
  }
}
with_output_to_variable limit_report {
  report_check_types -max_slew -max_capacitance -violators
}
foreach line [split $limit_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name value]} continue
  if {[string match "*u_pad*/pad" $name] || [string match "*u_pad/pad" $name]} continue
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} {
    error "drv_eco: the limit is broken at the driver $name, which a buffer at a load does not mend"
  }
  dict set mend $name $value
}
puts "drv_eco: [dict size $mend] pins to mend"
dict for {name value} $mend {
  puts [format "drv_eco: %s at %.3f" $name $value]
}

# ----------------------------------------------------------------------------
# Buffers at the load pins
# ----------------------------------------------------------------------------
if {[dict size $mend] > 0} {
  set start_insts [placement_snapshot]
  global_route -start_incremental
  set touched {}
  set count 0
  dict for {name value} $mend {
    set pin   [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    # The buffer goes beside the pin, outside the cell that owns it: a
    # memory's pins lie on one long edge, and the buffer is placed half a
    # halo beyond that edge, where the rows begin.
    set box  [$iterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set body [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set offset [expr {round(($drv_eco_buffer_offset) * $dbu)}]
      if {abs($y - [$body yMin]) < abs($y - [$body yMax])} {
        set y [expr {[$body yMin] - $offset}]
      } else {
        set y [expr {[$body yMax] + $offset}]
      }
    }
    dict set touched [$net getName] 1
    insert_buffer -buffer_cell $drv_eco_buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name drv_eco_buf -net_name drv_eco_net
    # The load pin now hangs on the buffer's net, whose driver is the buffer.
    set inst NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set inst [$other getInst]
      }
    }
    if {$inst eq "NULL" || [dict exists $start_insts [$inst getName]]} {
      error "drv_eco: no buffer was made for $name"
    }
    foreach new_iterm [$inst getITerms] {
      if {[$new_iterm getNet] ne "NULL" && ![[$new_iterm getNet] isSpecial]} {
        dict set touched [[$new_iterm getNet] getName] 1
      }
    }
    incr count
  }
  puts "drv_eco: $count buffers inserted"

  legalize_and_route $start_insts {} [dict keys $touched] drv_eco
}

write_db  $stage_dir/ovada_tdfe.odb
write_def $stage_dir/ovada_tdfe.def
extract $stage_dir ovada_tdfe
report_stage drv_eco

# Every pin that was mended must now be inside its bound.
set left 0
dict for {name value} $mend {
  set slew [get_property [get_pins $name] slew_max]
  if {[string match "*u_macro/*" $name] && $slew > $drv_eco_macro_slew} {
    puts [format "drv_eco: %s still at %.3f" $name $slew]
    incr left
  }
}
if {$left > 0} {
  error "drv_eco: $left memory inputs are still above $drv_eco_macro_slew ns"
}
