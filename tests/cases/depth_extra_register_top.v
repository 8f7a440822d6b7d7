// ============================================================================
// depth_extra_register_top.v : small top for the broadcast depth check
// ============================================================================

module socorro_lpi(clk, scan_en, scan_in, scan_out, core_wdata);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  output [63:0] core_wdata;
  wire [255:0] rd_lo;
  wire [255:0] rd_hi;
  wire [1:0] bc0;
  wire [1:0] bc1;
  wire [1:0] bc2;
  wire [1:0] bc3;
  wire root_d;
  wire root_q;
  wire scan0;
  wire scan1;
  wire scan2;
  wire scan3;

  fakeram7_256x256 \u_staging.u_stage_lo.u_macro  (
    .clk(clk),
    .rd_out(rd_lo),
    .ce_in(1'b1),
    .we_in(1'b0));
  fakeram7_256x256 \u_staging.u_stage_hi.u_macro  (
    .clk(clk),
    .rd_out(rd_hi),
    .ce_in(1'b1),
    .we_in(1'b0));
  AO22x1_ASAP7_75t_R \u_bcast_root._10_  (.A1(rd_lo[0]), .A2(scan_en), .B1(rd_hi[128]), .B2(scan_in), .Y(root_d));
  SDFHx1_ASAP7_75t_SL \u_bcast_root.bc_data_q[0]$_DFF_P_  (.CLK(clk), .D(root_d), .SE(scan_en), .SI(scan_in), .QN(root_q));

  lpi_part u_part0 (.clk(clk), .scan_en(scan_en), .scan_in(root_q), .scan_out(scan0),
    .bc_in_data({ root_d, root_q }), .bc_out_data(bc0), .core_wdata({ core_wdata[15:1], core_wdata[0] }));
  lpi_part u_part1 (.clk(clk), .scan_en(scan_en), .scan_in(scan0), .scan_out(scan1),
    .bc_in_data(bc0), .bc_out_data(bc1), .core_wdata(core_wdata[31:16]));
  lpi_part u_part2 (.clk(clk), .scan_en(scan_en), .scan_in(scan1), .scan_out(scan2),
    .bc_in_data(bc1), .bc_out_data(bc2), .core_wdata(core_wdata[47:32]));
  lpi_part u_part3 (.clk(clk), .scan_en(scan_en), .scan_in(scan2), .scan_out(scan3),
    .bc_in_data(bc2), .bc_out_data(bc3), .core_wdata(core_wdata[63:48]));
  assign scan_out = scan3;
endmodule
