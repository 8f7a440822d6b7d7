# ============================================================================
# pdn.tcl : partition power grid and SRAM supply connections
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl

read_db $build_dir/floorplan.odb

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 with a copy on M2 for via access, straps on M5 and M6; the M6
# straps are the partition's supply pins, which the top meets from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing -pitch $strap6_pitch -offset $strap6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- mirror SRAMs
# The SRAMs carry their supply on M4 bars across the whole macro; the core's M5
# straps cross them and take a via at every bar.
define_pdn_grid -name mirror -macro -cells $mirror_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid mirror -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- reports
source flow/common/figures.tcl
report_supply pdn

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
