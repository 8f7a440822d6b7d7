# ============================================================================
# picture.tcl : layout picture of the top with its partitions
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(PICTURE_BLOCK_LEF)
read_def $::env(PICTURE_DEF)

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_IMAGE)
