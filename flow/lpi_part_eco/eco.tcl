# ============================================================================
# eco.tcl : credit ECO on the partition's final database
# ============================================================================

source flow/lpi_part_eco/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl
source flow/common/report.tcl

read_db $eco_start
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------- start cells
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: start_cells [dict size $start_cells]"

global_route -start_incremental

# ---------------------------------------------------------------- patch
set new_cells     {}
set touched_nets  [dict create]
set targets       {}
set candidates    {}
set port_places   [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name is already in the design"
  }
  lappend ::new_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {name pin net_name} {
  set term [[$::block findInst $name] findITerm $pin]
  set net [eco_net $net_name]
  $term connect $net
  touch $net
}

proc eco_target {register net_name} {
  set inst [$::block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: no register $register"
  }
  set term [$inst findITerm D]
  set old [$term getNet]
  $term disconnect
  touch $old
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no patch net $net_name for $register"
  }
  $term connect $net
  lappend ::targets $inst
  regexp {^eco_credit_\d+} $net_name port
  dict lappend ::port_places $port [$inst getLocation]
}

proc eco_candidate {name} {
  lappend ::candidates $name
}

source $eco_plan
puts "eco: cells_added [llength $new_cells]"
puts "eco: registers_repatched [llength $targets]"

# ---------------------------------------------------------------- sweep
# Gates of the old cones whose outputs drive nothing any more go, and the
# sweep repeats until no more fall dead.
set swept {}
set changed 1
while {$changed} {
  set changed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set used 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        $term disconnect
      }
    }
    lappend swept $name
    odb::dbInst_destroy $inst
    set changed 1
  }
}
puts "eco: cells_swept [llength $swept]"

# Nets left without pins go with their wires.
set removed_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr removed_nets
  }
}
puts "eco: nets_removed $removed_nets"

# ---------------------------------------------------------------- placement
# Start cells are locked around each legalization, so only new cells move.
proc hold_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 2] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

# New cells start at the middle of their port's registers, then each moves
# to the mean place of the pins it shares nets with for a few rounds. Nets
# of many pins, such as the reset's, are left out of the mean.
hold_start_cells LOCKED

set places [dict create]
foreach inst $new_cells {
  regexp {^eco_credit_\d+} [$inst getName] port
  set xs {}
  set ys {}
  foreach place [dict get $port_places $port] {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        } elseif {[dict exists $places $name]} {
          lassign [dict get $places $name] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# ---------------------------------------------------------------- repair of the new nets
# Start cells and nets are held, so sizing and buffering reach only the
# patch, and the patch's new buffers join it.
estimate_parasitics -placement
set_dont_use $dont_use
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco_credit_*]
unset_dont_touch [get_nets eco_credit_*]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
hold_start_cells PLACED
check_placement -verbose

# ---------------------------------------------------------------- routing
# The clock nets are held: marked special for the route, their wires stand
# as fixed shapes that the patch's wires go round. Left to the router, one
# leaf net was moved aside by a via pair.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    lappend clock_nets $net
  }
}
puts "eco: clock_nets [llength $clock_nets]"

# New wires beside a clock wire add coupling to it: with plain spacing, the
# reset net of one patch ran 36 um beside a level-2 clock net on M5, which
# took 2 fF more and the pass station's clock 1.9 ps more delay at FF, more
# than the flat hold margin. The patch's long nets keep twice the spacing;
# given to every new net, the rule moved 1,501 neighbours aside.
create_ndr -name eco_spacing -spacing {*2}

proc route_patch {} {
  foreach net $::clock_nets {
    $net setSpecial
  }
  detailed_route \
    -output_drc           $::build_dir/eco_drc.rpt \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer    $::route_top \
    -verbose              1
  foreach net $::clock_nets {
    $net clearSpecial
  }
}

# Only nets whose pins changed lose their wires; the router keeps the rest
# and may shift them aside.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: nets_touched [dict size $touched_nets]"
set spaced 0
foreach net [$block getNets] {
  if {![string match eco_credit_* [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $eco_spaced_span} {
    assign_ndr -ndr eco_spacing -net [$net getName]
    incr spaced
  }
}
puts "eco: nets_spaced $spaced"
global_route -end_incremental
route_patch

# ---------------------------------------------------------------- repair on extracted wires
# One round on the routed patch, to the routed margin, under the same holds.
read_extracted $build_dir/eco_routed.spef
global_route -start_incremental
hold_start_cells LOCKED
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement
hold_start_cells PLACED
global_route -end_incremental
route_patch

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco: cells_added_total $added"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: start_cells_moved $moved"
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}

# ---------------------------------------------------------------- fill and final database
# The holds come off first: global_connect leaves the fillers' supply pins
# open on nets that are dont_touch.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
filler_placement $fill_cells
global_connect
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
drt::check_drc -output_file $build_dir/final_drc.rpt
set channel [open $build_dir/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_violations [check_antennas -report_file $build_dir/final_antennas.rpt]
puts "eco: unrouted_nets           [llength $unrouted]"
puts "eco: router_violations       $drc_count"
puts "eco: antenna_violations      $antenna_violations"

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

set channel [open $build_dir/eco_swept.txt w]
puts $channel [join $swept \n]
close $channel

# ---------------------------------------------------------------- extracted timing
read_extracted $build_dir/final.spef
report_stage eco

set faults {}
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
}
if {$drc_count} {
  lappend faults "$drc_count router violations in $build_dir/final_drc.rpt"
}
if {$antenna_violations} {
  lappend faults "$antenna_violations antenna violations"
}
if {[llength $faults]} {
  error "eco: [join $faults {; }]"
}
