# ============================================================================
# route.tcl : global route, repair, detailed route and antennas
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl

read_db $build_dir/cts.odb

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------- global route
# Without -allow_congestion the router stops on overflow, and so does the stage.
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global

# ---------------------------------------------------------------- repair at global route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_options {}
tool_hook hold_repair
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $scan_hold_margin {*}$hold_options

detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage route_repaired

# ---------------------------------------------------------------- judgement
set slow_setup [sta::worst_slack -corner slow -max]
if {$slow_setup < $route_setup_gate} {
  write_db $build_dir/route_global.odb
  error [format "route: setup misses by %.1f ps at global route, beyond the gate of %.1f ps;\
    the paths are in %s/route_repaired_report.txt" [expr {-$slow_setup}] [expr {-$route_setup_gate}] $build_dir]
}

# ---------------------------------------------------------------- antennas
# The library holds no diode, so antennas are repaired with metal jumpers on
# the global routes; the count after detailed routing is checked at finish.
repair_antennas -jumper_only -ratio_margin $antenna_margin

# ---------------------------------------------------------------- detailed route
proc route_detail {} {
  detailed_route \
    -output_drc           $::build_dir/route_drc.rpt \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer    $::route_top \
    -verbose              1
}
route_detail

# Repairs on the routed design start from extracted wires.
read_extracted $build_dir/route_detailed.spef
set_case_analysis 0 [get_ports scan_en]
tool_hook route_detailed
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- hold on extracted wires
# Extracted wires read hold at the port registers a few ps below the global
# route's estimate. The last repair pads those ends and routes the change.
read_extracted $build_dir/route_hold.spef
global_route -start_incremental
set hold_options {}
tool_hook hold_repair
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $scan_hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental
route_detail

set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "route: antenna_violations $antenna_violations"

# The database is written before extraction, which drops the router's patches.
write_db  $build_dir/route.odb
write_def $build_dir/route.def

# ---------------------------------------------------------------- extracted timing
read_extracted $build_dir/route.spef
report_stage route
source flow/common/figures.tcl
report_wiring route
report_supply route
report_unconstrained route
