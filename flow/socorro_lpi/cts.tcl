# ============================================================================
# cts.tcl : clock trunk along the band, register trees and balance
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl

read_db $build_dir/place.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_enable_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- helpers
proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# The late rise latency at the slow corner, which the balance goes by.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ---------------------------------------------------------------- partition insertion delay
# The slow view gives the partition's own tree as max_clock_tree_path on its
# clock pin, a table over the slew at that pin.
proc insertion_table {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin] $text found]} {
    error "no pin $pin in $file"
  }
  set pin_text [string range $text [lindex $found 1] end]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
          $pin_text -> template values]} {
    error "no max_clock_tree_path on $pin in $file"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [list {0} $values]
  }
  set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
  if {![regexp $pattern $text -> slews]} {
    error "no template $template in $file"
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
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

set slow_view $partition_views/${partition_master}_ss.lib
if {![file exists $slow_view]} {
  error "cts: no slow timing view $slow_view, so the partitions' insertion delay is unknown"
}
set insertion [insertion_table $slow_view $clock_port]
puts "cts: partition insertion delay [format %.1f [interpolate $insertion 0]] ps at a sharp edge, from $slow_view"

# ---------------------------------------------------------------- sinks
# The clock net is taken apart: partitions, SRAMs and the top's own sinks.
# The SRAMs wait until the register tree stands.
set clock_net [[$block findBTerm $clock_port] getNet]
set partition_pins {}
set sram_pins      {}
set top_pins       {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partition_pins [list [centre_x [$iterm getBBox]] $iterm]
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend top_pins $iterm
  }
  $iterm disconnect
}
set partition_pins [lmap item [lsort -real -index 0 $partition_pins] {lindex $item 1}]
set partition_x    [lmap iterm $partition_pins {centre_x [$iterm getBBox]}]
set partitions     [lsearch -all $partition_x *]

# Registers in the top region hang on the top tap and its clock gates on a
# tap of their own, so that the gated branches can be delayed less than the
# rest. Sinks in the band take the tap of the nearest partition.
set top_region_east [expr {$core_margin + $top_region_width}]
proc group_of {iterm} {
  set inst [$iterm getInst]
  set x [centre_x [$inst getBBox]]
  if {$x < $::top_region_east} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "top"}]
  }
  set best 0
  foreach px $::partition_x index $::partitions {
    if {abs($x - $px) < abs($x - [lindex $::partition_x $best])} {
      set best $index
    }
  }
  return band$best
}
set groups {}
foreach iterm $top_pins {
  dict lappend groups [group_of $iterm] $iterm
}
dict for {group iterms} $groups {
  puts "cts: [llength $iterms] sinks on tap $group"
}

# ---------------------------------------------------------------- trunk
# Root buffer at the clk pin, then one arm west to the top region and one
# east, with a stop under every partition's clk pin and repeaters between.
set part_box    [[[lindex $partition_pins 0] getInst] getBBox]
set part_y      [expr {[$part_box yMin] / double($dbu)}]
set top_tap_x   [expr {[$part_box xMin] / double($dbu) + 1.0}]
set trunk_y     [expr {($core_margin + $part_y - $partition_halo) / 2.0}]
set tap_y       [expr {$part_y - $partition_halo - 0.5}]
set clock_x     [centre_x [[$block findBTerm $clock_port] getBBox]]

set root [new_buffer $trunk_buffer clock_root $clock_x $trunk_y]
[$root findITerm A] connect $clock_net
set root_net    [new_clock_net clock_trunk_root $root {}]
set trunk_cells [list clock_root]
set trunk_nets  [list clock_trunk_root]

set stops [list [list $top_tap_x top]]
foreach x $partition_x index $partitions {
  lappend stops [list $x $index]
}
set west [lsort -real -decreasing -index 0 [lmap stop $stops {expr {[lindex $stop 0] < $clock_x ? $stop : [continue]}}]]
set east [lsort -real -increasing -index 0 [lmap stop $stops {expr {[lindex $stop 0] >= $clock_x ? $stop : [continue]}}]]

set stop_nets   {}
set trunk_index 0
foreach arm [list $west $east] {
  set net $root_net
  set x   $clock_x
  foreach stop $arm {
    lassign $stop stop_x name
    set repeaters [expr {int(ceil(abs($stop_x - $x) / $trunk_step))}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set buffer_x [expr {$x + ($stop_x - $x) * $step / double($repeaters)}]
      set buffer [new_buffer $trunk_buffer clock_trunk_[incr trunk_index] $buffer_x $trunk_y]
      [$buffer findITerm A] connect $net
      set net [new_clock_net clock_trunk_$trunk_index $buffer {}]
      lappend trunk_cells [$buffer getName]
      lappend trunk_nets  [$net getName]
    }
    dict set stop_nets $name $net
    set x $stop_x
  }
}

