# ============================================================================
# clock_report.tcl : clock tree, insertion and port registers, one corner
# ============================================================================

set level          $::env(CLOCK_LEVEL)
set session_corner $::env(CLOCK_CORNER)
set database       $::env(CLOCK_DB)
set parasitics     $::env(CLOCK_SPEF)
set groups_file    $::env(CLOCK_GROUPS)
set result_file    $::env(CLOCK_RESULT)
set views          [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : ""}]
set threads        [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]
set clock_port     clk
set partition      lpi_part

set_thread_count $threads

if {![dict exists {ss slow ff fast} $session_corner]} {
  error "clock_report: corner $session_corner is neither ss nor ff"
}
set inputs [list $database $parasitics $groups_file constraints/${level}_func.sdc]
if {$level eq "socorro_lpi"} {
  lappend inputs $views/$partition.lef $views/${partition}_$session_corner.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}

# ---------------------------------------------------------------- groups
# Each line: group name, direction (in, out or both) and port patterns.
set groups {}
set handle [open $groups_file r]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] < 3 || [lindex $line 1] ni {in out both}} {
    error "clock_report: $groups_file: cannot read group line '$line'"
  }
  lappend groups [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $handle
if {![llength $groups]} {
  error "clock_report: $groups_file names no group"
}

# ---------------------------------------------------------------- design
set ::corners [list [dict get {ss slow ff fast} $session_corner]]
source flow/common/read.tcl
if {$level eq "socorro_lpi"} {
  read_lef $views/$partition.lef
  read_liberty -corner [lindex $::corners 0] $views/${partition}_$session_corner.lib
}
read_db $database
read_spef $parasitics

set clock_tree_built 1
read_sdc constraints/${level}_func.sdc

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "clock_report: $database holds [$block getName], not $level"
}

# ---------------------------------------------------------------- clock tree
# Walk from the clock port through every cell that passes the clock on, down
# to register, SRAM and partition clock pins. A cell's level counts the
# tree cells from the port, itself included. The database escapes brackets
# in names, which the timer's names do not.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

set port_term [$block findBTerm $clock_port]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
  error "clock_report: no net on port $clock_port"
}

set tree_cells  {}
set sinks       {}
set sink_of     {}
set gate_count  0
set visited     {}
set clock_nets  {}
set frontier    [list [list [$port_term getNet] 0]]
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net depth
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  dict set clock_nets [string map {\\ {}} [$net getName]] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    set pin    $name/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind [expr {$master eq $partition ? "partition" : "sram"}]
    } elseif {[string match ICG* $master]} {
      set kind gate
      incr gate_count
    } elseif {[dict exists $register_pins $pin]} {
      set kind register
    } else {
      set kind tree
    }
    if {$kind ne "tree"} {
      lappend sinks [list $kind $depth $pin]
      dict set sink_of $name [list $kind $pin]
    }
    if {$kind in {tree gate}} {
      dict incr tree_cells "$master [expr {$depth + 1}]"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}

# Every net of the tree must have its wires from the SPEF. Other drivers
# that it lacks are counted for the report; on the 1.0 layouts they are
# outputs that drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_report: cannot read the parasitic annotation report"
}
foreach line [split $annotation \n] {
  if {![regexp {^ +(\S+)} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {$object eq ""} {
    set object [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} {
    error "clock_report: clock net [get_full_name $net] has no parasitics in $parasitics"
  }
}

set reached 0
foreach sink $sinks {
  if {[dict exists $register_pins [lindex $sink 2]]} {
    incr reached
  }
}
set unreached [expr {[dict size $register_pins] - $reached}]

# ---------------------------------------------------------------- arrivals
# Late rise arrival of clk at each clock pin, derates included; the midpoint
# of early and late is kept too, since sign-off takes its mean that way.
set late {}
set mid  {}
set unclocked 0
foreach sink $sinks {
  lassign $sink kind depth name
  set pin   [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set slow  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $slow] || abs($slow) > 1e6} {
    incr unclocked
    continue
  }
  dict set late $name $slow
  dict set mid  $name [expr {($early + $slow) / 2.0}]
}

set register_late {}
set register_mid  {}
foreach sink $sinks {
  lassign $sink kind depth name
  if {$kind eq "register" && [dict exists $late $name]} {
    lappend register_late [dict get $late $name]
    lappend register_mid  [dict get $mid $name]
  }
}
if {![llength $register_late]} {
  error "clock_report: no register clock pin has a clock arrival"
}
set mean_late [expr {[tcl::mathop::+ {*}$register_late] / [llength $register_late]}]
set mean_mid  [expr {[tcl::mathop::+ {*}$register_mid] / [llength $register_mid]}]

# ---------------------------------------------------------------- partition view insertion
# The view gives the partition's own tree as min_ and max_clock_tree_path on
# its clock pin, tables over the slew at that pin.
proc view_tree_path {text type} {
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
    return {}
  }
  set rest [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $rest next]} {
    set rest [string range $rest 0 [lindex $next 0]]
  }
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $type]
  if {![regexp $pattern $rest -> template values]} {
    return {}
  }
  set values [split [string map {" " "" "\\" "" "\n" ""} $values] ,]
  if {$template eq "scalar"} {
    return [list 0 $values]
  }
  set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{\s*variable_1\s*:\s*(\w+)\s*;[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
  if {![regexp $pattern $text -> variable slews] || $variable ne "input_net_transition"} {
    return {}
  }
  return [list [split [string map {" " ""} $slews] ,] $values]
}

proc interpolate {table at} {
  lassign $table slews values
  if {[llength $slews] == 1 || $at <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low  [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$at <= $high || $i == [llength $slews] - 1} {
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + ($at - $low) / ($high - $low) * ([lindex $values $i] - $first)}]
    }
  }
}

