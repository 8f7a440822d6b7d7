# ============================================================================
# floorplan.tcl : socorro_lpi die, blocks, SRAMs and pins
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl

read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ queries
proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] == 0} {
    error "no instance of $master matches $pattern"
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc band_cell {inst} {
  foreach pattern $::band_cells {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

set partitions [instances_of $partition_master $partition_pattern]
set descriptor [instances_of $descriptor_master $descriptor_pattern]
set stage_low  [instances_of $staging_master $staging_low]
set stage_high [instances_of $staging_master $staging_high]

lassign [size_of [lindex $partitions 0]] part_width part_height
lassign [size_of [lindex $stage_low 0]] stage_width stage_height
lassign [size_of [lindex $descriptor 0]] desc_width desc_height
lassign $partition_grid grid_x grid_y
lassign $sram_grid sram_grid_x sram_grid_y

# ---------------------------------------------------------------------- die
# The strip is as tall as the partitions with the band below and the port
# buffer rows above them, or as the staging column on its strip of band rows
# if that is taller.
set part_y        [snap_up $band_height $grid_y]
set part_top      [expr {$part_y + $part_height}]
set column_height [expr {2 * $stage_height + $staging_gap}]
set stage_y       [snap_up [expr {$column_clearance + $macro_halo}] $sram_grid_y]
set core_top      [snap_up [expr {max($part_top + $partition_halo + $north_band_height,
                                      $stage_y + $column_height + $macro_halo)}] $sram_grid_y]

# The top region's width follows from its finished cell area at its
# utilization target, counted outside the SRAMs, over the core's height.
set sram_area [expr {$stage_width * $stage_height * 2 + $desc_width * $desc_height}]
set top_region_width [snap_up [expr {($top_region_area / $top_region_utilization + $sram_area)
                                     / ($core_top - $core_margin)}] $site_width]
puts [format "floorplan: top region %.3f um wide for %.1f um2 of cells at %.0f%%" \
  $top_region_width $top_region_area [expr {100.0 * $top_region_utilization}]]

# ------------------------------------------------------------ block columns
set part_x {}
set x [expr {$core_margin + $top_region_width + $channel_width}]
foreach inst $partitions {
  set x [snap_up $x $grid_x]
  lappend part_x $x
  set x [expr {$x + $part_width + $channel_width}]
}
set part_east [expr {[lindex $part_x end] + $part_width}]

set core_east       [expr {$part_east + $partition_halo + $east_band_width}]
set top_region_east [expr {$core_margin + $top_region_width}]
set die_width       [expr {$core_east + $core_margin}]
set die_height      [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_east $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# -------------------------------------------------------------------- SRAMs
# The fakeram pins sit on the master's west edge, so R0 faces them west.
set stage_x      [snap_down [expr {$top_region_east - $stage_width}] $sram_grid_x]
set stage_y_high [snap_up [expr {$stage_y + $stage_height + $staging_gap}] $sram_grid_y]
place_macro -macro_name [[lindex $stage_low 0] getName] -location [list $stage_x $stage_y] \
  -orientation $staging_orient -exact
place_macro -macro_name [[lindex $stage_high 0] getName] -location [list $stage_x $stage_y_high] \
  -orientation $staging_orient -exact

set desc_x [snap_up [expr {$core_margin + $descriptor_offset}] $sram_grid_x]
set desc_y [snap_down [expr {$core_top - $macro_halo - $desc_height}] $sram_grid_y]
place_macro -macro_name [[lindex $descriptor 0] getName] -location [list $desc_x $desc_y] \
  -orientation $descriptor_orient -exact

foreach inst [concat $descriptor $stage_low $stage_high] {
  $inst setPlacementStatus FIRM
}

# Rows are cut around the SRAMs before the partitions are placed, so that the
# band runs right up to the partitions' south edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------- partitions
foreach inst $partitions x $part_x {
  place_macro -macro_name [$inst getName] -location [list $x $part_y] \
    -orientation $partition_orient -exact
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------- rows
# Top logic lives in the top region and in the band, port buffers also in the
# rows above the partitions and east of them. Rows in the channels are removed.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $top_region_east * $dbu && [$box xMax] <= $part_east * $dbu
      && [$box yMax] > ($part_y - $partition_halo) * $dbu && [$box yMin] < ($part_top + $partition_halo) * $dbu} {
    odb::dbRow_destroy $row
  }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# ---------------------------------------------------------------- band stations
# The registers between the top and each partition stand in two stations
# along the band, at one and two thirds of the way from the top region to the
# partition's pins, the nearer one holding the registers that meet those pins.
# Stations are regions that, like the top region's fence, steer the global
# placements of the scan and placement stages, so that the scan chains are
# stitched through the stations where they will stand.

# Partition pins and registers that an instance's D and QN reach through
# buffers and inverters.
proc neighbours {inst} {
  set found {}
  set frontier {}
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend frontier [list [$iterm getNet] 0]
    }
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      set master [$other getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master getName] eq $::partition_master} {
        lappend found [list partition $iterm]
      } elseif {[regexp {^(BUF|INV)} [$master getName]] && $depth < 6} {
        set next [$other findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]]
        lappend frontier [list [$next getNet] [expr {$depth + 1}]]
      } elseif {$pin in {D QN}} {
        lappend found [list register $other]
      }
    }
  }
  return $found
}

