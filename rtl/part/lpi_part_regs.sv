// ============================================================================
// lpi_part_regs.sv : partition configuration and status registers
// ============================================================================

module lpi_part_regs
  import lpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // configuration pins
  input  logic [CORES_PER_PART-1:0]      cfg_enable,
  output logic [CORES_PER_PART-1:0]      enable,

  // status from the ports and the slot tracker
  input  logic [CORES_PER_PART-1:0]      port_replay,
  input  logic [CORES_PER_PART-1:0]      port_credit_error,
  input  logic [NUM_SLOTS-1:0]           slot_drained,
  input  logic [NUM_SLOTS*VERSION_W-1:0] slot_version,

  // status pins
  output logic [CORES_PER_PART-1:0]      stat_replay,
  output logic [CORES_PER_PART-1:0]      stat_credit_err,
  output logic [NUM_SLOTS-1:0]           stat_drained,
  output logic [NUM_SLOTS*VERSION_W-1:0] stat_drained_version
);

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '1;
    end else begin
      enable <= cfg_enable;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_replay          <= '0;
      stat_credit_err      <= '0;
      stat_drained         <= '0;
      stat_drained_version <= '0;
    end else begin
      stat_replay          <= port_replay;
      stat_credit_err      <= port_credit_error;
      stat_drained         <= slot_drained;
      stat_drained_version <= slot_version;
    end
  end

endmodule
