// ============================================================================
// lpi_pass_station.sv : one register stage of the host bus
// ============================================================================

module lpi_pass_station (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic [14:0]  in_tag,
  output logic [511:0] out_data,
  output logic         out_valid,
  output logic [14:0]  out_tag
);

  // The host bus belongs to another team and is never reset here.
  always_ff @(posedge clk) begin
    out_data  <= in_data;
    out_valid <= in_valid;
    out_tag   <= in_tag;
  end

endmodule
