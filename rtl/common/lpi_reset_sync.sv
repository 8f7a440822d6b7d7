// ============================================================================
// lpi_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

// Both edges of rst_n are synchronized. The design's flops take a synchronous
// reset, so an output that fell as soon as rst_n fell would reach their data
// inputs at any time within the cycle.

module lpi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= rst_n;
    stage_second <= stage_first;
  end

  // scan bypass
  assign rst_sync_n = scan_mode ? rst_n : stage_second;

endmodule