# Buffers and inverters in front of a register's D, and those behind its QN
# that lead to partition pins alone, stand in the register's station.
proc companions {inst} {
  set found {}
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$other getMaster] getName]]} {
      continue
    }
    set alone 1
    foreach load [[[$other findITerm Y] getNet] getITerms] {
      if {[$load getInst] ne $other && [[[$load getInst] getMaster] getName] ne $::partition_master} {
        set alone 0
      }
    }
    if {$alone} {
      lappend found $other
    }
  }
  return $found
}

set stations {}
set near_of  {}
set pins_of  {}
foreach inst [$block getInsts] {
  if {![band_cell $inst]} {
    continue
  }
  foreach item [neighbours $inst] {
    lassign $item kind object
    if {$kind eq "partition"} {
      set partition [[$object getInst] getName]
      dict set near_of [$inst getName] $partition
      dict lappend stations [list $partition near] $inst
      dict lappend pins_of $partition [expr {([[$object getBBox] xMin] + [[$object getBBox] xMax]) / 2}]
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {![band_cell $inst] || [dict exists $near_of [$inst getName]]} {
    continue
  }
  foreach item [neighbours $inst] {
    lassign $item kind object
    if {$kind eq "register" && [dict exists $near_of [$object getName]]} {
      dict lappend stations [list [dict get $near_of [$object getName]] far] $inst
      break
    }
  }
}

set west_end [expr {round(($core_margin + $top_region_width) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set band_top [expr {[[$inst getBBox] yMin] - round($partition_halo * $dbu)}]
  }
}
dict for {key members} $stations {
  lassign $key partition stage
  set pins   [dict get $pins_of $partition]
  set pin_x  [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set share  [expr {$stage eq "near" ? 2.0 / 3 : 1.0 / 3}]
  set centre [expr {round($west_end + $share * ($pin_x - $west_end))}]
  set half   [expr {round($station_width * $dbu / 2)}]
  set region [odb::dbRegion_create $block $station_prefix${partition}_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$centre - $half}] [expr {round($core_margin * $dbu)}] [expr {$centre + $half}] $band_top
  set group [odb::dbGroup_create $region $station_prefix${partition}_$stage]
  set cells 0
  foreach inst $members {
    foreach member [concat [list $inst] [companions $inst]] {
      $group addInst $member
      incr cells
    }
  }
  puts "floorplan: station $partition $stage at x [format %.1f [expr {$centre / double($dbu)}]],\
    [llength $members] registers, $cells cells"
}

# ---------------------------------------------------------------- top region fence
# The fence steers the global placements of the scan and placement stages;
# placement removes it before repair.
set region [odb::dbRegion_create $block $fence_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round($top_region_east * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region $fence_group]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
puts "floorplan: [llength [$group getInsts]] cells fenced into the top region"

# ------------------------------------------------------- feed-through pins
# A port wired straight to one partition pin is placed where that pin, carried
# out to the die edge in its own direction, meets the edge.
foreach bterm [$block getBTerms] {
  if {![regexp $feedthrough_ports [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set inst   [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || [[$inst getMaster] getName] ne $partition_master} {
    error "[$bterm getName] does not lead straight to one partition pin"
  }
  set iterm [lindex $iterms 0]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set pin   [$iterm getBBox]
  set edge  [$inst getBBox]
  set width  [expr {[$pin dx] / double($dbu)}]
  set height [expr {[$pin dy] / double($dbu)}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  if {[$pin yMax] == [$edge yMax]} {
    set y [expr {$die_height - $height / 2}]
  } elseif {[$pin yMin] == [$edge yMin]} {
    set y [expr {$height / 2}]
  } elseif {[$pin xMin] == [$edge xMin]} {
    set x [expr {$width / 2}]
  } elseif {[$pin xMax] == [$edge xMax]} {
    set x [expr {$die_width - $width / 2}]
  } else {
    error "[$inst getName]/[[$iterm getMTerm] getName] is not on the block edge"
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
    -pin_size [list $width $height]
}

# ---------------------------------------------------------------- clock pin
# The clock enters the south band in the channel nearest the middle of the strip.
set clock_x $die_width
foreach left [lrange $part_x 0 end-1] right [lrange $part_x 1 end] {
  set middle [expr {($left + $part_width + $right) / 2}]
  if {abs($middle - $die_width / 2) < abs($clock_x - $die_width / 2)} {
    set clock_x $middle
  }
}
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x 0] \
  -force_to_die_boundary

# ---------------------------------------------------------------- west pins
set west_names {}
foreach pattern $west_ports {
  foreach port [get_ports $pattern] {
    lappend west_names [get_name $port]
  }
}
set_io_pin_constraint -pin_names $west_names -region left:*
place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_upright

# ------------------------------------------------------------------- output
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
