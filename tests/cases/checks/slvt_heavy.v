// ----------------------------------------------------------------------------
// slvt_heavy.v  Netlist with two SLVT cells in five
// ----------------------------------------------------------------------------
module slvt_heavy (clk, a, y);
  input clk;
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \u_flop_0.q_reg  (.CLK(clk),
    .D(n2),
    .QN(y));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TIELOx1_ASAP7_75t_L u_tie_0 (.L());
endmodule
