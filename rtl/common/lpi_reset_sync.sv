// ============================================================================
// lpi_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module lpi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // scan bypass
  assign rst_sync_n = scan_mode ? rst_n : stage_second;

endmodule
