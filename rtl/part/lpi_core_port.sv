// ============================================================================
// lpi_core_port.sv : one core write port with credits and lag buffer
// ============================================================================

module lpi_core_port
  import lpi_pkg::*;
#(
  parameter int LAG_DEPTH = 4
)
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 cfg_enable,

  // local station copy
  input  logic                 bc_valid,
  input  logic                 bc_mine,
  input  logic                 bc_first,
  input  logic [SLOT_W-1:0]    bc_slot,
  input  logic [VERSION_W-1:0] bc_version,
  input  logic [WORD_W-1:0]    bc_word,
  input  logic                 bc_last,
  input  logic [DATA_W-1:0]    bc_data,

  // replay lane and scheduler
  input  logic                 lane_hit,
  input  logic [SLOT_W-1:0]    lane_slot,
  input  logic [VERSION_W-1:0] lane_version,
  input  logic [WORD_W-1:0]    lane_word,
  input  logic                 lane_last,
  input  logic [DATA_W-1:0]    lane_data,
  input  logic                 replay_pending,
  input  logic                 rejoin,

  // core pins
  output logic                 core_wvalid,
  output logic [SLOT_W-1:0]    core_wslot,
  output logic [VERSION_W-1:0] core_wversion,
  output logic [WORD_W-1:0]    core_wword,
  output logic                 core_wlast,
  output logic [DATA_W-1:0]    core_wdata,
  input  logic                 core_credit,

  // state seen by the scheduler and the status registers
  output logic                 enabled,
  output logic                 replay,
  output logic                 lag_empty,
  output logic [3:0]           credit_level,
  output logic                 live_ready,
  output logic                 credit_error
);

  localparam int ENTRY_W = 1 + WORD_W + VERSION_W + SLOT_W + DATA_W;
  localparam int CREDIT_W = 4;
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(CORE_CREDITS);

  logic                joined;
  logic                credit_pulse;
  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W-1:0] credit_if_write;
  logic [CREDIT_W-1:0] credit_if_idle;
  logic [3:0]          level_if_write;
  logic [3:0]          level_if_idle;
  logic                credit_ok;

  logic                take_broadcast;
  logic                follow_broadcast;
  logic                lane_take;
  logic                pop;
  logic                live;
  logic                push;
  logic                overflow;
  logic                load;

  logic                lag_full;
  logic [ENTRY_W-1:0]  broadcast_entry;
  logic [ENTRY_W-1:0]  lane_entry;
  logic [ENTRY_W-1:0]  lag_head;
  logic [ENTRY_W-1:0]  output_entry;

  // enable, joined at the first word of a block
  assign enabled        = cfg_enable && joined;
  assign take_broadcast = bc_valid && bc_mine && cfg_enable && (joined || bc_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      joined <= 1'b1;
    end else begin
      joined <= cfg_enable && (joined || (bc_valid && bc_first));
    end
  end

  // Replay words still under way come first, so the lag buffer and the
  // station wait for them. A port that rejoins puts the station word into
  // the lag buffer, which keeps the output select on registered state.
  assign credit_ok        = credit_level[0];
  assign follow_broadcast = !replay || rejoin;
  assign lane_take        = lane_hit && enabled;
  assign pop              = !lag_empty && credit_ok && enabled && !replay_pending;
  assign live             = take_broadcast && !replay && lag_empty && credit_ok && !replay_pending;
  assign push             = take_broadcast && follow_broadcast && !live && (!lag_full || pop);
  assign overflow         = take_broadcast && follow_broadcast && !live && lag_full && !pop;
  assign load             = lane_take || pop || live;

  assign live_ready = enabled && !replay && lag_empty && credit_ok && !replay_pending;

  // A port in replay ignores the broadcast until the scheduler lets it
  // rejoin, and a lag buffer that overflows sends it back to replay.
  always_ff @(posedge clk) begin
    if (reset || !cfg_enable) begin
      replay <= 1'b0;
    end else if (follow_broadcast) begin
      replay <= overflow;
    end
  end

  // lag buffer
  assign broadcast_entry = {bc_last, bc_word, bc_version, bc_slot, bc_data};
  assign lane_entry      = {lane_last, lane_word, lane_version, lane_slot, lane_data};

  lpi_lag_buffer #(
    .DEPTH (LAG_DEPTH),
    .WIDTH (ENTRY_W)
  ) u_lag (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .clear       (!cfg_enable),
    .push        (push),
    .pop         (pop),
    .write_entry (broadcast_entry),
    .head        (lag_head),
    .empty       (lag_empty),
    .full        (lag_full)
  );

  // output register
  assign output_entry = lane_take ? lane_entry : (pop ? lag_head : broadcast_entry);

  always_ff @(posedge clk) begin
    if (reset) begin
      core_wvalid <= 1'b0;
    end else begin
      core_wvalid <= load;
    end
  end

  always_ff @(posedge clk) begin
    {core_wlast, core_wword, core_wversion, core_wslot, core_wdata} <= output_entry;
  end

  // credits
  always_ff @(posedge clk) begin
    credit_pulse <= core_credit;
  end

  // A pulse is counted one cycle late. At a full count it is dropped and
  // flagged, unless a word leaves in the same cycle. Both outcomes of the
  // write are prepared, so the late write only selects one.
  assign credit_error = credit_pulse && credit_count == CREDIT_FULL && !load;

  always_comb begin
    credit_if_write = credit_count - CREDIT_W'(!credit_pulse);
    credit_if_idle  = credit_count + CREDIT_W'(credit_pulse && credit_count != CREDIT_FULL);
    for (int k = 0; k < 4; k++) begin
      level_if_write[k] = (credit_if_write > CREDIT_W'(k));
      level_if_idle[k]  = (credit_if_idle > CREDIT_W'(k));
    end
  end

  // credit_level[k] is set while at least k+1 credits are left.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_FULL;
      credit_level <= '1;
    end else if (load) begin
      credit_count <= credit_if_write;
      credit_level <= level_if_write;
    end else begin
      credit_count <= credit_if_idle;
      credit_level <= level_if_idle;
    end
  end

  // Simulation can start from any state, so the checks wait for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // one source per cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(lane_take && (pop || live)));

endmodule
