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
# The fence holds the top logic in the top region and the station regions the
# partition stages in the band. They steer this placement alone and go
# afterwards, so that repair buffers may stand on either side of their edges.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
odb::dbGroup_destroy [$block findGroup $fence_group]
odb::dbRegion_destroy [$block findRegion $fence_region]
foreach region [$block getRegions] {
  if {[string match ${station_prefix}* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
repair_design
global_connect

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/figures.tcl
report_stage place
report_unconstrained place

write_db  $build_dir/place.odb
write_def $build_dir/place.def
