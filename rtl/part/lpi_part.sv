// ============================================================================
// lpi_part.sv : hardened partition, sixteen core ports
// ============================================================================

module lpi_part
  import lpi_pkg::*;
#(
  parameter int LAG_DEPTH = 5
)
(
  input  logic          clk,
  input  logic          rst_n,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // host bus station
  input  logic [511:0]  pass_in_data,
  input  logic          pass_in_valid,
  input  logic [14:0]   pass_in_tag,
  output logic [511:0]  pass_out_data,
  output logic          pass_out_valid,
  output logic [14:0]   pass_out_tag,

  // broadcast bus, west in and east out
  input  logic          bc_in_valid,
  input  logic [127:0]  bc_in_data,
  input  logic [2:0]    bc_in_slot,
  input  logic [3:0]    bc_in_version,
  input  logic [6:0]    bc_in_word,
  input  logic          bc_in_last,
  input  logic [63:0]   bc_in_mask,
  output logic          bc_out_valid,
  output logic [127:0]  bc_out_data,
  output logic [2:0]    bc_out_slot,
  output logic [3:0]    bc_out_version,
  output logic [6:0]    bc_out_word,
  output logic          bc_out_last,
  output logic [63:0]   bc_out_mask,

  // configuration and status
  input  logic [15:0]   cfg_enable,
  output logic [15:0]   stat_replay,
  output logic [15:0]   stat_credit_err,
  output logic [7:0]    stat_drained,
  output logic [31:0]   stat_drained_version,

  // core write ports, packed by local core index
  output logic [15:0]   core_wvalid,
  output logic [47:0]   core_wslot,
  output logic [63:0]   core_wversion,
  output logic [111:0]  core_wword,
  output logic [15:0]   core_wlast,
  output logic [2047:0] core_wdata,
  input  logic [15:0]   core_credit
);

  localparam int PORTS = CORES_PER_PART;

  logic                           reset;

  logic                           local_valid;
  logic [DATA_W-1:0]              local_data;
  logic [SLOT_W-1:0]              local_slot;
  logic [VERSION_W-1:0]           local_version;
  logic [WORD_W-1:0]              local_word;
  logic                           local_last;
  logic [PORTS-1:0]               local_mask;
  logic                           local_first;

  logic [PORTS-1:0]               enable;
  logic [PORTS-1:0]               port_enabled;
  logic [PORTS-1:0]               port_replay;
  logic [PORTS-1:0]               port_lag_empty;
  logic [PORTS*4-1:0]             port_credit_level;
  logic [PORTS-1:0]               port_live_ready;
  logic [PORTS-1:0]               port_credit_error;
  logic [PORTS-1:0]               rejoin;
  logic [PORTS-1:0]               replay_pending;
  logic [PORTS*NUM_SLOTS-1:0]     owed;

  logic [NUM_SLOTS*SLOT_W-1:0]    block_rank;
  logic [NUM_SLOTS*SLOT_W-1:0]    block_rank_next;
  logic [NUM_SLOTS*NUM_SLOTS-1:0] block_older;
  logic [NUM_SLOTS-1:0]           block_complete;
  logic [NUM_SLOTS*WORD_W-1:0]    block_last_word;
  logic [NUM_SLOTS*VERSION_W-1:0] block_version;
  logic [WORD_W:0]                arrived_count;
  logic [NUM_SLOTS-1:0]           slot_drained;
  logic [NUM_SLOTS*VERSION_W-1:0] slot_version;

  logic                           read_valid;
  logic [SLOT_W-1:0]              read_slot;
  logic [WORD_W-1:0]              read_word;
  logic [DATA_W-1:0]              read_data;
  logic [PORTS-1:0]               pending_mask;
  logic [SLOT_W-1:0]              pending_slot;
  logic [VERSION_W-1:0]           pending_version;
  logic [WORD_W-1:0]              pending_word;
  logic                           pending_last;

  logic [PORTS-1:0]               lane_mask;
  logic [SLOT_W-1:0]              lane_slot;
  logic [VERSION_W-1:0]           lane_version;
  logic [WORD_W-1:0]              lane_word;
  logic                           lane_last;
  logic [DATA_W-1:0]              lane_data;

  logic                           unused_scan;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // The reset pin is already synchronous. One register stage here lets the
  // tree to every flop start inside the partition.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // ==========================================================================
  // Host bus station
  // ==========================================================================

  lpi_pass_station u_pass (
    .clk       (clk),
    .in_data   (pass_in_data),
    .in_valid  (pass_in_valid),
    .in_tag    (pass_in_tag),
    .out_data  (pass_out_data),
    .out_valid (pass_out_valid),
    .out_tag   (pass_out_tag)
  );

  // ==========================================================================
  // Broadcast station
  // ==========================================================================

  lpi_bc_station u_station (
    .clk           (clk),
    .in_valid      (bc_in_valid),
    .in_data       (bc_in_data),
    .in_slot       (bc_in_slot),
    .in_version    (bc_in_version),
    .in_word       (bc_in_word),
    .in_last       (bc_in_last),
    .in_mask       (bc_in_mask),
    .out_valid     (bc_out_valid),
    .out_data      (bc_out_data),
    .out_slot      (bc_out_slot),
    .out_version   (bc_out_version),
    .out_word      (bc_out_word),
    .out_last      (bc_out_last),
    .out_mask      (bc_out_mask),
    .local_valid   (local_valid),
    .local_data    (local_data),
    .local_slot    (local_slot),
    .local_version (local_version),
    .local_word    (local_word),
    .local_last    (local_last),
    .local_mask    (local_mask)
  );

  assign local_first = (local_word == '0);

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  lpi_part_regs u_regs (
    .clk                  (clk),
    .reset                (reset),
    .cfg_enable           (cfg_enable),
    .enable               (enable),
    .port_replay          (port_replay),
    .port_credit_error    (port_credit_error),
    .slot_drained         (slot_drained),
    .slot_version         (slot_version),
    .stat_replay          (stat_replay),
    .stat_credit_err      (stat_credit_err),
    .stat_drained         (stat_drained),
    .stat_drained_version (stat_drained_version)
  );

  // ==========================================================================
  // Block order and slot tracking
  // ==========================================================================

  lpi_block_list u_blocks (
    .clk             (clk),
    .reset           (reset),
    .bc_valid        (local_valid),
    .bc_first        (local_first),
    .bc_last         (local_last),
    .bc_slot         (local_slot),
    .bc_version      (local_version),
    .bc_word         (local_word),
    .block_rank      (block_rank),
    .block_rank_next (block_rank_next),
    .block_older     (block_older),
    .block_complete  (block_complete),
    .block_last_word (block_last_word),
    .block_version   (block_version),
    .arrived_count   (arrived_count)
  );

  lpi_slot_tracker u_tracker (
    .clk            (clk),
    .reset          (reset),
    .bc_valid       (local_valid),
    .bc_last        (local_last),
    .bc_slot        (local_slot),
    .bc_version     (local_version),
    .block_complete (block_complete),
    .port_owed      (owed),
    .slot_drained   (slot_drained),
    .slot_version   (slot_version)
  );

  // ==========================================================================
  // Mirror and replay
  // ==========================================================================

  lpi_mirror u_mirror (
    .clk         (clk),
    .reset       (reset),
    .write_valid (local_valid),
    .write_slot  (local_slot),
    .write_word  (local_word),
    .write_data  (local_data),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_word   (read_word),
    .read_data   (read_data)
  );

  lpi_replay_sched u_sched (
    .clk               (clk),
    .reset             (reset),
    .bc_valid          (local_valid),
    .bc_first          (local_first),
    .bc_slot           (local_slot),
    .bc_word           (local_word),
    .bc_last           (local_last),
    .bc_mask           (local_mask),
    .cfg_enable        (enable),
    .port_enabled      (port_enabled),
    .port_replay       (port_replay),
    .port_lag_empty    (port_lag_empty),
    .port_credit_level (port_credit_level),
    .port_wvalid       (core_wvalid),
    .port_wlast        (core_wlast),
    .port_wslot        (core_wslot),
    .rejoin            (rejoin),
    .replay_pending    (replay_pending),
    .owed              (owed),
    .block_rank        (block_rank),
    .block_rank_next   (block_rank_next),
    .block_older       (block_older),
    .block_complete    (block_complete),
    .block_last_word   (block_last_word),
    .block_version     (block_version),
    .arrived_count     (arrived_count),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_word         (read_word),
    .lane_mask         (lane_mask),
    .pending_mask      (pending_mask),
    .pending_slot      (pending_slot),
    .pending_version   (pending_version),
    .pending_word      (pending_word),
    .pending_last      (pending_last)
  );

  lpi_replay_lane u_lane (
    .clk             (clk),
    .reset           (reset),
    .pending_mask    (pending_mask),
    .pending_slot    (pending_slot),
    .pending_version (pending_version),
    .pending_word    (pending_word),
    .pending_last    (pending_last),
    .read_data       (read_data),
    .port_enabled    (port_enabled),
    .lane_mask       (lane_mask),
    .lane_slot       (lane_slot),
    .lane_version    (lane_version),
    .lane_word       (lane_word),
    .lane_last       (lane_last),
    .lane_data       (lane_data)
  );

  // ==========================================================================
  // Core ports
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lpi_core_port #(
      .LAG_DEPTH (LAG_DEPTH)
    ) u_port (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (scan_en),
      .cfg_enable     (enable[p]),
      .bc_valid       (local_valid),
      .bc_mine        (local_mask[p]),
      .bc_first       (local_first),
      .bc_slot        (local_slot),
      .bc_version     (local_version),
      .bc_word        (local_word),
      .bc_last        (local_last),
      .bc_data        (local_data),
      .lane_hit       (lane_mask[p]),
      .lane_slot      (lane_slot),
      .lane_version   (lane_version),
      .lane_word      (lane_word),
      .lane_last      (lane_last),
      .lane_data      (lane_data),
      .replay_pending (replay_pending[p]),
      .rejoin         (rejoin[p]),
      .core_wvalid    (core_wvalid[p]),
      .core_wslot     (core_wslot[p*SLOT_W +: SLOT_W]),
      .core_wversion  (core_wversion[p*VERSION_W +: VERSION_W]),
      .core_wword     (core_wword[p*WORD_W +: WORD_W]),
      .core_wlast     (core_wlast[p]),
      .core_wdata     (core_wdata[p*DATA_W +: DATA_W]),
      .core_credit    (core_credit[p]),
      .enabled        (port_enabled[p]),
      .replay         (port_replay[p]),
      .lag_empty      (port_lag_empty[p]),
      .credit_level   (port_credit_level[p*4 +: 4]),
      .live_ready     (port_live_ready[p]),
      .credit_error   (port_credit_error[p])
    );

  // Simulation can start from any state, so the checks wait for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

    // A broadcast word taken by the local copy at one edge is on the pins of
    // every live port with credit at the next edge.
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      local_valid && local_mask[p] && port_live_ready[p]
      |=> core_wvalid[p]
          && core_wdata[p*DATA_W +: DATA_W] == $past(local_data)
          && core_wslot[p*SLOT_W +: SLOT_W] == $past(local_slot)
          && core_wword[p*WORD_W +: WORD_W] == $past(local_word));
  end

endmodule
