# ============================================================================
# config.tcl : partition settings by stage
# ============================================================================

set design           lpi_part
set build_dir        $::env(BUILD_DIR)
set sdc_file         constraints/lpi_part_func.sdc

# ---------------------------------------------------------------- floorplan
# The outline is derived from the finished standard-cell area at the
# utilization target (specification, section 15.2). Release 1.0 finished with
# 9,573.7 um2 of cells (run 009's sign-off), and release 1.1 plans to take
# about 60 um2 of hold buffers out, so the outline is sized for 9,510 um2. The
# core is three rows of 2.16 um lower than 1.0's 164.16 um, the most that the
# top's staging column allows (a core of at least 157.68 um), and the width
# follows from the area.
set utilization      0.56
set finished_area    9510.0
set core_height_set  157.68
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
# Run 006 dropped 10.7 mV where hold buffers crowd the east mirror channel:
# the current ran up to 5.4 um along 0.12 um M5 straps to the nearest M6
# strap. Wider M5 and an M6 pin every 5.4 um cut that path's resistance by
# ten, which the plan's power section derives.
set rail_width       0.018
set strap5_width     0.312
set strap5_spacing   0.096
set strap5_pitch     5.4
set strap5_offset    0.3
set strap6_width     0.288
set strap6_spacing   0.096
set strap6_pitch     5.4
set strap6_offset    0.513

# ---------------------------------------------------------------- scan
# Flops that stay out of the chains, such as synchronizer stages, which a chain
# must never pass; every input of the partition is synchronous, so none here.
set scan_chains      16
set scan_exclude     {}
set lockup_master    DLLx1_ASAP7_75t_R
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_bin         12.0

# After the clock tree, flops are regrouped by clock leaf within windows of
# this many places along each chain.
set scan_window      48
set scan_end_prefix  scan_end_

# ---------------------------------------------------------------- placement
# The platform's list, plus the flops without a scan twin.
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set place_density    0.65

# Port buffers in LVT: the buses cross the partition in one cycle and need
# their speed, while the SLVT share is kept for the logic.
set port_buffer      BUFx3_ASAP7_75t_L

# The core write outputs leave their registers at the port edge with over
# 100 ps of setup slack. Their 2,320 buffers, two thirds of the port buffers'
# power in release 1.0, take the smaller RVT size.
set core_output_buffer BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- clock tree
# SLVT buffers keep the insertion delay short, which the derate on every
# path across the levels pays for; the tree holds about a thousand cells.
# The skew limit keeps the port registers within the 33 ps (5 percent of the
# period) of the mean clock arrival that sign-off allows them.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root        BUFx16f_ASAP7_75t_SL
set clock_skew_limit  25.0

# Leaves take up to this many registers. Left to its own fill, the tree
# builder made 1,122 leaves of about 15 registers on the last placement of run
# 010 (1,230 buffers, against 853 in release 1.0 and 827 in an earlier attempt
# of that run), and the partition's power rose 0.9 mW over that attempt's.
# Leaves of up to 32 gave 823 buffers and an earlier tree, leaves of up to 24
# gave 840 and a later one.
set clock_cluster_size 32

# Synthesis maps the clock gates to ICGx1 in RVT, which the tree then waits
# for: every branch is balanced against the slow gated ones. Gates of twice
# the drive in the tree's SLVT took the partition's mean insertion at the slow
# corner from 249.4 to 227.5 ps on placement estimates.
set clock_gate_from   ICGx1_ASAP7_75t_R
set clock_gate_master ICGx2_ASAP7_75t_SL
set sram_clock_lift   2
set sram_clock_buffer BUFx8_ASAP7_75t_SL

# ---------------------------------------------------------------- timing repair
# The hold margin covers the 4 to 6 ps that flat timing across the levels
# reads worse than the partition alone.
set setup_margin        10.0
set hold_margin         7.0

# Scan links are repaired on their own, after the functional paths, to a
# smaller margin. Flat timing of release 1.0 read shift-mode hold 0.8 ps
# better than the partition alone (9.07 against 8.23 ps at the fast corner),
# so the functional margin is not needed there.
set scan_hold_margin    2.0

# Hold buffers on the host-bus inputs cost their setup twice over, so repair
# before detailed routing keeps no more in hand than at the clock tree.
set route_hold_margin   7.0

# On extracted wires the margins are what the sign-off targets need. Sign-off's
# extraction reads the long port wires up to 8 ps slower than the router's,
# and its hold about 1 ps better.
set routed_setup_margin 10.0
set routed_hold_margin  6.0

# ---------------------------------------------------------------- routing
# Detailed routing starts only from a global route without overflow whose
# slow-corner setup slack, on global-route parasitics, is above the gate.
set signal_layers    M2-M6
set clock_layers     M4-M6
set route_adjustment 0.25
set route_setup_gate -20.0
set antenna_margin   10
set route_bottom     M2
set route_top        M6

# ---------------------------------------------------------------- finish
# Plain fillers only, since decaps added after routing can break spacing to
# wires. Each threshold flavour fills beside its own cells.
set fill_cells       {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
