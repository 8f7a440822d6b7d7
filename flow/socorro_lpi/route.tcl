# ============================================================================
# route.tcl : socorro_lpi global route, repair and detailed route
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl
source flow/socorro_lpi/clock.tcl
source flow/common/figures.tcl

read_db $build_dir/cts.odb

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use
clock_branches

# ---------------------------------------------------------------- global route
# The partitions' abstracts block M1 to M6 over their outlines, so the top
# reaches them only at their pins and crosses them on M7 alone. Without
# -allow_congestion the router stops on overflow, and so does the stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage route_global

# ---------------------------------------------------------------- repair at global route
# Global routes make the top's clock tree some 50 ps later than extraction
# does, against little change at the partitions' taps, so hold read here asks
# for delay on every partition output that the routed design does not need.
# Setup alone is repaired here, and hold on the extracted wires.
global_route -start_incremental
set before_repair [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin
# The buffers this repair added are spread, so that those of one bus do not
# stand side by side in a narrow channel (slew_buffer_padding). The padding
# holds for the rest of this stage.
set added_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_repair [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend added_buffers [$inst getName]
  }
}
puts "route: [llength $added_buffers] buffers added at global route, padded by $slew_buffer_padding sites"
set_placement_padding -instances [get_cells $added_buffers] -left $slew_buffer_padding -right $slew_buffer_padding
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_clock_balance route_repaired
report_stage route_repaired
write_db  $build_dir/route_global.odb
write_def $build_dir/route_global.def

# ---------------------------------------------------------------- judgement
# The gate reads the worst setup slack at the slow corner.
set slow_setup [sta::worst_slack -corner slow -max]
puts [format "route_repaired: gated_setup_wns_ps %.2f" $slow_setup]
if {$slow_setup < $route_setup_gate} {
  error [format "route: setup misses by %.1f ps at global route, beyond the gate of %.1f ps;\
    the paths are in %s/route_repaired_report.txt" [expr {-$slow_setup}] [expr {-$route_setup_gate}] $build_dir]
}

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc           $build_dir/route_drc.rpt \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -verbose              1

# ---------------------------------------------------------------- hold cells on extracted wires
# Hold cells put in on estimated wires, and some that the routed repair adds,
# end well above their margin once extracted, on inputs whose setup then
# misses its margin (up to four cells on reg_write). They are taken off every
# such path while the hold check keeps 2 ps over its margin, and the change
# is routed.
proc driver_pin {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return {}
}

proc trim_hold_cells {} {
  set ends [all_registers -edge_triggered -data_pins]
  foreach inst [get_cells u_part*] {
    lappend ends {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
  set removed 0
  foreach end $ends {
    set setup [get_property $end slack_max]
    if {![string is double -strict $setup] || $setup >= $::routed_setup_margin} {
      continue
    }
    set load $end
    while {[set driver [driver_pin $load]] ne {}} {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]
          || [llength [get_pins -of_objects [get_nets -of_objects $driver]]] != 2} {
        break
      }
      set input [get_pins $name/A]
      set delay [expr {min([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {[string match hold* $name] && [get_property $end slack_min] - $delay >= $::routed_hold_margin + 2.0} {
        remove_buffers $name
        incr removed
      } else {
        set load $input
      }
    }
  }
  return $removed
}

proc trim_and_route {spef} {
  read_extracted $spef
  global_route -start_incremental
  puts "route: hold_cells_removed [trim_hold_cells]"
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $::build_dir/route_drc.rpt \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer    $::route_top \
    -verbose              1
}

# The cells that the clock tree stage put in are trimmed before the routed
# repair, which can then spend its rounds on the paths that remain, and the
# cells that it puts in are trimmed after it.
trim_and_route $build_dir/route_detailed.spef
read_extracted $build_dir/route_trimmed.spef
tool_hook route_detailed
trim_and_route $build_dir/route_repaired.spef

set channel [open $build_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: router_violations $markers"

report_wiring route
report_supply route

# The database is written before extraction, which drops the router's patches.
write_db  $build_dir/route.odb
write_def $build_dir/route.def

# ---------------------------------------------------------------- extracted timing
read_extracted $build_dir/route.spef
report_clock_balance route
report_stage route
report_unconstrained route
