# ============================================================================
# config.tcl : settings of the partition's credit ECO
# ============================================================================

# The ECO works on release 1.1's final database with release 1.1's settings.
source flow/lpi_part/config.tcl

set eco_start        build/lpi_part/final.odb
set eco_plan         $build_dir/patch_plan.tcl


# ---------------------------------------------------------------- routing
# New nets that span more than this many microns between their cells keep
# twice the spacing from other wires, clock wires among them.
set eco_spaced_span  10.0
