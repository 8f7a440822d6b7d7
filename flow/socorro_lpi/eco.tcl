# ============================================================================
# eco.tcl : hold repair on the routed top below the setup margin
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl
source flow/socorro_lpi/clock.tcl
source flow/common/figures.tcl

read_db $build_dir/route.odb

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_branches

# ---------------------------------------------------------------- hold below the setup margin
# The routed repair keeps every path's setup slack above routed_setup_margin,
# so an end that needs a hold cell on a path with less setup room than that
# keeps its hold miss. Such ends alone are padded here against a smaller
# setup margin, and the change is routed on the routed database. An AXI input
# into u_fetch's state register missed sign-off's hold by 0.007 ps with 43 ps
# of setup slack, where a hold cell would have left it under 20 ps.
set eco_setup_margin 10

read_extracted $build_dir/eco_before.spef
set before [sta::worst_slack -min]
remove_fillers
global_route -start_incremental
set hold_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $eco_setup_margin {*}$hold_options
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc           $build_dir/eco_drc.rpt \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -verbose              1

set channel [open $build_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: router_violations $markers"
if {$markers} {
  error "eco: $markers router violations in $build_dir/eco_drc.rpt"
}
global_connect

# The database is written before extraction, which drops the router's patches.
write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

# ---------------------------------------------------------------- reports
read_extracted $build_dir/eco.spef
puts [format "eco: worst hold slack %.2f ps before, %.2f ps after" $before [sta::worst_slack -min]]
report_stage eco
report_unconstrained eco
