# ============================================================================
# config.tcl : partition settings by stage
# ============================================================================

set design           lpi_part
set build_dir        $::env(BUILD_DIR)
set sdc_file         constraints/lpi_part_func.sdc

# ---------------------------------------------------------------- floorplan
# The utilization holds for the placed design. Placement adds port buffers,
# repair buffers and the scan_en tree to the scan netlist: 11 percent of its
# area on the first full runs.
set utilization      0.56
set place_growth     1.11
set aspect           [expr {165.0 / 145.0}]
set core_margin      2.16
set site             asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Mirror SRAMs as two facing pairs in the middle band, pins towards each pair's
# own channel; the channel keeps rows of at least 14 um between the halos. The
# stations, mirror control and replay scheduler sit between the pairs.
set mirror_master    fakeram_256x128
set macro_halo       2.0
set pair_channel     18.0
set middle_least     20.0

# Core port pins in one tile per core, alternating over two layers, and the
# control pins in a gap at the middle of the south edge. The broadcast bus
# crosses the band on M6, the host bus north and south of it on M4. Steps are
# tracks from one pin to the next on the same layer.
set edge_pin_layers  {M5 M3}
set edge_pin_steps   {2 3}
set control_gap      16.0
set bc_pin_layer     M6
set pass_pin_layer   M4
set bus_pin_step     2

# ---------------------------------------------------------------- power grid
set rail_width       0.018
set strap5_width     0.12
set strap5_spacing   0.072
set strap5_pitch     5.4
set strap5_offset    0.3
set strap6_width     0.288
set strap6_spacing   0.096
set strap6_pitch     10.8
set strap6_offset    0.513

# ---------------------------------------------------------------- routing
set signal_layers    M2-M6
set clock_layers     M4-M6

# ---------------------------------------------------------------- scan
# Flops that stay out of the chains, such as synchronizer stages, which a chain
# must never pass; every input of the partition is synchronous, so none here.
set scan_chains      16
set scan_exclude     {}
set lockup_master    DLLx1_ASAP7_75t_R
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_bin         12.0

# ---------------------------------------------------------------- placement
# The platform's list, plus the flops without a scan twin.
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set place_density    0.65

# Port buffers in LVT: the buses cross the partition in one cycle and need
# their speed, while the SLVT share is kept for the logic.
set port_buffer      BUFx3_ASAP7_75t_L