# ---------------------------------------------------------------- taps
# Each branch starts at a tap of its own, so that pads in front of the tap
# delay only that branch.
set taps {}
foreach iterm $partition_pins x $partition_x index $partitions {
  set tap [new_buffer $partition_tap clock_part_tap_$index $x $tap_y]
  [$tap findITerm A] connect [dict get $stop_nets $index]
  new_clock_net clock_part_$index $tap [list $iterm]
  dict set taps partition$index $tap
  lappend trunk_cells [$tap getName]
  lappend trunk_nets  clock_part_$index
}
set tree_nets {}
dict for {group iterms} $groups {
  if {[regexp {^band(\d+)$} $group -> stop]} {
    set x [expr {[lindex $partition_x $stop] + 2.0}]
  } else {
    set stop top
    set x $top_tap_x
  }
  set tap [new_buffer $tap_buffer clock_${group}_tap $x $trunk_y]
  [$tap findITerm A] connect [dict get $stop_nets $stop]
  new_clock_net clock_$group $tap $iterms
  dict set taps $group $tap
  lappend trunk_cells [$tap getName]
  lappend tree_nets clock_$group
}
detailed_placement

# ---------------------------------------------------------------- register trees
# Trees are built below the taps and each clock gate; the trunk above them
# stays as it is.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
      dict set gates [$inst getName] $inst
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -max_skew $clock_max_skew

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM takes its clock from the nearest leaf of the top's ungated tree,
# so that it sees the edge that its registers see. Leaves behind an odd count
# of inverters carry the wrong edge.
set leaves {}
set frontier [list [list [[dict get $taps top] findITerm Y] 0]]
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item driver inverted
  set registers 0
  foreach iterm [[$driver getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *INV* $master]} {
      lappend frontier [list [$inst findITerm Y] [expr {!$inverted}]]
    } elseif {[string match BUF* $master]} {
      lappend frontier [list [$inst findITerm Y] $inverted]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  if {$registers && !$inverted} {
    lappend leaves $driver
  }
}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set best {}
  foreach driver $leaves {
    set place [[$driver getInst] getBBox]
    set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $iterm connect [$best getNet]
  puts "cts: [[$iterm getInst] getName] clocked from [[$best getInst] getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# ---------------------------------------------------------------- balance
# The registers behind each tap and each clock gate, and each partition's own
# tree, should see the clock at the same late latency at the slow corner.
# Branches that come early get pads in front of their tap, or of their clock
# gate, until they are within half a pad of the latest.
set branch_of {}
dict for {group tap} $taps {
  dict set branch_of [$tap getName] $group
}
proc branch_of_register {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq {}} {
      return {}
    }
    if {[dict exists $::gates [$source getName]]} {
      return [$source getName]
    }
    if {[dict exists $::branch_of [$source getName]]} {
      return [dict get $::branch_of [$source getName]]
    }
    set net [[$source findITerm A] getNet]
  }
  return {}
}

set branches {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock] && [set branch [branch_of_register $inst]] ne ""} {
    dict lappend branches $branch $pin
  }
}

proc latencies {} {
  set found {}
  dict for {branch pins} $::branches {
    dict set found $branch [mean_late_arrival $pins]
  }
  foreach iterm $::partition_pins index $::partitions {
    set pin [get_pins [[$iterm getInst] getName]/$::clock_port]
    set own [interpolate $::insertion [get_property $pin slew_max_rise]]
    dict set found partition$index [expr {[late_arrival $pin] + $own}]
  }
  return $found
}

proc pad_pin {branch} {
  if {[dict exists $::gates $branch]} {
    return $branch/CLK
  }
  return [[dict get $::taps $branch] getName]/A
}

set pad_cells {}
proc add_pad {branch} {
  set pin [pad_pin $branch]
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  lassign [$inst getLocation] x y
  set pad [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name clock_pad -net_name clock_pad]
  lappend ::pad_cells $pad
}

set pad_delay 15.0
estimate_parasitics -placement
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set found  [latencies]
  set target [tcl::mathfunc::max {*}[dict values $found]]
  set added  {}
  dict for {branch latency} $found {
    set count [expr {round(($target - $latency) / $pad_delay)}]
    if {$target - $latency > $balance_tolerance && $count > 0} {
      for {set pad 0} {$pad < $count} {incr pad} {
        add_pad $branch
      }
      dict set added $branch $count
    }
  }
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $found]]}]
  puts "cts: balance round $round, latest [format %.1f $target] ps, spread [format %.1f $spread] ps"
  if {![dict size $added]} {
    break
  }

  # The pad delay is taken afresh from what this round's pads gained.
  estimate_parasitics -placement
  set after [latencies]
  set gains {}
  dict for {branch count} $added {
    lappend gains [expr {([dict get $after $branch] - [dict get $found $branch]) / $count}]
  }
  set pad_delay [expr {max(2.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
}
dict for {branch latency} $found {
  puts [format "cts: %-40s %7.1f ps" $branch $latency]
}
puts "cts: [llength $pad_cells] pads, [format %.1f $pad_delay] ps each"

detailed_placement
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
if {[llength $pad_cells]} {
  set_dont_touch $pad_cells
}

# ---------------------------------------------------------------- repair
# Port budgets follow the built tree, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew
source flow/common/report.tcl
report_stage cts

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
