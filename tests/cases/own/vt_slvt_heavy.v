module vt_slvt_heavy (clk_ic, a, b, y);
  input clk_ic;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, qn;
  wire [127:0] rd_out;

  NAND2xp5_ASAP7_75t_SL nand_0 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL inv_0 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL nor_0 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL buf_0 (.A(n3), .Y(n4));
  XOR2xp5_ASAP7_75t_SL xor_0 (.A(n4), .B(b), .Y(n5));
  AND2x2_ASAP7_75t_SL and_0 (.A(n5), .B(a), .Y(n6));
  OR2x2_ASAP7_75t_L or_0 (.A(n6), .B(b), .Y(n7));
  DFFHQNx1_ASAP7_75t_L out_reg (.D(n7), .CLK(clk_ic), .QN(qn));
  INVx1_ASAP7_75t_R out_inv (.A(qn), .Y(y));

  fakeram_256x128 macro_0 (.clk(clk_ic), .ce_in(a), .we_in(b), .rd_out(rd_out));
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLER_ASAP7_75t_R fill_0 ();
  DECAPx4_ASAP7_75t_R decap_0 ();
endmodule
