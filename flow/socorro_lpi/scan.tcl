# ============================================================================
# scan.tcl : top scan flops, chain segments and scan_en tree
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl

read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells that stand in the top region join its fence, so that the next
# global placement keeps them there.
set fence [$block findGroup $fence_group]
set fence_box [lindex [[$block findRegion $fence_region] getBoundaries] 0]

proc new_cell {master_name name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lassign $location x y
  if {$x >= [$::fence_box xMin] && $x < [$::fence_box xMax] && $y >= [$::fence_box yMin] && $y < [$::fence_box yMax]} {
    $::fence addInst $inst
  }
  return $inst
}

# ---------------------------------------------------------------- swap
# Each plain flop becomes the scan flop of the same drive and threshold, under
# its own name. The reset synchronizer's flops stay plain, since a chain must
# not pass through a synchronizer.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name  [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set group [$inst getGroup]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_$pin]
    }
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  lappend scan_flops $scan
}
puts "scan: [llength $scan_flops] flops swapped for scan flops"
global_connect

# ---------------------------------------------------------------- first placement
# Segments are ordered by location, so the cells get a first place here; the
# placement stage starts again from the stitched netlist.
global_placement -density $place_density

# ---------------------------------------------------------------- segments
# Each chain runs from scan_in through u_part0 to u_part3 and then back west
# through the top's own flops to scan_out, so that scan_out is driven from a
# flop beside the west pins. The way back goes along the band, where the
# stations' flops stand in lanes, and then across the top region, which is cut
# into one strip per chain from south to north.
set top_region_east [$fence_box xMax]
set band_flops {}
set region_flops {}
foreach inst $scan_flops {
  lassign [center $inst] x y
  if {$x >= $top_region_east} {
    lappend band_flops [list $inst $x $y]
  } else {
    lappend region_flops [list $inst $x $y]
  }
}
set flop_count [llength $scan_flops]

# Band lanes: the flops are taken east to west in groups of one per chain,
# and within a group chain n gets the nth lowest.
set lanes [lrepeat $scan_chains {}]
set band_flops [lsort -integer -decreasing -index 1 $band_flops]
for {set first 0} {$first < [llength $band_flops]} {incr first $scan_chains} {
  set group [lsort -integer -index 2 [lrange $band_flops $first [expr {$first + $scan_chains - 1}]]]
  set lane 0
  foreach item $group {
    lset lanes $lane [concat [lindex $lanes $lane] [list [lindex $item 0]]]
    incr lane
  }
}

# Top region strips: each chain takes as many flops as brings it to its share
# of all the flops, and walks its strip east to west, up one column and down
# the next.
set region_flops [lsort -integer -index 2 $region_flops]
set column_width [expr {round($scan_column * $dbu)}]
set strips {}
set first 0
for {set lane 0} {$lane < $scan_chains} {incr lane} {
  set share [expr {($lane + 1) * $flop_count / $scan_chains - $lane * $flop_count / $scan_chains}]
  set count [expr {max(0, $share - [llength [lindex $lanes $lane]])}]
  if {$lane == $scan_chains - 1} {
    set count [expr {[llength $region_flops] - $first}]
  }
  set walk {}
  foreach item [lrange $region_flops $first [expr {$first + $count - 1}]] {
    lassign $item inst x y
    set column [expr {$x / $column_width}]
    lappend walk [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set walk [lsort -integer -index 2 $walk]
  set walk [lsort -integer -decreasing -index 1 $walk]
  lappend strips [lmap item $walk {lindex $item 0}]
  incr first $count
}

# Lanes and strips go to the chains in the order of their scan_out pins from
# south to north.
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend pins [list $chain [expr {[$box yMin] + [$box yMax]}]]
}
set segment_of {}
set lane 0
foreach item [lsort -integer -index 1 $pins] {
  dict set segment_of [lindex $item 0] [concat [lindex $lanes $lane] [lindex $strips $lane]]
  incr lane
}

# The RTL wires u_part3's scan_out straight to the port. The top segment goes
# in between, behind a lockup latch, and passes the data on unchanged: every
# link from QN to SI inverts, so a segment of odd length ends in an inverter.
set clock_net [[$block findBTerm $clock_port] getNet]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %-9s %s" chain position stored instance]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [dict get $segment_of $chain]
  if {![llength $flops]} {
    error "scan: chain $chain has no flop of the top"
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set exit {}
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      lappend exit $iterm
    }
  }
  if {[llength $exit] != 1} {
    error "scan: scan_out\[$chain\] is not driven by one partition"
  }
  set exit [lindex $exit 0]
  $exit disconnect
  set return_net [odb::dbNet_create $block scan_return_$chain]
  $exit connect $return_net

  set box [$exit getBBox]
  set lockup [new_cell $lockup_master scan_lockup_$chain [list [$box xMin] [$box yMin]]]
  [$lockup findITerm D] connect $return_net
  [$lockup findITerm CLK] connect $clock_net
  set link [odb::dbNet_create $block scan_lockup_out_$chain]
  [$lockup findITerm Q] connect $link

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    puts $report [format "%-6d %-9d %-9s %s" $chain $position [expr {$position % 2 ? "inverted" : "same"}] [$flop getName]]
    incr position
  }

  set end_master [expr {[llength $flops] % 2 ? $scan_inverter : $scan_buffer}]
  set end [new_cell $end_master scan_top_end_$chain [[lindex $flops end] getLocation]]
  [$end findITerm A] connect $link
  [$end findITerm Y] connect $out_net
}
close $report
puts "scan: $flop_count flops in $scan_chains top segments, [llength $band_flops] of them in the band"

# ---------------------------------------------------------------- scan_en tree
# Scan flops and clock gates take scan_en from a buffer at the centre of their
# square bin; the partitions' scan_en pins stay on the trunk, which the
# placement stage buffers from the port.
set bin [expr {round($scan_bin * $dbu)}]
set bins {}
foreach iterm [$scan_enable getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
}
set index 0
dict for {key iterms} $bins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count  [llength $iterms]
  set buffer [new_cell $scan_buffer scan_enable_buffer_$index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  set leaf   [odb::dbNet_create $block scan_enable_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $leaf
  incr index
}
puts "scan: scan_en drives $index bin buffers"
set_dont_touch [get_cells scan_enable_buffer_*]
global_connect

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
