# ============================================================================
# scan.tcl : scan flop swap, chain stitching and scan_en tree
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl

read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc new_cell {master_name name location} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ---------------------------------------------------------------- swap
# Each plain flop becomes the scan flop of the same drive and threshold, under
# its own name. Both have QN alone, so the function is unchanged.
set scan_enable [port_net scan_en]
set scan_flops  {}
set swapped     0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  if {[matches_any [$inst getName] $scan_exclude]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net eq "NULL"} {
      set net [new_net ${name}_$pin]
    }
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  lappend scan_flops $scan
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
global_connect

# ---------------------------------------------------------------- first placement
# Chains are ordered by location, so the cells get a first place here; the
# placement stage starts again from the stitched netlist.
global_placement -density $place_density

# ---------------------------------------------------------------- chains
# The flops are cut into equal stripes west to east, one chain each, so chain
# 0 lies furthest west like its pins. A chain runs north in the west half of its
# stripe and back south in the east half, and both of its ends lie near the
# south edge, where the scan pins are.
proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

set placed {}
foreach inst $scan_flops {
  lappend placed [list $inst {*}[center $inst]]
}
set chains {}
foreach stripe [split_even [lsort -integer -index 1 $placed] $scan_chains] {
  lassign [split_even [lsort -integer -index 1 $stripe] 2] west east
  set walk [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
  lappend chains [lmap item $walk {lindex $item 0}]
}

# Each link runs from QN to SI, so every flop inverts the chain. The chain end
# takes an inverter where the count is odd, and the chain as a whole passes
# scan_in to scan_out unchanged.
set clock_net [port_net clk]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %-9s %s" chain position stored instance]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  set lockup [new_cell $lockup_master scan_lockup_$chain [[lindex $flops 0] getLocation]]
  [$lockup findITerm D] connect [port_net "scan_in\[$chain\]"]
  [$lockup findITerm CLK] connect $clock_net
  set link [new_net scan_lockup_out_$chain]
  [$lockup findITerm Q] connect $link

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    puts $report [format "%-6d %-9d %-9s %s" $chain $position [expr {$position % 2 ? "inverted" : "same"}] [$flop getName]]
    incr position
  }

  # The RTL ties scan_out low; that driver goes.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [new_net scan_out_$chain]
  $out_port connect $out_net
  set end_master [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end [new_cell $end_master scan_end_$chain [[lindex $flops end] getLocation]]
  [$end findITerm A] connect $link
  [$end findITerm Y] connect $out_net
}
close $report
puts "scan: [llength $scan_flops] flops in $scan_chains chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]]"

# ---------------------------------------------------------------- scan_en tree
# Every scan flop and clock gate takes scan_en. The loads are grouped in square
# bins, each behind a buffer at its centre; the placement stage buffers the
# trunk from the port to the bins. The bin buffers are held, or timing-driven
# placement would take them out and rebuild the tree by its own rules.
set bin [expr {round($scan_bin * $dbu)}]
set bins {}
foreach iterm [$scan_enable getITerms] {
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
  set leaf   [new_net scan_enable_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $leaf
  incr index
}
set_dont_touch [get_cells scan_enable_buffer_*]
puts "scan: scan_en drives $index bin buffers"
global_connect

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
