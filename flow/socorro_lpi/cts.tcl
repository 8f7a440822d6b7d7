# ============================================================================
# cts.tcl : clock trunk along the band, register trees and balance
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl
source flow/socorro_lpi/clock.tcl
source flow/common/figures.tcl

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

puts "cts: partition insertion delay [format %.1f [interpolate $insertion 0]] ps at a sharp edge, slow corner"

# ---------------------------------------------------------------- clock gates
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_from} {
    $inst swapMaster [$db findMaster $clock_gate_master]
  }
}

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

# The top's branch leaves the trunk at the west end of the band, under
# u_part0's west edge. Registers in the top region hang on the top tap and
# their clock gates on a tap of their own, so that gated branches can be
# delayed less than the rest. Sinks in the band take the tap of the nearest
# partition's clk pin.
set part_box    [[[lindex $partition_pins 0] getInst] getBBox]
set part_y      [expr {[$part_box yMin] / double($dbu)}]
set top_tap_x   [expr {[$part_box xMin] / double($dbu) + 1.0}]
# The staging column stands against the top region's east edge.
set top_region_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $staging_master} {
    set top_region_east [expr {max($top_region_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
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
set trunk_y     [expr {($core_margin + $part_y - $partition_halo) / 2.0}]
set tap_y       [expr {$part_y - $partition_halo - 0.5}]
set clock_x     [centre_x [[$block findBTerm $clock_port] getBBox]]

set root [new_buffer $trunk_buffer clock_root $clock_x $trunk_y]
[$root findITerm A] connect $clock_net
set root_net    [new_clock_net clock_trunk_root $root {}]
set trunk_cells [list clock_root]
set trunk_nets  [list clock_trunk_root]

# An arm leaves a net at x and runs along the band through its stops, with a
# repeater at least every trunk_step um; it gives each stop's net.
proc build_arm {net x stops} {
  set found {}
  foreach stop $stops {
    lassign $stop stop_x name
    set repeaters [expr {int(ceil(abs($stop_x - $x) / $::trunk_step))}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set buffer_x [expr {$x + ($stop_x - $x) * $step / double($repeaters)}]
      set buffer [new_buffer $::trunk_buffer clock_trunk_[incr ::trunk_index] $buffer_x $::trunk_y]
      [$buffer findITerm A] connect $net
      set net [new_clock_net clock_trunk_net_$::trunk_index $buffer {}]
      lappend ::trunk_cells [$buffer getName]
      lappend ::trunk_nets  [$net getName]
    }
    dict set found $name $net
    set x $stop_x
  }
  return $found
}

set stops [list [list $top_tap_x top]]
foreach x $partition_x index $partitions {
  lappend stops [list $x $index]
}
set west [lsort -real -decreasing -index 0 [lmap stop $stops {expr {[lindex $stop 0] < $clock_x ? $stop : [continue]}}]]
set east [lsort -real -increasing -index 0 [lmap stop $stops {expr {[lindex $stop 0] >= $clock_x ? $stop : [continue]}}]]
set trunk_index 0
set stop_nets [dict merge [build_arm $root_net $clock_x $west] [build_arm $root_net $clock_x $east]]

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

# The top's own branches share a stem, whose pads delay them all alike, so
# that paths between these branches see little clock of their own. From the
# stem a second arm runs east along the band to the taps of the band's
# registers.
set stem [new_buffer $tap_buffer clock_top_stem $top_tap_x $trunk_y]
[$stem findITerm A] connect [dict get $stop_nets top]
set stem_net [new_clock_net clock_top_stem_net $stem {}]
lappend trunk_cells [$stem getName]
lappend trunk_nets  [$stem_net getName]

set band_stops {}
dict for {group iterms} $groups {
  if {[regexp {^band(\d+)$} $group -> index]} {
    lappend band_stops [list [expr {[lindex $partition_x $index] + 2.0}] $group]
  }
}
set group_nets [build_arm $stem_net $top_tap_x [lsort -real -index 0 $band_stops]]
dict set group_nets top   $stem_net
dict set group_nets gates $stem_net

set tree_nets {}
dict for {group iterms} $groups {
  set x [expr {[string match band* $group] ? [lindex [lsearch -inline -index 1 $band_stops $group] 0] : $top_tap_x}]
  set tap [new_buffer $tap_buffer clock_${group}_tap $x $trunk_y]
  [$tap findITerm A] connect [dict get $group_nets $group]
  new_clock_net clock_$group $tap $iterms
  dict set taps $group $tap
  lappend trunk_cells [$tap getName]
  lappend tree_nets clock_$group
}
detailed_placement

# ---------------------------------------------------------------- register trees
# Trees are built below the taps and each clock gate; the trunk above them
# stays as it is.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set tree_options {}
tool_hook cts_tree
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_root -buf_list $tree_buffers {*}$tree_options

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM gets a buffer of its own at its clk pin, fed by a buffer that
# stands at the stem and takes the trunk ahead of the stem's pads. The balance
# below pads each feed so that the SRAM takes the edge sram_lead ps before the
# registers: the SRAM's 50 ps hold time then costs no hold cells on its inputs,
# and its outputs gain the same time.
set stem_box [$stem getBBox]
set sram_cells {}
foreach iterm $sram_pins {
  set index [expr {[llength $sram_cells] / 2}]
  set box    [$iterm getBBox]
  set buffer [new_buffer $sram_clock_buffer clock_sram_$index \
    [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu)}]]
  set net [new_clock_net clock_sram_net_$index $buffer [list $iterm]]
  set feed [new_buffer $sram_clock_buffer clock_sram_feed_$index \
    [expr {[$stem_box xMin] / double($dbu)}] [expr {[$stem_box yMin] / double($dbu)}]]
  [$feed findITerm A] connect [dict get $stop_nets top]
  set feed_net [new_clock_net clock_sram_feed_net_$index $feed [list [$buffer findITerm A]]]
  lappend sram_cells  [$buffer getName] [$feed getName]
  lappend trunk_cells [$buffer getName] [$feed getName]
  lappend trunk_nets  [$net getName] [$feed_net getName]
}
detailed_placement

# ---------------------------------------------------------------- balance
# The registers behind each tap and each clock gate, and each partition's own
# tree, should see the clock at the same late latency at the slow corner.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
balance_clock $balance_rounds {estimate_parasitics -placement}
detailed_placement

estimate_parasitics -placement
set register_mean [mean_late_arrival [dict get $branches top]]
foreach iterm $sram_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s clocked at %.1f ps, the top region's registers' mean less %.1f ps" \
    [[$iterm getInst] getName] [late_arrival $pin] [expr {$register_mean - [late_arrival $pin]}]]
}

# The repairs from here on keep the tree as it stands.
lassign [clock_network] clock_cells clock_nets
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "cts: [llength $clock_cells] cells and [llength $clock_nets] nets in the clock network"

# The trunk's long nets get double width and spacing.
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net [lsearch -all -inline $trunk_nets clock_trunk_*] {
  assign_ndr -ndr $trunk_rule -net $net
}

# ---------------------------------------------------------------- scan order by clock leaf
source flow/common/scan_order.tcl

# ---------------------------------------------------------------- repair
# Port budgets follow the built tree, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
set hold_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew
report_clock_balance cts
report_stage cts
report_unconstrained cts

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
