# ============================================================================
# config.tcl : top-level settings by stage
# ============================================================================

set design              socorro_lpi
set build_dir           $::env(BUILD_DIR)
set sdc_file            constraints/socorro_lpi_func.sdc
set partition_views     build/lpi_part/views

# ---------------------------------------------------------------- floorplan
# West to east: the top region, then the partitions with a channel after each,
# all above a band of top rows along the south edge. Partition origins sit on
# a grid that every routing layer's tracks share, so that their pins stay on
# the top's tracks. The band takes two steps of that grid: at one step its
# horizontal tracks overflowed under u_part0, where the lines of all four
# partitions, two stations and u_part0's south port buffers meet.
set site                asap7sc7p5t
set site_width          0.054
set core_margin         1.08
set channel_width       6.0
set band_height         17.28

# The top region holds the three SRAMs and the top logic, which finished with
# 3,811 um2 of cells in release 1.0 (run 008). Release 1.1 takes about 150 um2
# of hold buffers out of it, and the region's width is set for the rest at 40
# percent outside the SRAMs (specification, section 15.4).
set top_region_area     3660.0
set top_region_utilization 0.40

set partition_master    lpi_part
set partition_pattern   u_part*
set partition_orient    R0
set partition_grid      {1.728 8.64}

# The fakeram pins lie on the master's west edge, so R0 faces them west.
set descriptor_master   fakeram7_64x256
set descriptor_pattern  *u_desc*
set descriptor_orient   R0
set descriptor_offset   14.04
set staging_master      fakeram7_256x256
set staging_low         *u_stage_lo*
set staging_high        *u_stage_hi*
set staging_orient      R0
set staging_gap         0.96

# The staging column stands on a strip of band rows along the south edge, so
# that the band runs on under it into the top region. Without the strip every
# line between the top region and the band crossed the column on M6 alone,
# and global routing overflowed there.
set column_clearance    8.64
set sram_grid           {0.108 0.048}
set macro_halo          2.16

# One empty row under the partitions keeps the band's top rail off their
# obstructions.
set partition_halo      0.27

# Every switching port needs a buffer of its own. The partitions' core pins
# reach the north and south edges and their host bus the east edge, so rows
# run above the partitions and east of u_part3 for those buffers, as the band
# does below them.
set north_band_height   2.16
set east_band_width     2.16

# Top logic is fenced into the top region, all but the pipeline stages to and
# from the partitions, which stand in stations along the band.
set band_cells          {u_registers.*_stage_q* u_reset_tree.part_stage_*}
set station_width       12.0
set station_prefix      station_
set fence_region        top_region
set fence_group         top_logic

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ---------------------------------------------------------------- pins
set feedthrough_ports   {^(core_|pass_in_|pass_out_)}
set west_ports          {desc_* cpl_* m_axi_* reg_* scan_* rst_n}
set pin_layers_across   {M4 M6}
set pin_layers_upright  {M5}
set clock_port          clk
set clock_pin_layer     M5

# ---------------------------------------------------------------- power grid
# Straps as {width spacing pitch offset}. The bumps stand on a staggered
# array: each rail's on a 50 um square grid, VSS 25 um off VDD in x and y,
# with 16 um pads. M8 and M9 carry power only, so both rails run on them
# every 6.25 um in straps of 1.8 um (the kit allows 2 um at most), and every
# pad covers two or three straps of its rail. M7 then carries current no
# more than 3.1 um to an M8 strap, where run 006 lost 15.7 mV along 18 um.
set rail_width          0.018
set rail_pitch          0.54
set strap5              {0.12  0.072 5.4  0.300}
set strap6              {0.288 0.096 5.4  0.513}
set strap7              {0.544 0.544 10.8 2.0}
set strap7_partition    {0.544 0.544 2.7  1.0}
set strap8              {1.8   1.325 6.25 1.0}
set strap9              {1.8   1.325 6.25 1.0}
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.342
set resistance_m8       8.4e-3
set resistance_m9       8.9e-3

set bump_pitch          50.0
set bump_pad            16.0
set bump_origin_vdd     {33.074 19.644}
set bump_origin_vss     {8.074 44.644}

# ---------------------------------------------------------------- scan
set scan_chains         16
set scan_exclude        {u_reset_sync.*}
set scan_column         10.0
set scan_bin            12.0
set lockup_master       DLLx1_ASAP7_75t_R
set scan_buffer         BUFx4_ASAP7_75t_R
set scan_inverter       INVx2_ASAP7_75t_R

# After the clock tree, flops are regrouped by clock leaf within windows of
# this many places along each chain.
set scan_window         48
set scan_end_prefix     scan_top_end_

