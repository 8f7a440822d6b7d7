# ============================================================================
# pdn.tcl : socorro_lpi power grid, rails to M9 mesh
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl

read_db $build_dir/floorplan.odb

# -------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails and M5/M6 straps serve the top's own rows, M7 joins them to the M8/M9
# mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

lassign $strap5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap7 width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -extend_to_boundary
lassign $strap8 width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -extend_to_boundary
lassign $strap9 width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# ---------------------------------------------------------------- SRAM grid
# The SRAMs carry their supply on M4 bars across the whole macro; the core's
# M5 straps cross them and take a via at every bar.
define_pdn_grid -name sram -macro -cells [list $descriptor_master $staging_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------- partition grid
# The top routes no signal over a partition, so the M7 straps stand closer
# there and carry the partitions' current down to their M6 pins.
define_pdn_grid -name partition -macro -cells [list $partition_master] -voltage_domains CORE
lassign $strap7_partition width spacing pitch offset
add_pdn_stripe -grid partition -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid partition -layers {M7 M8}

# The channels hold no rows, and the core grid's M5 and M6 straps there would
# stand as stubs that could end 0.1 um short of a partition's bus pins, where
# the router shorted the bus wires to them. Obstructions keep the grid out of
# the channels while it is drawn and go afterwards.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set channel_blocks {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [lindex $west 1]
  set east_box [lindex $east 1]
  foreach layer {M5 M6} {
    lappend channel_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
  }
}

pdngen

foreach obstruction $channel_blocks {
  odb::dbObstruction_destroy $obstruction
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

source flow/common/figures.tcl
report_supply pdn

# ------------------------------------------------------------------- output
write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
