# ============================================================================
# place.tcl : timing-driven placement, design repair and legalization
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl

read_db $build_dir/scan.odb

set scan_enable_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# The port buffers keep their size. Hold repair on the paths from inputs,
# whose min delay is 0, would shrink them, and a small buffer on the long
# wire behind a port slows the max-delay path several times what it adds to
# the min-delay one.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $port_buffer} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      lappend port_buffers [$inst getName]
      break
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers held at $port_buffer"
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
