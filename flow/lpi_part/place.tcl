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
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match core_w* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster $core_output_buffer]
      }
    }
  }
}

# Sign-off wants a buffer at every switching port. Later repairs moved three
# register inputs onto their ports' nets, so a port's net is held once its
# buffer is the only cell on it. scan_en's net feeds the scan enable tree and
# stays free for repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [get_nets [$net getName]]
  }
}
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
source flow/common/figures.tcl
report_unconstrained place

write_db  $build_dir/place.odb
write_def $build_dir/place.def
