module clock_late_sink (clk_ic, scan_en, enable, d, q);
  input clk_ic;
  input scan_en;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clk_root, gclk_early, gclk_late;
  wire delay_1, delay_2, delay_3, delay_4, delay_5, delay_6, delay_7, delay_8;
  wire [3:0] qn;
  wire [127:0] rd_out;

  BUFx4_ASAP7_75t_R root_buffer (.A(clk_ic), .Y(clk_root));

  ICGx2_ASAP7_75t_R early_gate (.ENA(enable), .SE(scan_en), .CLK(clk_root), .GCLK(gclk_early));
  DFFHQNx1_ASAP7_75t_R early_reg_0 (.D(d[0]), .CLK(gclk_early), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R early_reg_1 (.D(d[1]), .CLK(gclk_early), .QN(qn[1]));
  fakeram_256x128 macro_0 (.clk(gclk_early), .ce_in(enable), .we_in(d[0]), .rd_out(rd_out));

  HB4xp67_ASAP7_75t_R trunk_delay_1 (.A(clk_root), .Y(delay_1));
  HB4xp67_ASAP7_75t_R trunk_delay_2 (.A(delay_1), .Y(delay_2));
  HB4xp67_ASAP7_75t_R trunk_delay_3 (.A(delay_2), .Y(delay_3));
  HB4xp67_ASAP7_75t_R trunk_delay_4 (.A(delay_3), .Y(delay_4));
  HB4xp67_ASAP7_75t_R trunk_delay_5 (.A(delay_4), .Y(delay_5));
  HB4xp67_ASAP7_75t_R trunk_delay_6 (.A(delay_5), .Y(delay_6));
  ICGx2_ASAP7_75t_R late_gate (.ENA(enable), .SE(scan_en), .CLK(delay_6), .GCLK(gclk_late));
  HB4xp67_ASAP7_75t_R leaf_delay_7 (.A(gclk_late), .Y(delay_7));
  HB4xp67_ASAP7_75t_R leaf_delay_8 (.A(delay_7), .Y(delay_8));
  DFFHQNx1_ASAP7_75t_R late_reg_2 (.D(d[2]), .CLK(delay_8), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R late_reg_3 (.D(d[3]), .CLK(delay_8), .QN(qn[3]));

  assign q = qn;
endmodule
