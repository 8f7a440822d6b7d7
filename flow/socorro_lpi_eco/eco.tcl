# ============================================================================
# eco.tcl : AXI reset ECO on the top's final database
# ============================================================================

source flow/socorro_lpi_eco/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl
source flow/common/report.tcl
source flow/socorro_lpi/clock.tcl

read_db $eco_start
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file
clock_branches
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- start cells
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: start_cells [dict size $start_cells]"

global_route -start_incremental

# ---------------------------------------------------------------- patch
# The port buffer of rst_n drives the synchronizer; its output net gets the
# gates as further loads. Each output port keeps its buffer, whose input
# moves from the old handshake net to the gate.
proc port_buffer {port direction} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "eco: port $port has [llength $found] buffers, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

set reset_buffer [port_buffer $eco_reset_port input]
set reset_net    [output_net $reset_buffer]
puts "eco: reset_net [$reset_net getName] from [$reset_buffer getName]"

set gate_master [$db findMaster $eco_gate]
set new_cells    {}
set touched_nets [list $reset_net]
foreach port $eco_ports {
  set buffer [port_buffer $port output]
  set input  [$buffer findITerm A]
  set old    [$input getNet]
  set gate   [odb::dbInst_create $block $gate_master $eco_prefix[string map {m_axi_ {}} $port]]
  set net    [odb::dbNet_create $block [$gate getName]_out]
  $input disconnect
  $input connect $net
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $net
  lappend new_cells $gate
  lappend touched_nets $old $net
  puts "eco: $port gate [$gate getName] between [$old getName] and [$buffer getName]"
}
puts "eco: cells_added [llength $new_cells]"

# ---------------------------------------------------------------- placement
# Each gate starts at the mean place of the cells it connects to, the
# reset's loads left out, and only the gates move in legalization.
proc hold_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 2] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

hold_start_cells LOCKED
foreach gate $new_cells {
  set xs {}
  set ys {}
  foreach pin {A Y} {
    foreach other [[[$gate findITerm $pin] getNet] getITerms] {
      if {[$other getInst] ne $gate} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign [$reset_buffer getLocation] x y
  lappend xs $x
  lappend ys $y
  $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $gate setPlacementStatus PLACED
}
global_connect
detailed_placement
hold_start_cells PLACED
check_placement -verbose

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
foreach gate $new_cells {
  puts "eco: placed [$gate getName] at [$gate getLocation]"
}

# ---------------------------------------------------------------- routing
# The clock nets are held as fixed shapes while the touched nets are routed.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    lappend clock_nets $net
  }
}
puts "eco: clock_nets [llength $clock_nets]"

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: nets_touched [llength $touched_nets]"
global_route -end_incremental

foreach net $clock_nets {
  $net setSpecial
}
detailed_route \
  -output_drc           $build_dir/eco_drc.rpt \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -verbose              1
foreach net $clock_nets {
  $net clearSpecial
}

# ---------------------------------------------------------------- fill and final database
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

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------- extracted timing
read_extracted $build_dir/final.spef
report_clock_balance eco
report_stage eco
report_checks -path_delay max -from [get_ports $eco_reset_port] -to [get_ports $eco_ports] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $build_dir/eco_reset_paths.txt
report_checks -path_delay min -to [get_ports $eco_ports] -digits 2 >> $build_dir/eco_reset_paths.txt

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