# ---------------------------------------------------------------- placement
set dont_use            {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set place_density       0.62

# Output buffers in SLVT: the partitions spend nearly all of their output
# budgets, and the core ports leave the top little more than its buffer.
set input_buffer        BUFx4_ASAP7_75t_L
set output_buffer       BUFx4_ASAP7_75t_SL

# scan_mode is held by case analysis in every mode and takes no buffer.
set constant_ports      {scan_mode}

# ---------------------------------------------------------------- clock tree
# The trunk runs along the band from the clk pin, with a repeater at least
# every trunk_step um and a tap under each partition's clk pin. Pads of
# delay_buffer in front of the taps balance the top's registers against the
# partitions' own insertion delay, to within half the delay of one pad. The
# tree is built of SLVT cells, as the partition's is, so that the balance
# found at the slow corner holds at the fast one too: an LVT top against an
# SLVT partition put the partitions' registers 49 ps late at the fast corner.
set trunk_buffer        BUFx16f_ASAP7_75t_SL
set tap_buffer          BUFx12f_ASAP7_75t_SL
set partition_tap       BUFx6f_ASAP7_75t_SL
set tree_root           BUFx16f_ASAP7_75t_SL
set tree_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set delay_buffer        BUFx2_ASAP7_75t_SL
set trunk_step          150.0
set trunk_rule          clock_trunk
set clock_skew_limit    20.0
set balance_rounds      12

# Synthesis maps the clock gates to ICGx1 in RVT, which the tree then waits
# for: every branch is balanced against the slow gated ones. Gates of twice
# the drive in the tree's SLVT took the partition's mean insertion at the slow
# corner from 249.4 to 227.5 ps on placement estimates.
set clock_gate_from     ICGx1_ASAP7_75t_R
set clock_gate_master   ICGx2_ASAP7_75t_SL

# The partitions' registers are aimed this much later than the top's at the
# slow corner, u_part0 to u_part3. Their outputs to the core ports then meet
# hold at the fast corner without delay cells, and the paths into them gain
# setup slack. u_part3 stands level with the top, since its host bus outputs
# leave the strip at once: the top's share of their budget (50 ps) holds the
# port buffer, but not also 30 ps of lag.
set partition_lag       {40 30 30 0}

# The AXI read data and the descriptor are taken into registers behind clock
# gates of their own, which the balance aims early_offset ps earlier than the
# other branches at the slow corner. Their inputs keep over 200 ps of setup
# slack, and the earlier edge saves them hold cells.
set early_branches      {*u_fetch.g_entry*u_entry_gate* *u_desc_queue.u_intake_gate*}
set early_offset        15

# Each SRAM is clocked through a buffer at its pin and a feed buffer from the
# trunk, which the balance pads so that the SRAM takes the edge sram_lead ps
# before the top region's registers. In release 1.0 the SRAMs hung on nodes of
# the register tree, which could give them no more than 20 ps of lead, and
# their write inputs took 1,617 hold cells.
set sram_clock_buffer   BUFx6f_ASAP7_75t_SL
set sram_lead           50

# ---------------------------------------------------------------- timing repair
# Inputs are timed from the mean clock arrival, early against late, so nearly
# every input needs some delay for hold. The kit's delay cells serve there in
# the repair after the tree: one HB4xp67 gives about 38 ps at the fast
# corner, where a BUFx2 gives 15. The repairs on routed wires keep to BUFx2
# and BUFx4, because a delay cell put in there can land at a driver and take
# a long wire: one on the host bus into u_part0 took 149 ps at the slow
# corner.
set hold_cells          {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 60
set hold_margin         2

# Sign-off read the paths from the west pins into u_part0 and the registers
# 8 to 13 ps worse than the router's own timer did: its extraction puts the
# top's reference register later than u_part0's clock pin. Setup is repaired
# to 20 ps at every stage.
set setup_margin        20

# The host bus into u_part0 is repaired against a budget this much larger,
# which it keeps as setup margin (constraints, host bus).
set host_bus_flow_margin 35

# On extracted wires the hold margin shrinks to what sign-off needs, since
# each repair after detailed routing moves wires that have met.
set routed_setup_margin 20
set routed_hold_margin  3

# ---------------------------------------------------------------- routing
# Global-route capacity kept back on each layer, for pin access and the
# detailed router's own detours.
set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustments   {M2-M7 0.25}
set route_bottom        M2
set route_top           M7

# Detailed routing starts only from a global route without overflow whose
# slow-corner setup slack, on global-route parasitics, is above the gate.
# Global routes read the top's clock tree some 45 ps later than extraction
# does, which the paths from the west pins into u_part0 lose at the gate and
# regain once routed, so the gate allows for that.
set route_setup_gate    -60.0

# The repair at global route buffers the host bus into u_part0 where it
# crosses the descriptor SRAM and the staging column, and the only rows on
# the way stand in the 5.2 um channel between them. In run 010 it stacked
# some 230 SLVT buffers of the bus in 15 um2 at the channel's north end,
# where the supply dropped 16 mV (2.30%, over the top's share of 2%) while
# no other spot of the strip passed 9 mV. Each buffer that this repair adds
# keeps this many sites free on either side when it is placed (run 011).
set slew_buffer_padding 3

# ---------------------------------------------------------------- finish
# Plain fillers only: decaps added after routing can break spacing to wires.
# Each threshold flavour needs its own, for its implant layer.
set fill_cells          {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
