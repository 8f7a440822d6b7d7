// ============================================================================
// flat_timing_unannotated_top.v : top with a net missing from its SPEF
// ============================================================================

module socorro_lpi(clk, bc_in, spare_in, bc_out);
  input clk;
  input bc_in;
  input spare_in;
  output bc_out;
  wire east0;
  wire band_out;

  lpi_part u_part0 (.clk(clk), .bc_in(bc_in), .bc_out(east0));
  BUFx2_ASAP7_75t_R band_drive (.A(east0), .Y(band_out));
  lpi_part u_part1 (.clk(clk), .bc_in(band_out), .bc_out(bc_out));
endmodule
