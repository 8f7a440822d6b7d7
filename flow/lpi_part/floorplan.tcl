# ============================================================================
# floorplan.tcl : partition outline, mirror SRAMs, taps and pins
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl

read_verilog $build_dir/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---------------------------------------------------------------- netlist area
# Every flop becomes a scan flop of the same drive right after this stage, so
# the outline is sized for the scan netlist.
set cell_area   0.0
set scan_growth 0.0
set macro_area  0.0
set mirrors     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {$name eq $mirror_master} {
      lappend mirrors $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}
set mirrors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mirrors]

# ---------------------------------------------------------------- pin demand
set core_ports    [get_ports core_*]
set pins_per_core [expr {[llength $core_ports] / 16}]
set pass_pins     [llength [get_ports pass_in_*]]
set bc_pins       [llength [get_ports bc_in_*]]

proc track_pitch {layer} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  return [expr {[$layer_object getPitch] / double($::dbu)}]
}

# Core pins alternate over the edge layers and lose a tenth to the M5 straps.
set core_span 0.0
foreach layer $edge_pin_layers step $edge_pin_steps {
  set span [expr {1.1 * $pins_per_core / [llength $edge_pin_layers] * $step * [track_pitch $layer]}]
  set core_span [expr {max($core_span, $span)}]
}
set tile_least    [expr {$core_span + 2.0}]
set width_least   [expr {8 * $tile_least + $control_gap}]

set macro_width   0.0
set macro_height  0.0
if {[llength $mirrors]} {
  set macro_master [[lindex $mirrors 0] getMaster]
  set macro_width  [microns [$macro_master getWidth]]
  set macro_height [microns [$macro_master getHeight]]
  set width_least  [expr {max($width_least, 4 * $macro_width + 2 * $pair_channel + $middle_least)}]
}

# Half the host bus crosses north of the band and half south of it; the
# broadcast bus crosses the band.
set pass_block    [expr {$pass_pins / 2 * $bus_pin_step * [track_pitch $pass_pin_layer] + 4.0}]
set band_least    [expr {max($macro_height + 2 * $macro_halo, $bc_pins * $bus_pin_step * [track_pitch $bc_pin_layer] * 1.1 + 4.0)}]
set height_least  [expr {$band_least + 2 * $pass_block}]

# ---------------------------------------------------------------- outline
# The core is sized for the finished standard-cell area at the utilization
# target, not for the netlist, since the tree, scan, port buffers and repair
# come later. Its height is set (config.tcl), and the width follows from the
# area; neither may fall below what the pins and the SRAM band need.
set core_area   [expr {$finished_area / $utilization + $macro_area}]
set core_height [expr {max($core_height_set, $height_least)}]
set core_width  [expr {max($core_area / $core_height, $width_least)}]

