module gating_ungated (clk_ic, hclk, scan_en, d, q);
  input clk_ic;
  input hclk;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire clk_buffered, clk_inverted, clk_ungated;
  wire gclk_live, gclk_live_buffered, gclk_tied, tie_high, enable, enable_n;
  wire [3:0] ungated_qn, gated_qn, tied_qn;
  wire hclk_qn;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk_ic), .Y(clk_buffered));
  INVx2_ASAP7_75t_R clock_inverter_a (.A(clk_buffered), .Y(clk_inverted));
  INVx2_ASAP7_75t_R clock_inverter_b (.A(clk_inverted), .Y(clk_ungated));

  DFFHQNx1_ASAP7_75t_R enable_reg (.D(d[0]), .CLK(clk_ungated), .QN(enable_n));
  INVx1_ASAP7_75t_R enable_inverter (.A(enable_n), .Y(enable));

  ICGx2_ASAP7_75t_R live_gate (.ENA(enable), .SE(scan_en), .CLK(clk_buffered), .GCLK(gclk_live));
  BUFx2_ASAP7_75t_R live_buffer (.A(gclk_live), .Y(gclk_live_buffered));

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  ICGx2_ASAP7_75t_R tied_gate (.ENA(tie_high), .SE(scan_en), .CLK(clk_ic), .GCLK(gclk_tied));

  DFFHQNx1_ASAP7_75t_R ungated_reg_0 (.D(d[0]), .CLK(clk_ungated), .QN(ungated_qn[0]));
  DFFHQNx1_ASAP7_75t_R ungated_reg_1 (.D(d[1]), .CLK(clk_ungated), .QN(ungated_qn[1]));
  DFFHQNx1_ASAP7_75t_R ungated_reg_2 (.D(d[2]), .CLK(clk_ic), .QN(ungated_qn[2]));
  DFFHQNx1_ASAP7_75t_R ungated_reg_3 (.D(d[3]), .CLK(clk_ic), .QN(ungated_qn[3]));

  DFFHQNx1_ASAP7_75t_R gated_reg_0 (.D(ungated_qn[0]), .CLK(gclk_live_buffered), .QN(gated_qn[0]));
  DFFHQNx1_ASAP7_75t_R gated_reg_1 (.D(ungated_qn[1]), .CLK(gclk_live_buffered), .QN(gated_qn[1]));
  DFFHQNx1_ASAP7_75t_R gated_reg_2 (.D(ungated_qn[2]), .CLK(gclk_live), .QN(gated_qn[2]));
  DFFHQNx1_ASAP7_75t_R gated_reg_3 (.D(ungated_qn[3]), .CLK(gclk_live), .QN(gated_qn[3]));

  DFFHQNx1_ASAP7_75t_R tied_reg_0 (.D(gated_qn[0]), .CLK(gclk_tied), .QN(tied_qn[0]));
  DFFHQNx1_ASAP7_75t_R tied_reg_1 (.D(gated_qn[1]), .CLK(gclk_tied), .QN(tied_qn[1]));

  DFFHQNx1_ASAP7_75t_R hclk_reg (.D(tied_qn[0]), .CLK(hclk), .QN(hclk_qn));

  assign q = {hclk_qn, tied_qn[1], gated_qn[3:2]};
endmodule
