module scan_shift_chains (clk_ic, hclk, clk_aon, rst_ic_n, hresetn, rst_aon_n, scan_en, enable, d, scan_in, scan_out);
  input clk_ic;
  input hclk;
  input clk_aon;
  input rst_ic_n;
  input hresetn;
  input rst_aon_n;
  input scan_en;
  input enable;
  input d;
  input [9:0] scan_in;
  output [9:0] scan_out;
  wire clk_root, clk_inverted, clk_north, gclk_bank, gclk_north, gclk_north_buffered;
  wire enable_bank, tie_high, reset_qn, se_buffered, hold_0, inverted_1, function_0;
  wire [2:0] qn_0;
  wire [1:0] qn_1;
  wire qn_2;
  wire [1:0] qn_3;
  wire qn_4;
  wire [1:0] qn_5;
  wire qn_6;
  wire [2:0] qn_7;
  wire [1:0] qn_8;
  wire qn_9;

  // CLOCKS
  BUFx4_ASAP7_75t_R clock_root (.A(clk_ic),
    .Y(clk_root));
  INVx2_ASAP7_75t_SL clock_inverter_a (.A(clk_root),
    .Y(clk_inverted));
  INVx2_ASAP7_75t_SL clock_inverter_b (.A(clk_inverted),
    .Y(clk_north));
  ICGx2_ASAP7_75t_R bank_gate (.CLK(clk_root),
    .ENA(enable_bank),
    .GCLK(gclk_bank),
    .SE(se_buffered));
  ICGx2_ASAP7_75t_R north_gate (.CLK(clk_north),
    .ENA(1'b0),
    .GCLK(gclk_north),
    .SE(scan_en));
  BUFx2_ASAP7_75t_R north_leaf (.A(gclk_north),
    .Y(gclk_north_buffered));
  BUFx2_ASAP7_75t_L scan_enable_buffer (.A(scan_en),
    .Y(se_buffered));

  // RESET SYNCHRONIZER AND FUNCTION
  TIEHIx1_ASAP7_75t_R tie_high_cell (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_L reset_sync (.CLK(clk_root),
    .D(tie_high),
    .QN(reset_qn),
    .RESETN(rst_ic_n),
    .SETN(tie_high));
  NAND2xp5_ASAP7_75t_R enable_nand (.A(enable),
    .B(reset_qn),
    .Y(enable_bank));
  NAND2xp5_ASAP7_75t_R function_nand (.A(d),
    .B(qn_7[2]),
    .Y(function_0));

  // CHAIN 0, BANK GATE, HOLD BUFFER
  SDFHx1_ASAP7_75t_R chain_0_0 (.CLK(gclk_bank),
    .D(function_0),
    .QN(qn_0[0]),
    .SE(se_buffered),
    .SI(scan_in[0]));
  HB1xp67_ASAP7_75t_R hold_buffer_0 (.A(qn_0[0]),
    .Y(hold_0));
  SDFHx2_ASAP7_75t_L chain_0_1 (.CLK(gclk_bank),
    .D(qn_0[0]),
    .QN(qn_0[1]),
    .SE(se_buffered),
    .SI(hold_0));
  SDFHx1_ASAP7_75t_R chain_0_2 (.CLK(gclk_bank),
    .D(d),
    .QN(qn_0[2]),
    .SE(se_buffered),
    .SI(qn_0[1]));

  // CHAIN 1, INVERTED LINK
  SDFHx1_ASAP7_75t_SL chain_1_0 (.CLK(gclk_bank),
    .D(enable),
    .QN(qn_1[0]),
    .SE(se_buffered),
    .SI(scan_in[1]));
  INVx1_ASAP7_75t_R link_inverter_1 (.A(qn_1[0]),
    .Y(inverted_1));
  SDFHx1_ASAP7_75t_R chain_1_1 (.CLK(gclk_bank),
    .D(qn_0[2]),
    .QN(qn_1[1]),
    .SE(se_buffered),
    .SI(inverted_1));

  // CHAINS 2 AND 3
  SDFHx1_ASAP7_75t_R chain_2_0 (.CLK(gclk_bank),
    .D(qn_1[1]),
    .QN(qn_2),
    .SE(se_buffered),
    .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R chain_3_0 (.CLK(gclk_bank),
    .D(qn_2),
    .QN(qn_3[0]),
    .SE(se_buffered),
    .SI(scan_in[3]));
  SDFHx1_ASAP7_75t_R chain_3_1 (.CLK(gclk_bank),
    .D(function_0),
    .QN(qn_3[1]),
    .SE(se_buffered),
    .SI(qn_3[0]));

  // CHAINS 4 TO 6, NORTH GATE
  SDFHx1_ASAP7_75t_R chain_4_0 (.CLK(gclk_north_buffered),
    .D(d),
    .QN(qn_4),
    .SE(scan_en),
    .SI(scan_in[4]));
  SDFHx1_ASAP7_75t_R chain_5_0 (.CLK(gclk_north),
    .D(qn_4),
    .QN(qn_5[0]),
    .SE(scan_en),
    .SI(scan_in[5]));
  SDFHx1_ASAP7_75t_R chain_5_1 (.CLK(gclk_north_buffered),
    .D(qn_5[0]),
    .QN(qn_5[1]),
    .SE(scan_en),
    .SI(qn_5[0]));
  SDFHx1_ASAP7_75t_R chain_6_0 (.CLK(gclk_north_buffered),
    .D(enable),
    .QN(qn_6),
    .SE(scan_en),
    .SI(scan_in[6]));

  // CHAIN 7, UNGATED
  SDFHx1_ASAP7_75t_R chain_7_0 (.CLK(clk_root),
    .D(qn_6),
    .QN(qn_7[0]),
    .SE(scan_en),
    .SI(scan_in[7]));
  SDFHx1_ASAP7_75t_R chain_7_1 (.CLK(clk_root),
    .D(qn_7[0]),
    .QN(qn_7[1]),
    .SE(scan_en),
    .SI(qn_7[0]));
  SDFHx1_ASAP7_75t_R chain_7_2 (.CLK(clk_root),
    .D(qn_7[1]),
    .QN(qn_7[2]),
    .SE(scan_en),
    .SI(qn_7[1]));

  // CHAINS 8 AND 9
  SDFHx1_ASAP7_75t_R chain_8_0 (.CLK(hclk),
    .D(d),
    .QN(qn_8[0]),
    .SE(scan_en),
    .SI(scan_in[8]));
  SDFHx1_ASAP7_75t_R chain_8_1 (.CLK(hclk),
    .D(qn_8[0]),
    .QN(qn_8[1]),
    .SE(scan_en),
    .SI(qn_8[0]));
  SDFHx1_ASAP7_75t_R chain_9_0 (.CLK(clk_aon),
    .D(enable),
    .QN(qn_9),
    .SE(scan_en),
    .SI(scan_in[9]));

  // SCAN OUTPUTS
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(qn_0[2]),
    .Y(scan_out[0]));
  assign scan_out[1] = qn_1[1];
  assign scan_out[2] = qn_2;
  assign scan_out[3] = qn_3[1];
  assign scan_out[4] = qn_4;
  assign scan_out[5] = qn_5[1];
  assign scan_out[6] = qn_6;
  INVx1_ASAP7_75t_R scan_out_inverter_7 (.A(qn_7[2]),
    .Y(scan_out[7]));
  assign scan_out[8] = qn_8[1];
  assign scan_out[9] = qn_9;

endmodule
