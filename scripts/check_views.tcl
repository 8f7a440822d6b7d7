# ============================================================================
# check_views.tcl : one hand-off view loads in the timing tool
# ============================================================================

# Run in openroad with CHECK_LEVEL, CHECK_VIEW (lef, lib or spef),
# CHECK_CORNER (ss, tt or ff), CHECK_DIR (the level's hand-off folder) and,
# for the top, CHECK_PARTITION_DIR (the partition's). CHECK_FILE may name
# another file in place of the view. The verdict is one line, views: PASS or
# views: FAIL, and a fault exits 1.
set level       $::env(CHECK_LEVEL)
set view        $::env(CHECK_VIEW)
set view_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set directory   $::env(CHECK_DIR)
set platform    $::env(PLATFORM_DIR)
set start       [clock milliseconds]

set name [expr {$view eq "lef" ? "lef" : "${view}_$view_corner"}]
set file [dict get [list lef $directory/$level.lef lib $directory/${level}_$view_corner.lib \
  spef $directory/${level}_$view_corner.spef] $view]
if {[info exists ::env(CHECK_FILE)]} {
  set file $::env(CHECK_FILE)
}
set netlist $directory/$level.v

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc verdict {summary} {
  set wall [expr {([clock milliseconds] - $::start) / 1000.0}]
  if {[llength $::faults]} {
    foreach text $::faults {
      puts "views: FAIL $::level $::name: $text"
    }
    exit 1
  }
  puts [format "views: PASS %s %s: %s (%.1f s)" $::level $::name $summary $wall]
  exit 0
}

# Reads a step that may fail; a failed read ends the check.
proc must {text script} {
  if {[catch {uplevel 1 $script} message]} {
    fault "$text: [string trim $message]"
    verdict ""
  }
}

# ---------------------------------------------------------------- netlist ports
# The ports in the order and form that the netlist writer gives them, as
# {direction range name}, read from the declarations at the head of the
# level's module.
proc netlist_ports {file module} {
  set channel [open $file]
  set ports {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module\\s+$module\\M" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;} $line -> direction range port]} {
      lappend ports [list $direction $range $port]
    } elseif {[regexp {^\s*(wire|endmodule|[\w$\\]+\s+[\w$\\])} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

# Each bit of each port, with its direction.
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {$range eq ""} {
      dict set bits $name $direction
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Pins of a view against the netlist's port bits, both as {name direction}.
proc compare_pins {pins bits view} {
  set extra   [lmap pin [dict keys $pins] {expr {[dict exists $bits $pin] ? [continue] : $pin}}]
  set missing [lmap pin [dict keys $bits] {expr {[dict exists $pins $pin] ? [continue] : $pin}}]
  set turned  [lmap pin [dict keys $pins] {
    expr {[dict exists $bits $pin] && [dict get $bits $pin] ne [dict get $pins $pin] ? $pin : [continue]}
  }]
  foreach {names text} [list \
    $extra   "pins of the $view are not ports of the netlist" \
    $missing "ports of the netlist have no pin in the $view" \
    $turned  "pins have another direction in the $view than in the netlist"] {
    if {[llength $names]} {
      fault "[llength $names] $text, such as [lrange $names 0 4]"
    }
  }
}

# A parent of one instance, u_view, with every port of the level wired out.
proc write_wrapper {ports file} {
  set channel [open $file w]
  puts $channel "module view_check ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  set pins [lmap port $ports {format {.%1$s(%1$s)} [lindex $port 2]}]
  puts $channel "  $::level u_view ([join $pins {, }]);"
  puts $channel "endmodule"
  close $channel
}

proc wrapper_file {} {
  set folder [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : $::directory}]
  file mkdir $folder
  return $folder/${::level}_${::name}_wrapper.v
}

# ---------------------------------------------------------------- technology
# The parasitics' check reads it with the cells' views.
if {$view ne "spef"} {
  must "technology LEF" {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
  }
}

# ---------------------------------------------------------------- abstract
# The abstract must be a block with a shape for every port of the netlist,
# in the port's direction, and nothing more but its supplies, and a parent
# must link an instance of it.
if {$view eq "lef"} {
  must "LEF $file" {
    read_lef $file
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fault "no MACRO $level in $file"
    verdict ""
  }
  if {[$master getType] ne "BLOCK"} {
    fault "$level is of CLASS [$master getType], not BLOCK"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$width <= 0 || $height <= 0} {
    fault "SIZE $width BY $height"
  }

  must "netlist $netlist" {
    set ports [netlist_ports $netlist $level]
  }
  set bits [port_bits $ports]
  if {![dict size $bits]} {
    fault "no ports of module $level in $netlist"
  }
  set supplies {}
  set pins {}
  set shapeless {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $pin
      continue
    }
    dict set pins $pin [string tolower [$mterm getIoType]]
    set boxes 0
    foreach mpin [$mterm getMPins] {
      incr boxes [llength [$mpin getGeometry]]
    }
    if {!$boxes} {
      lappend shapeless $pin
    }
  }
  compare_pins $pins $bits abstract
  if {[llength $shapeless]} {
    fault "[llength $shapeless] pins have no shape, such as [lrange $shapeless 0 4]"
  }
  foreach use {POWER GROUND} {
    if {![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq $use ? 1 : [continue]}}]]} {
      fault "no $use pin"
    }
  }
  if {[llength $faults]} {
    verdict ""
  }

  set wrapper [wrapper_file]
  write_wrapper $ports $wrapper
  must "link of an instance of the abstract" {
    read_verilog $wrapper
    link_design view_check
  }
  set inst [[ord::get_db_block] findInst u_view]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $level} {
    fault "the parent's instance u_view did not link to MACRO $level"
  } else {
    set open [lmap iterm [$inst getITerms] {
      expr {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" ? [[$iterm getMTerm] getName] : [continue]}
    }]
    if {[llength $open]} {
      fault "[llength $open] pins of u_view stay open, such as [lrange $open 0 4]"
    }
  }
  verdict [format "MACRO %s %.3f x %.3f um, %d signal pins, supplies %s, linked in a parent" \
    $level $width $height [dict size $bits] [join $supplies {, }]]
}

