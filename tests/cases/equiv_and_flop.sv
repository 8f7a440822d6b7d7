// ============================================================================
// equiv_and_flop.sv : registered AND for the equivalence case
// ============================================================================

module equiv_and_flop (
  input  logic clk,
  input  logic a,
  input  logic b,
  output logic y
);

  always_ff @(posedge clk) begin
    y <= a & b;
  end

endmodule
