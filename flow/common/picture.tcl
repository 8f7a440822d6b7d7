# ============================================================================
# picture.tcl : layout picture of a DEF file
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- view
# Cells and macros only, as the supply grid, fillers, taps and wires would
# cover them. The detailed view is on because the viewer otherwise leaves out
# every cell smaller than a pixel, which at these widths is nearly all of them.
set hidden {
  Nets/Power
  Nets/Ground
  {Instances/Physical/Fill cell}
  Instances/Physical/Welltap
  Instances/Physical/Endcap
  {Shape Types/Routing/Segments}
  {Shape Types/Routing/Vias}
  Misc/Instances/Names
}
set options [list -display_option {{Misc/Detailed view} true}]
foreach control $hidden {
  lappend options -display_option [list $control false]
}

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_IMAGE)
