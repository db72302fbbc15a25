# ============================================================================
# synth.tcl  Gate-level synthesis of the chip at the slow corner
# ============================================================================
# Run from the repository root as: gatesyn tools/synth.tcl FILE_LIST OUT_DIR

lassign $argv file_list out_dir
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives wire estimates from the layers, in place of the
# library's wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Pads would otherwise serve as buffers. Scan flops are left to the scan swap
# after the floorplan, and clock gates, latches and delay cells only come from
# the RTL wrappers or from hold repair.
set_dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Rules for equivalence and sign-off
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the equivalence check and
# the RTL check of sign-off can pair them with the source. Kit cells that the
# RTL instantiates (clock gates, clock muxes and buffers, ties, scan output
# muxes) stay as written.
set_design_rules -same_polarity -keep_cells -keep_macros
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file

read_rtl -top ovada_tdfe {*}$sources
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/ovada_tdfe.v
report_cell_usage      > $out_dir/cells.rpt
report_design_area     > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_worst_slack -max      > $out_dir/slack.rpt
report_results               > $out_dir/results.rpt
