// ============================================================================
// equiv_and_flop_synth.v : hand-made gate netlist of the registered AND
// ============================================================================

module equiv_and_flop (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire gate_out;
  wire held_qn;

  AND2x2_ASAP7_75t_R gate (.A(a), .B(b), .Y(gate_out));
  DFFHQNx1_ASAP7_75t_R \y$_DFF_P_ (.CLK(clk), .D(gate_out), .QN(held_qn));
  INVx1_ASAP7_75t_R drive (.A(held_qn), .Y(y));
endmodule
