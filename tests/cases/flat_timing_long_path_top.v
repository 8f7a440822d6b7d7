// ============================================================================
// flat_timing_long_path_top.v : top with a slow path between partitions
// ============================================================================

module socorro_lpi(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire east0;
  wire \u_band.slow[0] ;
  wire \u_band.slow[1] ;
  wire \u_band.slow[2] ;
  wire \u_band.slow[3] ;
  wire \u_band.slow[4] ;
  wire \u_band.slow[5] ;
  wire \u_band.slow[6] ;
  wire \u_band.slow[7] ;
  wire \u_band.slow[8] ;
  wire \u_band.slow[9] ;
  wire \u_band.slow[10] ;
  wire \u_band.slow[11] ;
  wire \u_band.slow[12] ;
  wire \u_band.slow[13] ;
  wire \u_band.slow[14] ;
  wire \u_band.slow[15] ;
  wire \u_band.slow[16] ;
  wire \u_band.slow[17] ;
  wire \u_band.slow[18] ;
  wire \u_band.slow[19] ;
  wire \u_band.slow[20] ;
  wire \u_band.slow[21] ;
  wire \u_band.slow[22] ;
  wire \u_band.slow[23] ;

  lpi_part u_part0 (.clk(clk), .bc_in(data_in), .bc_out(east0));
  AO21x1_ASAP7_75t_R \u_band.stage[0]  (.A1(east0), .A2(1'b1), .B(east0), .Y(\u_band.slow[0] ));
  AO21x1_ASAP7_75t_R \u_band.stage[1]  (.A1(\u_band.slow[0] ), .A2(1'b1), .B(\u_band.slow[0] ), .Y(\u_band.slow[1] ));
  AO21x1_ASAP7_75t_R \u_band.stage[2]  (.A1(\u_band.slow[1] ), .A2(1'b1), .B(\u_band.slow[1] ), .Y(\u_band.slow[2] ));
  AO21x1_ASAP7_75t_R \u_band.stage[3]  (.A1(\u_band.slow[2] ), .A2(1'b1), .B(\u_band.slow[2] ), .Y(\u_band.slow[3] ));
  AO21x1_ASAP7_75t_R \u_band.stage[4]  (.A1(\u_band.slow[3] ), .A2(1'b1), .B(\u_band.slow[3] ), .Y(\u_band.slow[4] ));
  AO21x1_ASAP7_75t_R \u_band.stage[5]  (.A1(\u_band.slow[4] ), .A2(1'b1), .B(\u_band.slow[4] ), .Y(\u_band.slow[5] ));
  AO21x1_ASAP7_75t_R \u_band.stage[6]  (.A1(\u_band.slow[5] ), .A2(1'b1), .B(\u_band.slow[5] ), .Y(\u_band.slow[6] ));
  AO21x1_ASAP7_75t_R \u_band.stage[7]  (.A1(\u_band.slow[6] ), .A2(1'b1), .B(\u_band.slow[6] ), .Y(\u_band.slow[7] ));
  AO21x1_ASAP7_75t_R \u_band.stage[8]  (.A1(\u_band.slow[7] ), .A2(1'b1), .B(\u_band.slow[7] ), .Y(\u_band.slow[8] ));
  AO21x1_ASAP7_75t_R \u_band.stage[9]  (.A1(\u_band.slow[8] ), .A2(1'b1), .B(\u_band.slow[8] ), .Y(\u_band.slow[9] ));
  AO21x1_ASAP7_75t_R \u_band.stage[10]  (.A1(\u_band.slow[9] ), .A2(1'b1), .B(\u_band.slow[9] ), .Y(\u_band.slow[10] ));
  AO21x1_ASAP7_75t_R \u_band.stage[11]  (.A1(\u_band.slow[10] ), .A2(1'b1), .B(\u_band.slow[10] ), .Y(\u_band.slow[11] ));
  AO21x1_ASAP7_75t_R \u_band.stage[12]  (.A1(\u_band.slow[11] ), .A2(1'b1), .B(\u_band.slow[11] ), .Y(\u_band.slow[12] ));
  AO21x1_ASAP7_75t_R \u_band.stage[13]  (.A1(\u_band.slow[12] ), .A2(1'b1), .B(\u_band.slow[12] ), .Y(\u_band.slow[13] ));
  AO21x1_ASAP7_75t_R \u_band.stage[14]  (.A1(\u_band.slow[13] ), .A2(1'b1), .B(\u_band.slow[13] ), .Y(\u_band.slow[14] ));
  AO21x1_ASAP7_75t_R \u_band.stage[15]  (.A1(\u_band.slow[14] ), .A2(1'b1), .B(\u_band.slow[14] ), .Y(\u_band.slow[15] ));
  AO21x1_ASAP7_75t_R \u_band.stage[16]  (.A1(\u_band.slow[15] ), .A2(1'b1), .B(\u_band.slow[15] ), .Y(\u_band.slow[16] ));
  AO21x1_ASAP7_75t_R \u_band.stage[17]  (.A1(\u_band.slow[16] ), .A2(1'b1), .B(\u_band.slow[16] ), .Y(\u_band.slow[17] ));
  AO21x1_ASAP7_75t_R \u_band.stage[18]  (.A1(\u_band.slow[17] ), .A2(1'b1), .B(\u_band.slow[17] ), .Y(\u_band.slow[18] ));
  AO21x1_ASAP7_75t_R \u_band.stage[19]  (.A1(\u_band.slow[18] ), .A2(1'b1), .B(\u_band.slow[18] ), .Y(\u_band.slow[19] ));
  AO21x1_ASAP7_75t_R \u_band.stage[20]  (.A1(\u_band.slow[19] ), .A2(1'b1), .B(\u_band.slow[19] ), .Y(\u_band.slow[20] ));
  AO21x1_ASAP7_75t_R \u_band.stage[21]  (.A1(\u_band.slow[20] ), .A2(1'b1), .B(\u_band.slow[20] ), .Y(\u_band.slow[21] ));
  AO21x1_ASAP7_75t_R \u_band.stage[22]  (.A1(\u_band.slow[21] ), .A2(1'b1), .B(\u_band.slow[21] ), .Y(\u_band.slow[22] ));
  AO21x1_ASAP7_75t_R \u_band.stage[23]  (.A1(\u_band.slow[22] ), .A2(1'b1), .B(\u_band.slow[22] ), .Y(\u_band.slow[23] ));
  lpi_part u_part1 (.clk(clk), .bc_in(\u_band.slow[23] ), .bc_out(data_out));
endmodule
