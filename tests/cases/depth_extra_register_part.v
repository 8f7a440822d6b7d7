// ============================================================================
// depth_extra_register_part.v : partition with one register too many
// ============================================================================

module lpi_part(clk, scan_en, scan_in, scan_out, bc_in_data, bc_out_data, core_wdata);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [1:0] bc_in_data;
  output [1:0] bc_out_data;
  output [15:0] core_wdata;
  wire local_q;
  wire \u_fanout.extra_q ;
  wire gated_clk;
  wire lockup_q;
  wire [15:0] chain;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(bc_in_data[1]), .SE(scan_en), .GCLK(gated_clk));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(scan_in), .Q(lockup_q));
  DFFHQNx1_ASAP7_75t_R \u_station.out_data[0]$_DFF_P_  (.CLK(clk), .D(bc_in_data[0]), .QN(bc_out_data[0]));
  DFFHQNx1_ASAP7_75t_R \u_station.out_data[1]$_DFF_P_  (.CLK(clk), .D(bc_in_data[1]), .QN(bc_out_data[1]));
  DFFHQNx1_ASAP7_75t_L \u_station.local_data[0]$_DFF_P_  (.CLK(clk), .D(bc_in_data[0]), .QN(local_q));

  // the register that breaks the count
  DFFHQNx2_ASAP7_75t_R \u_fanout.extra_q$_DFF_P_  (.CLK(gated_clk), .D(local_q), .QN(\u_fanout.extra_q ));

  SDFHx1_ASAP7_75t_R \g_port[0].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(lockup_q), .QN(chain[0]));
  SDFHx1_ASAP7_75t_R \g_port[1].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[0]), .QN(chain[1]));
  SDFHx1_ASAP7_75t_R \g_port[2].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[1]), .QN(chain[2]));
  SDFHx1_ASAP7_75t_R \g_port[3].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[2]), .QN(chain[3]));
  SDFHx1_ASAP7_75t_R \g_port[4].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[3]), .QN(chain[4]));
  SDFHx1_ASAP7_75t_R \g_port[5].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[4]), .QN(chain[5]));
  SDFHx1_ASAP7_75t_R \g_port[6].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[5]), .QN(chain[6]));
  SDFHx1_ASAP7_75t_R \g_port[7].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[6]), .QN(chain[7]));
  SDFHx1_ASAP7_75t_R \g_port[8].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[7]), .QN(chain[8]));
  SDFHx1_ASAP7_75t_R \g_port[9].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[8]), .QN(chain[9]));
  SDFHx1_ASAP7_75t_R \g_port[10].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[9]), .QN(chain[10]));
  SDFHx1_ASAP7_75t_R \g_port[11].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[10]), .QN(chain[11]));
  SDFHx1_ASAP7_75t_R \g_port[12].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[11]), .QN(chain[12]));
  SDFHx1_ASAP7_75t_R \g_port[13].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[12]), .QN(chain[13]));
  SDFHx1_ASAP7_75t_R \g_port[14].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[13]), .QN(chain[14]));
  SDFHx1_ASAP7_75t_R \g_port[15].u_port.core_wdata[0]$_DFF_P_  (.CLK(clk), .D(\u_fanout.extra_q ), .SE(scan_en), .SI(chain[14]), .QN(chain[15]));
  assign core_wdata = chain;
  assign scan_out = chain[15];
endmodule
