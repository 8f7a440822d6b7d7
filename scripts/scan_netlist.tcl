# ============================================================================
# scan_netlist.tcl : netlist and abstract from a scan-stage DEF
# ============================================================================

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

# ---------------------------------------------------------------- physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SCAN_BLOCK_LEF)] && $::env(SCAN_BLOCK_LEF) ne ""} {
  read_lef $::env(SCAN_BLOCK_LEF)
}

# ---------------------------------------------------------------- netlist
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)

# The top reads the partition through this abstract.
if {[info exists ::env(SCAN_ABSTRACT)] && $::env(SCAN_ABSTRACT) ne ""} {
  write_abstract_lef $::env(SCAN_ABSTRACT)
}
