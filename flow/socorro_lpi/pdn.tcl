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
set dbu   [$block getDbUnitsPerMicron]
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

# ---------------------------------------------------------------- north band
# The rows above the partitions carry their rails up only through the core
# grid's M6 strap of each net in that band, which the partitions' M7 straps
# must cross. pdngen carries the VDD straps over the band but stops the VSS
# straps under it, which left the band's VSS fed from its ends alone (336 mV
# of drop in a first sign-off). Each M7 strap over a partition that ends
# below its net's band strap is carried across it here, with the via that
# the other net's straps take at the same crossing.
proc band_strap {net top} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMin] >= $top} {
        return $box
      }
    }
  }
  error "pdn: no M6 strap of [$net getName] above y $top"
}

proc crossing_via {net strap} {
  set centre [expr {([$strap yMin] + [$strap yMax]) / 2}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7* [[$box getBlockVia] getName]]} {
        lassign [$box getViaXY] x y
        if {$y == $centre} {
          return [$box getBlockVia]
        }
      }
    }
  }
  return {}
}

set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    lappend partition_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set straps {}
set via {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set straps $name [band_strap $net $partition_top]
  set found [crossing_via $net [dict get $straps $name]]
  if {$found ne {}} {
    set via $found
  }
}
if {$via eq {}} {
  error "pdn: no M6 to M7 via at a band strap to copy"
}
# M7 shapes that already stand over the band, which a carried strap must
# keep clear of.
set band_shapes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMax] > $partition_top} {
        lappend band_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set clearance [expr {round(0.2 * $dbu)}]
proc clear_of {shapes x1 y1 x2 y2 clearance} {
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if {$x1 - $clearance < $sx2 && $x2 + $clearance > $sx1 && $y1 - $clearance < $sy2 && $y2 + $clearance > $sy1} {
      return 0
    }
  }
  return 1
}

set carried 0
set blocked 0
foreach name {VDD VSS} {
  set net    [$block findNet $name]
  set strap  [dict get $straps $name]
  set centre [expr {([$strap yMin] + [$strap yMax]) / 2}]
  set reach  [expr {[$strap yMax] + ([$strap yMax] - [$strap yMin])}]
  foreach swire [$net getSWires] {
    set shapes {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMax] < [$strap yMin]
          && [$box yMax] > $partition_top - 5 * $dbu} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach span $partition_spans {
          if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} {
            lappend shapes $box
          }
        }
      }
    }
    foreach box $shapes {
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![clear_of $band_shapes [$box xMin] [$box yMax] [$box xMax] $reach $clearance]} {
        incr blocked
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax] $reach STRIPE
      odb::dbSBox_create $swire $via $middle $centre STRIPE
      incr carried
    }
  }
}
puts "pdn: $carried M7 straps carried across the north band, $blocked kept short of other straps"

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

source flow/common/figures.tcl
report_supply pdn

# ------------------------------------------------------------------- output
write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