# ---------------------------------------------------------------- timing view
# The view must hold the level as a cell of a library named by level and
# corner, with a pin for every port in the port's direction, clocked setup,
# hold and clock-to-output arcs, and it must time an instance in a parent.
if {$view eq "lib"} {
  must "Liberty $file" {
    read_liberty $file
  }
  set library ${level}_$view_corner
  set cells [get_lib_cells -quiet $library/$level]
  if {![llength $cells]} {
    fault "no cell $level in a library $library"
    verdict ""
  }
  set cell [lindex $cells 0]

  must "netlist $netlist" {
    set ports [netlist_ports $netlist $level]
  }
  set bits [port_bits $ports]
  set pins {}
  set clocks {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    dict set pins [get_name $pin] [get_property $pin direction]
    if {[get_property $pin is_register_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  compare_pins $pins $bits view
  if {![llength $clocks]} {
    fault "no pin clocks a register"
  }

  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fault "no $role arcs"
    }
  }
  if {[llength $faults]} {
    verdict ""
  }

  # A parent with zero port budgets: every arc is then a path, and a slack
  # that stays infinite means the view times nothing.
  must "LEF $directory/$level.lef" {
    read_lef $directory/$level.lef
  }
  set wrapper [wrapper_file]
  write_wrapper $ports $wrapper
  must "link of an instance of the view" {
    read_verilog $wrapper
    link_design view_check
  }
  if {[get_lib_cells -quiet -of_objects [get_cells u_view]] eq ""} {
    fault "the parent's instance u_view has no timing view"
    verdict ""
  }
  set clock [lindex $clocks 0]
  create_clock -name $clock -period 1000 [get_ports $clock]
  set_input_delay  0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  foreach {check slack} [list setup $setup hold $hold] {
    if {abs($slack) > 1e20} {
      fault "no $check path through u_view"
    }
  }
  verdict [format "library %s, %d pins, %d setup, %d hold and %d clock-to-output arcs, timed in a parent" \
    $library [dict size $pins] [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}]]
}

# ---------------------------------------------------------------- parasitics
# The level's netlist is linked against the cells' views of the corner, and
# at the top against the partition's hand-off views, and the parasitics must
# then cover every net that has a load.
if {$view eq "spef"} {
  set corners [list [dict get {ss slow tt typical ff fast} $view_corner]]
  must "cell views" {
    source flow/common/read.tcl
  }
  if {[info exists ::env(CHECK_PARTITION_DIR)]} {
    set partition_dir $::env(CHECK_PARTITION_DIR)
    set partition [file tail $partition_dir]
    must "partition view $partition_dir/$partition.lef" {
      read_lef $partition_dir/$partition.lef
    }
    must "partition view $partition_dir/${partition}_$view_corner.lib" {
      read_liberty $partition_dir/${partition}_$view_corner.lib
    }
  }
  must "link of $netlist" {
    read_verilog $netlist
    link_design $level
  }
  # Fillers and taps have no function and no timing view.
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [$inst getMaster]
  }
  set unlinked {}
  dict for {master count} $masters {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend unlinked [$master getName]
    }
  }
  if {[llength $unlinked]} {
    fault "[llength $unlinked] masters have no timing view, such as [lrange $unlinked 0 4]"
  }

  must "SPEF $file" {
    read_spef $file
  }
  # A driver whose net has no load, such as an unused full-adder output or a
  # spare tie cell, has no wire and so no parasitics.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> total]} {
    fault "no annotation counts in: [string range [string trim $report] 0 200]"
    verdict ""
  }
  set unannotated {}
  set dangling 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    # An input port of the level drives the net of its own name.
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? [get_nets -quiet $pin_name] : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" && $net eq ""} {
      continue
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} {
      lappend unannotated $pin_name
    } else {
      incr dangling
    }
  }
  if {$dangling + [llength $unannotated] != $total} {
    fault "$total drivers without parasitics, of which [expr {$dangling + [llength $unannotated]}] were listed"
  }
  if {[llength $unannotated]} {
    fault "[llength $unannotated] drivers with loads have no parasitics, such as [lrange $unannotated 0 4]"
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $report -> partial] && $partial} {
    fault "$partial drivers have parasitics to some of their loads only"
  }
  verdict [format "%d instances of %d masters linked, every loaded net annotated, %d drivers without loads" \
    [tcl::mathop::+ {*}[dict values $masters]] [dict size $masters] $dangling]
}

fault "unknown view $view"
verdict ""
