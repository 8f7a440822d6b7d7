// ============================================================================
// flat_timing_unannotated_part.v : partition with one station register
// ============================================================================

module lpi_part(clk, bc_in, bc_out);
  input clk;
  input bc_in;
  output bc_out;
  wire station_q;

  DFFHQNx1_ASAP7_75t_R station (.CLK(clk), .D(bc_in), .QN(station_q));
  BUFx2_ASAP7_75t_R drive (.A(station_q), .Y(bc_out));
endmodule
