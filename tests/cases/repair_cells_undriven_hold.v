// ============================================================================
// repair_cells_undriven_hold.v : hold buffer on a net without driver
// ============================================================================

module repair_case (clk, a, y);
  input clk;
  input a;
  output y;
  wire a_held;
  wire orphan;
  wire orphan_held;
  wire q_first;
  wire q_second;
  wire q_buffered;

  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(a_held));
  BUFx2_ASAP7_75t_R hold2 (.A(orphan), .Y(orphan_held));
  DFFHQNx1_ASAP7_75t_R \first_q$_DFF_P_  (.CLK(clk), .D(a_held), .QN(q_first));
  DFFHQNx1_ASAP7_75t_R \second_q$_DFF_P_  (.CLK(clk), .D(orphan_held), .QN(q_second));
  BUFx4_ASAP7_75t_R rebuffer1 (.A(q_first), .Y(q_buffered));
  AND2x2_ASAP7_75t_R _101_ (.A(q_buffered), .B(q_second), .Y(y));
endmodule
