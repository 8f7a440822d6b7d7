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

# ---------------------------------------------------------------- partition contents
# The abstract is a box covered by obstructions on M1 to M6. Given the
# partition's DEF, each partition instance is replaced in this session by the
# cells and SRAMs of that DEF at its origin. Fillers are left out. Only
# unrotated partitions are drawn this way.
if {[info exists ::env(PICTURE_BLOCK_DEF)]} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set cells {}
  set spacer [dict create]
  set design ""
  set statement ""
  set inside 0
  set handle [open $::env(PICTURE_BLOCK_DEF)]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      regexp {^DESIGN\s+(\S+)} $line -> design
      if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> units] && $units != [$block getDbUnitsPerMicron]} {
        error "picture: $::env(PICTURE_BLOCK_DEF) has $units units a micron, the top [$block getDbUnitsPerMicron]"
      }
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    append statement " " [string trim $line]
    if {[string index $statement end] ne ";"} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master_name]
        || ![regexp {\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $statement -> x y orient]} {
      error "picture: unparsed component in $::env(PICTURE_BLOCK_DEF): $statement"
    }
    set statement ""
    if {![dict exists $spacer $master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "picture: no LEF for $master_name of $::env(PICTURE_BLOCK_DEF)"
      }
      dict set spacer $master_name [expr {[$master getType] eq "CORE_SPACER"}]
    }
    if {![dict get $spacer $master_name]} {
      lappend cells $name [$db findMaster $master_name] $x $y $orient
    }
  }
  close $handle

  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design} {
      lappend partitions $inst
    }
  }
  if {![llength $partitions]} {
    error "picture: no instance of $design in $::env(PICTURE_DEF)"
  }
  foreach partition $partitions {
    if {[$partition getOrient] ne "R0"} {
      error "picture: [$partition getName] is not drawn, as it is rotated"
    }
    lassign [$partition getLocation] origin_x origin_y
    set prefix [$partition getName]
    odb::dbInst_destroy $partition
    foreach {name master x y orient} $cells {
      set inst [odb::dbInst_create $block $master $prefix/$name]
      $inst setOrient [dict get $orients $orient]
      $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      $inst setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------- view
# As in the common picture: cells and macros only, with the detailed view on so
# that cells smaller than a pixel are drawn.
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

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_IMAGE)
