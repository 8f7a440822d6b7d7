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
source flow/socorro_lpi/figures.tcl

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
repair_design
repair_timing -setup -setup_margin $setup_margin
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

# Repairs on the routed design start from extracted wires.
read_extracted $build_dir/route_detailed.spef
tool_hook route_detailed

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
