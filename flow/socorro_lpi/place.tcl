# ============================================================================
# place.tcl : top-level placement, design repair and legalization
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl

read_db $build_dir/scan.odb
set block [ord::get_db_block]

set scan_enable_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- global placement
# The fence holds the top logic in the top region while the placer spreads the
# partition stages along the band. It steers this placement alone and goes
# afterwards, so that repair buffers may stand on either side of its edge.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
odb::dbGroup_destroy [$block findGroup $fence_group]
odb::dbRegion_destroy [$block findRegion $fence_region]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
global_connect

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
source flow/common/report.tcl
report_stage place

write_db  $build_dir/place.odb
write_def $build_dir/place.def
