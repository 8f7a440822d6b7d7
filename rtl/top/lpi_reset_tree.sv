// ============================================================================
// lpi_reset_tree.sv : reset pipelines to the top and partitions
// ============================================================================

module lpi_reset_tree
  import lpi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  output logic                 top_reset_n,
  output logic                 port_reset_n,
  output logic [NUM_PARTS-1:0] part_reset_n
);

  logic [NUM_PARTS-1:0] part_stage_near;
  logic [NUM_PARTS-1:0] part_stage_far;

  // top fan-out stage
  always_ff @(posedge clk) begin
    top_reset_n <= rst_sync_n;
  end

  // The handshake outputs towards masters that keep running fall one edge
  // before the logic behind them takes reset, from the synchronizer itself,
  // and rise no earlier than that logic leaves reset.
  assign port_reset_n = rst_sync_n & top_reset_n;

  // Each partition gets its own pair of stages so that every partition leaves
  // reset at the same edge and the placer can spread them along the south band.
  always_ff @(posedge clk) begin
    part_stage_near <= {NUM_PARTS{rst_sync_n}};
    part_stage_far  <= part_stage_near;
  end

  assign part_reset_n = part_stage_far;

endmodule
