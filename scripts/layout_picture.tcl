# ============================================================================
# layout_picture.tcl  Picture of a placed or routed DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
foreach view {sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$view.lef
}
read_def $::env(DEF)

# Microns per pixel, 2 by default; the README's picture uses a coarser one.
set resolution 2.0
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
# AREA, in microns as "x0 y0 x1 y1", clips the picture to a part of the die.
if {[info exists ::env(AREA)]} {
  save_image -area $::env(AREA) -resolution $resolution $::env(IMAGE)
} else {
  save_image -resolution $resolution $::env(IMAGE)
}
