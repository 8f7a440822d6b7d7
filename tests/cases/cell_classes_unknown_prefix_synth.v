// ============================================================================
// cell_classes_unknown_prefix_synth.v : gate netlist of a small registered NAND
// ============================================================================

module cell_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_R _101_ (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \y_q$_DFF_P_  (.CLK(clk), .D(n1), .QN(y));
endmodule
