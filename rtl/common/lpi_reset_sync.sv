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
  // The multiplexer is built from kit cells, so that synthesis cannot add a
  // consensus term from rst_n that case analysis on scan_mode leaves open.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (stage_second),
    .Y  (rst_sync_n)
  );

endmodule
