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
# its own name. The synchronizer's flops have an asynchronous reset and no
# scan twin, so they stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name  [$inst getName]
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
# The flops are walked in columns west to east, up one column and down the
# next, and the walk is cut into one segment per chain.
set column_width [expr {round($scan_column * $dbu)}]
set walk {}
foreach inst $scan_flops {
  lassign [center $inst] x y
  set column [expr {$x / $column_width}]
  lappend walk [list $inst $column [expr {$column % 2 ? -$y : $y}]]
}
set walk [lsort -integer -index 2 $walk]
set walk [lsort -integer -index 1 $walk]
set flop_count [llength $walk]

# Each chain enters at scan_in, where the RTL wires it straight to the first
# partition. The top segment goes in between, behind a lockup latch, and
# passes the data on unchanged: every link from QN to SI inverts, so a
# segment of odd length ends in an inverter.
set clock_net [[$block findBTerm $clock_port] getNet]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %-9s %s" chain position stored instance]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set flops [lmap item [lrange $walk $first $last] {lindex $item 0}]

  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set entry {}
  foreach iterm [$in_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      lappend entry $iterm
    }
  }
  if {[llength $entry] != 1} {
    error "scan: scan_in\[$chain\] does not lead to one partition"
  }
  set entry [lindex $entry 0]
  $entry disconnect

  set lockup [new_cell $lockup_master scan_lockup_$chain [[lindex $flops 0] getLocation]]
  [$lockup findITerm D] connect $in_net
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
  set out_net [odb::dbNet_create $block scan_top_out_$chain]
  [$end findITerm Y] connect $out_net
  $entry connect $out_net
}
close $report
puts "scan: $flop_count flops in $scan_chains top segments"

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