set view_min {}
set view_max {}
if {$level eq "socorro_lpi"} {
  set handle [open $views/${partition}_$session_corner.lib r]
  set text [read $handle]
  close $handle
  set view_min [view_tree_path $text min]
  set view_max [view_tree_path $text max]
}

# A partition pin stands for the registers behind it, so its arrival is the
# clock pin's plus the view's late insertion at that pin's slew.
proc sink_arrival {kind pin} {
  set arrival [dict get $::late $pin]
  if {$kind eq "partition" && [llength $::view_max]} {
    set slew [get_property [get_pins $pin] slew_max_rise]
    set arrival [expr {$arrival + [interpolate $::view_max $slew]}]
  }
  return $arrival
}

# ---------------------------------------------------------------- port groups
proc port_of {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc instance_of {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc kind_of {pin} {
  set instance [instance_of [get_full_name $pin]]
  if {[dict exists $::sink_of $instance]} {
    return [lindex [dict get $::sink_of $instance] 0]
  }
  return ""
}

# Registers on port paths: the first register from an input port and the
# last one to an output port, along arcs that the timer uses, so that ports
# held by case analysis reach none.
set group_rows {}
foreach {group direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      set port_direction [get_property $port direction]
      if {$direction eq "both" || ($direction eq "in" && $port_direction eq "input")
          || ($direction eq "out" && $port_direction eq "output")} {
        lappend found $port
      }
    }
    if {![llength $found]} {
      set wanted [dict get {in "input port" out "output port" both port} $direction]
      error "clock_report: group $group: no $wanted matches $pattern"
    }
    lappend ports {*}$found
  }
  set ports [lsort -unique $ports]
  set port_names [lmap port $ports {get_full_name $port}]
  set inputs  [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]

  # A partition pin stands for itself; a register, gate or SRAM is counted
  # once however many ports reach it.
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[port_of $pin] || [kind_of $pin] ne "partition"} {
        lappend ends $pin
      }
    }
    foreach pin [get_fanin -to $outputs -flat] {
      if {![port_of $pin] && [kind_of $pin] eq "partition" && [get_property $pin direction] eq "output"} {
        lappend ends $pin
      }
    }
  }

  set found {}
  set through 0
  foreach pin $ends {
    set name [get_full_name $pin]
    if {[port_of $pin]} {
      # a port at the far end of a path through logic alone
      if {$name ni $port_names} {
        incr through
      }
      continue
    }
    set instance [instance_of $name]
    if {![dict exists $sink_of $instance]} {
      error "clock_report: group $group: $name belongs to no clocked instance"
    }
    lassign [dict get $sink_of $instance] kind clock_pin
    dict set found [expr {$kind eq "partition" ? $name : $instance}] [list $kind $clock_pin]
  }

  set offsets {}
  set partitions {}
  dict for {key entry} $found {
    lassign $entry kind pin
    if {![dict exists $late $pin]} {
      error "clock_report: group $group: no clock arrival at $pin"
    }
    dict lappend offsets $kind [expr {[sink_arrival $kind $pin] - $mean_late}]
    if {$kind eq "partition"} {
      dict set partitions [instance_of $pin] 1
    }
  }
  if {![dict size $offsets]} {
    error "clock_report: group $group: its [llength $ports] ports reach no clocked pin"
  }
  dict for {kind values} $offsets {
    set note [expr {$kind eq "partition" ? [join [lsort [dict keys $partitions]] ,] : "-"}]
    lappend group_rows [list $group $kind [llength $ports] [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] $through $note]
  }
}

# ---------------------------------------------------------------- result
proc row {args} {
  puts $::result [join $args \t]
}

set result [open $result_file.new w]
row session $level $session_corner $database $parasitics $unannotated $views
dict for {key count} $tree_cells {
  row cell {*}$key $count
}
set depth_counts {}
foreach sink $sinks {
  dict incr depth_counts "[lindex $sink 0] [lindex $sink 1]"
}
dict for {key count} $depth_counts {
  row sink {*}$key $count
}
row gates $gate_count
row unreached $unreached $unclocked
row insertion [llength $register_late] [tcl::mathfunc::min {*}$register_late] $mean_late \
  [tcl::mathfunc::max {*}$register_late] $mean_mid
foreach sink $sinks {
  lassign $sink kind depth name
  if {$kind eq "sram" && [dict exists $late $name]} {
    row sram $name [dict get $late $name]
  }
}
foreach sink [lsort -index 2 $sinks] {
  lassign $sink kind depth name
  if {$kind ne "partition"} {
    continue
  }
  set slew [get_property [get_pins $name] slew_max_rise]
  if {[llength $view_max] && [llength $view_min]} {
    row partition $name [dict get $late $name] [dict get $mid $name] $slew \
      [interpolate $view_min $slew] [interpolate $view_max $slew]
  } else {
    row partition $name [dict get $late $name] [dict get $mid $name] $slew none none
  }
}
foreach entry $group_rows {
  row group {*}$entry
}
row end
close $result
file rename -force $result_file.new $result_file
puts "clock_report: $level $session_corner: [llength $register_late] registers, mean late arrival [format %.1f $mean_late] ps"