# Widths on the site grid, heights on a grid that holds rows and M4 tracks.
set core_width  [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 2.16 - 1e-9) * 2.16}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
set free_area   [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: utilization outside the SRAMs %.1f%% synthesized, %.1f%% with scan, %.1f%% finished as planned" \
  [expr {100.0 * $cell_area / $free_area}] \
  [expr {100.0 * ($cell_area + $scan_growth) / $free_area}] \
  [expr {100.0 * $finished_area / $free_area}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- mirror SRAMs
# West pair: mirrors 0 and 1; east pair: mirrors 2 and 3. The outer SRAMs lie
# on the core edge, the inner ones face them across a channel.
set band_y [expr {$core_margin + round(($core_height - $macro_height) / 2 / 2.16) * 2.16}]
set west   $core_margin
set east   [expr {$core_margin + floor(($core_width - $macro_width) / 0.054) * 0.054}]
set inner  [expr {ceil(($macro_width + $pair_channel) / 0.054) * 0.054}]
set slots  [list \
  [list [expr {$west}]          MY] \
  [list [expr {$west + $inner}] R0] \
  [list [expr {$east - $inner}] MY] \
  [list [expr {$east}]          R0]]
foreach inst $mirrors slot $slots {
  if {$inst eq ""} {
    break
  }
  lassign $slot x orientation
  place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- taps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------- pins
# Keep-outs of the power straps along an edge, as {low high} in microns.
proc strap_keepouts {origin extent width spacing pitch offset margin} {
  set keepouts {}
  for {set start [expr {$origin + $offset}]} {$start < $origin + $extent} {set start [expr {$start + $pitch}]} {
    lappend keepouts [list [expr {$start - $margin}] [expr {$start + 2 * $width + $spacing + $margin}]]
  }
  return $keepouts
}

# Positions of count pins on the layer's tracks, every step tracks, centred on
# center and clear of the keep-outs.
proc track_slots {layer center count step keepouts} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $layer_object]
  if {[$layer_object getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set tracks [lmap track $tracks {microns $track}]
  set start [expr {$center - $count * $step * 0.03}]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set slots {}
    set index 0
    while {$index < [llength $tracks] && [lindex $tracks $index] < $start} {
      incr index
    }
    for {} {$index < [llength $tracks] && [llength $slots] < $count} {incr index $step} {
      set position [lindex $tracks $index]
      set blocked 0
      foreach keepout $keepouts {
        if {$position >= [lindex $keepout 0] && $position <= [lindex $keepout 1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        incr index [expr {1 - $step}]
        continue
      }
      lappend slots $position
    }
    if {[llength $slots] < $count} {
      error "track_slots: $count pins do not fit on $layer near $center"
    }
    set start [expr {$start + $center - ([lindex $slots 0] + [lindex $slots end]) / 2}]
  }
  return $slots
}

# Places a list of port names along one edge, alternating over the layers
# given, centred on center.
proc place_edge_pins {names edge layers steps center keepouts} {
  set count [llength $names]
  set layer_count [llength $layers]
  set positions {}
  foreach layer $layers step $steps {
    set share [expr {($count + $layer_count - 1 - [lsearch $layers $layer]) / $layer_count}]
    lappend positions [track_slots $layer $center $share $step $keepouts]
  }
  set die [$::block getDieArea]
  for {set index 0} {$index < $count} {incr index} {
    set which [expr {$index % $layer_count}]
    set layer [lindex $layers $which]
    set along [lindex $positions $which [expr {$index / $layer_count}]]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
}

proc bits {name first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

set m5_keepouts [strap_keepouts $core_margin $core_width $strap5_width $strap5_spacing $strap5_pitch $strap5_offset 0.05]
set m6_keepouts [strap_keepouts $core_margin $core_height $strap6_width $strap6_spacing $strap6_pitch $strap6_offset 0.06]

# Core ports: local cores 0 to 7 west to east on the north edge, 8 to 15 on the
# south edge, either side of the control gap.
set north_tile [expr {$core_width / 8}]
set south_tile [expr {($core_width - $control_gap) / 8}]
for {set core 0} {$core < 16} {incr core} {
  set names [concat \
    [bits core_wvalid $core $core] \
    [bits core_wslot [expr {3 * $core}] [expr {3 * $core + 2}]] \
    [bits core_wversion [expr {4 * $core}] [expr {4 * $core + 3}]] \
    [bits core_wword [expr {7 * $core}] [expr {7 * $core + 6}]] \
    [bits core_wlast $core $core] \
    [bits core_wdata [expr {128 * $core}] [expr {128 * $core + 127}]] \
    [bits core_credit $core $core]]
  if {$core < 8} {
    set center [expr {$core_margin + ($core + 0.5) * $north_tile}]
    place_edge_pins $names north $edge_pin_layers $edge_pin_steps $center $m5_keepouts
  } else {
    set column [expr {$core - 8}]
    set center [expr {$core_margin + ($column + 0.5) * $south_tile + ($column >= 4 ? $control_gap : 0)}]
    place_edge_pins $names south $edge_pin_layers $edge_pin_steps $center $m5_keepouts
  }
}

# Clock, reset, scan and partition status in the gap, with clk at its middle.
set control_names [concat \
  [bits cfg_enable 0 15] [bits scan_in 0 15] scan_en rst_n \
  [bits stat_replay 0 15] clk \
  [bits stat_credit_err 0 15] [bits stat_drained 0 7] [bits stat_drained_version 0 31] [bits scan_out 0 15]]
set control_center [expr {$core_margin + $core_width / 2}]
place_edge_pins $control_names south $edge_pin_layers $edge_pin_steps $control_center $m5_keepouts

# Buses: each bit of bc_in_ and bc_out_, and of pass_in_ and pass_out_, at the
# same height on the west and east edges, fields in order and bits upwards.
proc field_bits {prefix fields} {
  set names {}
  foreach field $fields {
    set width [llength [get_ports -quiet "$prefix$field\[*\]"]]
    if {$width == 0} {
      lappend names $prefix$field
    } else {
      lappend names {*}[bits $prefix$field 0 [expr {$width - 1}]]
    }
  }
  return $names
}

set bc_west [field_bits bc_in_ {valid slot version word last mask data}]
set bc_east [lmap name $bc_west {string map {bc_in_ bc_out_} $name}]
set band_center [expr {$band_y + $macro_height / 2}]
if {$macro_height == 0} {
  set band_center [expr {$core_margin + $core_height / 2}]
}
place_edge_pins $bc_west west $bc_pin_layer $bus_pin_step $band_center $m6_keepouts
place_edge_pins $bc_east east $bc_pin_layer $bus_pin_step $band_center $m6_keepouts

set pass_west [field_bits pass_in_ {valid tag data}]
set pass_east [lmap name $pass_west {string map {pass_in_ pass_out_} $name}]
set half [expr {[llength $pass_west] / 2}]
set band_top    [expr {$band_center + $band_least / 2}]
set band_bottom [expr {$band_center - $band_least / 2}]
set north_center [expr {($band_top + $core_margin + $core_height) / 2}]
set south_center [expr {($core_margin + $band_bottom) / 2}]
place_edge_pins [lrange $pass_west 0 [expr {$half - 1}]] west $pass_pin_layer $bus_pin_step $north_center {}
place_edge_pins [lrange $pass_east 0 [expr {$half - 1}]] east $pass_pin_layer $bus_pin_step $north_center {}
place_edge_pins [lrange $pass_west $half end] west $pass_pin_layer $bus_pin_step $south_center {}
place_edge_pins [lrange $pass_east $half end] east $pass_pin_layer $bus_pin_step $south_center {}

# ---------------------------------------------------------------- checks
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
