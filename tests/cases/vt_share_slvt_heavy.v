// Netlist with too many SLVT cells

module vt_share_slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_L u_fill ();
endmodule
