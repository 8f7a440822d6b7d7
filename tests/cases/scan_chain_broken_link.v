// ============================================================================
// scan_chain_broken_link.v : partition whose chain 5 loses its second link
// ============================================================================

module lpi_part(clk, rst_n, scan_en, scan_in, scan_out, bc_in_valid);
  input clk;
  input rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input bc_in_valid;
  wire gated_clk;
  wire [3:0] \chain_0_link ;
  wire [3:0] \chain_1_link ;
  wire [3:0] \chain_2_link ;
  wire [3:0] \chain_3_link ;
  wire [3:0] \chain_4_link ;
  wire [3:0] \chain_5_link ;
  wire [3:0] \chain_6_link ;
  wire [3:0] \chain_7_link ;
  wire [3:0] \chain_8_link ;
  wire [3:0] \chain_9_link ;
  wire [3:0] \chain_10_link ;
  wire [3:0] \chain_11_link ;
  wire [3:0] \chain_12_link ;
  wire [3:0] \chain_13_link ;
  wire [3:0] \chain_14_link ;
  wire [3:0] \chain_15_link ;

  ICGx1_ASAP7_75t_R \u_mirror.u_gate.u_icg  (.CLK(clk), .ENA(bc_in_valid), .SE(scan_en), .GCLK(gated_clk));

  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(scan_in[0]), .Q(\chain_0_link [0]));
  SDFHx1_ASAP7_75t_R \g_port[0].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_0_link [0]), .QN(\chain_0_link [1]));
  SDFHx1_ASAP7_75t_L \g_port[0].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_0_link [1]), .QN(\chain_0_link [2]));
  SDFHx1_ASAP7_75t_SL \g_port[0].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_0_link [2]), .QN(\chain_0_link [3]));
  INVx1_ASAP7_75t_R scan_end_0 (.A(\chain_0_link [3]), .Y(scan_out[0]));

  DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk), .D(scan_in[1]), .Q(\chain_1_link [0]));
  SDFHx1_ASAP7_75t_L \g_port[1].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_1_link [0]), .QN(\chain_1_link [1]));
  SDFHx1_ASAP7_75t_SL \g_port[1].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_1_link [1]), .QN(\chain_1_link [2]));
  SDFHx1_ASAP7_75t_R \g_port[1].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_1_link [2]), .QN(\chain_1_link [3]));
  INVx1_ASAP7_75t_R scan_end_1 (.A(\chain_1_link [3]), .Y(scan_out[1]));

  DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(clk), .D(scan_in[2]), .Q(\chain_2_link [0]));
  SDFHx1_ASAP7_75t_SL \g_port[2].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_2_link [0]), .QN(\chain_2_link [1]));
  SDFHx1_ASAP7_75t_R \g_port[2].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_2_link [1]), .QN(\chain_2_link [2]));
  SDFHx1_ASAP7_75t_L \g_port[2].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_2_link [2]), .QN(\chain_2_link [3]));
  INVx1_ASAP7_75t_R scan_end_2 (.A(\chain_2_link [3]), .Y(scan_out[2]));

  DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(clk), .D(scan_in[3]), .Q(\chain_3_link [0]));
  SDFHx1_ASAP7_75t_R \g_port[3].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_3_link [0]), .QN(\chain_3_link [1]));
  SDFHx1_ASAP7_75t_L \g_port[3].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_3_link [1]), .QN(\chain_3_link [2]));
  SDFHx1_ASAP7_75t_SL \g_port[3].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_3_link [2]), .QN(\chain_3_link [3]));
  INVx1_ASAP7_75t_R scan_end_3 (.A(\chain_3_link [3]), .Y(scan_out[3]));

  DLLx1_ASAP7_75t_R scan_lockup_4 (.CLK(clk), .D(scan_in[4]), .Q(\chain_4_link [0]));
  SDFHx1_ASAP7_75t_L \g_port[4].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_4_link [0]), .QN(\chain_4_link [1]));
  SDFHx1_ASAP7_75t_SL \g_port[4].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_4_link [1]), .QN(\chain_4_link [2]));
  SDFHx1_ASAP7_75t_R \g_port[4].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_4_link [2]), .QN(\chain_4_link [3]));
  INVx1_ASAP7_75t_R scan_end_4 (.A(\chain_4_link [3]), .Y(scan_out[4]));

  DLLx1_ASAP7_75t_R scan_lockup_5 (.CLK(clk), .D(scan_in[5]), .Q(\chain_5_link [0]));
  SDFHx1_ASAP7_75t_SL \g_port[5].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_5_link [0]), .QN(\chain_5_link [1]));
  SDFHx1_ASAP7_75t_R \g_port[5].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(1'b0), .QN(\chain_5_link [2]));
  SDFHx1_ASAP7_75t_L \g_port[5].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_5_link [2]), .QN(\chain_5_link [3]));
  INVx1_ASAP7_75t_R scan_end_5 (.A(\chain_5_link [3]), .Y(scan_out[5]));

  DLLx1_ASAP7_75t_R scan_lockup_6 (.CLK(clk), .D(scan_in[6]), .Q(\chain_6_link [0]));
  SDFHx1_ASAP7_75t_R \g_port[6].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_6_link [0]), .QN(\chain_6_link [1]));
  SDFHx1_ASAP7_75t_L \g_port[6].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_6_link [1]), .QN(\chain_6_link [2]));
  SDFHx1_ASAP7_75t_SL \g_port[6].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_6_link [2]), .QN(\chain_6_link [3]));
  INVx1_ASAP7_75t_R scan_end_6 (.A(\chain_6_link [3]), .Y(scan_out[6]));

  DLLx1_ASAP7_75t_R scan_lockup_7 (.CLK(clk), .D(scan_in[7]), .Q(\chain_7_link [0]));
  SDFHx1_ASAP7_75t_L \g_port[7].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_7_link [0]), .QN(\chain_7_link [1]));
  SDFHx1_ASAP7_75t_SL \g_port[7].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_7_link [1]), .QN(\chain_7_link [2]));
  SDFHx1_ASAP7_75t_R \g_port[7].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_7_link [2]), .QN(\chain_7_link [3]));
  INVx1_ASAP7_75t_R scan_end_7 (.A(\chain_7_link [3]), .Y(scan_out[7]));

  DLLx1_ASAP7_75t_R scan_lockup_8 (.CLK(clk), .D(scan_in[8]), .Q(\chain_8_link [0]));
  SDFHx1_ASAP7_75t_SL \g_port[8].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_8_link [0]), .QN(\chain_8_link [1]));
  SDFHx1_ASAP7_75t_R \g_port[8].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_8_link [1]), .QN(\chain_8_link [2]));
  SDFHx1_ASAP7_75t_L \g_port[8].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_8_link [2]), .QN(\chain_8_link [3]));
  INVx1_ASAP7_75t_R scan_end_8 (.A(\chain_8_link [3]), .Y(scan_out[8]));

  DLLx1_ASAP7_75t_R scan_lockup_9 (.CLK(clk), .D(scan_in[9]), .Q(\chain_9_link [0]));
  SDFHx1_ASAP7_75t_R \g_port[9].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_9_link [0]), .QN(\chain_9_link [1]));
  SDFHx1_ASAP7_75t_L \g_port[9].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_9_link [1]), .QN(\chain_9_link [2]));
  SDFHx1_ASAP7_75t_SL \g_port[9].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_9_link [2]), .QN(\chain_9_link [3]));
  INVx1_ASAP7_75t_R scan_end_9 (.A(\chain_9_link [3]), .Y(scan_out[9]));

  DLLx1_ASAP7_75t_R scan_lockup_10 (.CLK(clk), .D(scan_in[10]), .Q(\chain_10_link [0]));
  SDFHx1_ASAP7_75t_L \g_port[10].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_10_link [0]), .QN(\chain_10_link [1]));
  SDFHx1_ASAP7_75t_SL \g_port[10].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_10_link [1]), .QN(\chain_10_link [2]));
  SDFHx1_ASAP7_75t_R \g_port[10].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_10_link [2]), .QN(\chain_10_link [3]));
  INVx1_ASAP7_75t_R scan_end_10 (.A(\chain_10_link [3]), .Y(scan_out[10]));

  DLLx1_ASAP7_75t_R scan_lockup_11 (.CLK(clk), .D(scan_in[11]), .Q(\chain_11_link [0]));
  SDFHx1_ASAP7_75t_SL \g_port[11].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_11_link [0]), .QN(\chain_11_link [1]));
  SDFHx1_ASAP7_75t_R \g_port[11].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_11_link [1]), .QN(\chain_11_link [2]));
  SDFHx1_ASAP7_75t_L \g_port[11].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_11_link [2]), .QN(\chain_11_link [3]));
  INVx1_ASAP7_75t_R scan_end_11 (.A(\chain_11_link [3]), .Y(scan_out[11]));

  DLLx1_ASAP7_75t_R scan_lockup_12 (.CLK(clk), .D(scan_in[12]), .Q(\chain_12_link [0]));
  SDFHx1_ASAP7_75t_R \g_port[12].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_12_link [0]), .QN(\chain_12_link [1]));
  SDFHx1_ASAP7_75t_L \g_port[12].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_12_link [1]), .QN(\chain_12_link [2]));
  SDFHx1_ASAP7_75t_SL \g_port[12].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_12_link [2]), .QN(\chain_12_link [3]));
  INVx1_ASAP7_75t_R scan_end_12 (.A(\chain_12_link [3]), .Y(scan_out[12]));

  DLLx1_ASAP7_75t_R scan_lockup_13 (.CLK(clk), .D(scan_in[13]), .Q(\chain_13_link [0]));
  SDFHx1_ASAP7_75t_L \g_port[13].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_13_link [0]), .QN(\chain_13_link [1]));
  SDFHx1_ASAP7_75t_SL \g_port[13].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_13_link [1]), .QN(\chain_13_link [2]));
  SDFHx1_ASAP7_75t_R \g_port[13].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_13_link [2]), .QN(\chain_13_link [3]));
  INVx1_ASAP7_75t_R scan_end_13 (.A(\chain_13_link [3]), .Y(scan_out[13]));

  DLLx1_ASAP7_75t_R scan_lockup_14 (.CLK(clk), .D(scan_in[14]), .Q(\chain_14_link [0]));
  SDFHx1_ASAP7_75t_SL \g_port[14].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_14_link [0]), .QN(\chain_14_link [1]));
  SDFHx1_ASAP7_75t_R \g_port[14].u_port.core_wdata[1]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_14_link [1]), .QN(\chain_14_link [2]));
  SDFHx1_ASAP7_75t_L \g_port[14].u_port.core_wdata[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_14_link [2]), .QN(\chain_14_link [3]));
  INVx1_ASAP7_75t_R scan_end_14 (.A(\chain_14_link [3]), .Y(scan_out[14]));

  DLLx1_ASAP7_75t_R scan_lockup_15 (.CLK(clk), .D(scan_in[15]), .Q(\chain_15_link [0]));
  SDFHx1_ASAP7_75t_R \g_port[15].u_port.core_wdata[0]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_15_link [0]), .QN(\chain_15_link [1]));
  SDFHx1_ASAP7_75t_L \g_port[15].u_port.core_wdata[1]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\chain_15_link [1]), .QN(\chain_15_link [2]));
  SDFHx1_ASAP7_75t_SL \g_port[15].u_port.core_wdata[2]$_DFF_P_  (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(\chain_15_link [2]), .QN(\chain_15_link [3]));
  INVx1_ASAP7_75t_R scan_end_15 (.A(\chain_15_link [3]), .Y(scan_out[15]));
endmodule
