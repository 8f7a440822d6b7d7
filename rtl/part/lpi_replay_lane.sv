// ============================================================================
// lpi_replay_lane.sv : registered replay word beside the broadcast word
// ============================================================================

module lpi_replay_lane
  import lpi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // read under way
  input  logic [CORES_PER_PART-1:0] pending_mask,
  input  logic [SLOT_W-1:0]         pending_slot,
  input  logic [VERSION_W-1:0]      pending_version,
  input  logic [WORD_W-1:0]         pending_word,
  input  logic                      pending_last,
  input  logic [DATA_W-1:0]         read_data,
  input  logic [CORES_PER_PART-1:0] port_enabled,

  // lane
  output logic [CORES_PER_PART-1:0] lane_mask,
  output logic [SLOT_W-1:0]         lane_slot,
  output logic [VERSION_W-1:0]      lane_version,
  output logic [WORD_W-1:0]         lane_word,
  output logic                      lane_last,
  output logic [DATA_W-1:0]         lane_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_mask  <= '0;
    end else begin
      lane_mask  <= pending_mask & port_enabled;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot    <= pending_slot;
    lane_version <= pending_version;
    lane_word    <= pending_word;
    lane_last    <= pending_last;
    lane_data    <= read_data;
  end

endmodule
