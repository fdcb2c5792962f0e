`timescale 1ns/1ps

module merano_snp_tb;

  // CONSTANTS
  localparam logic [6:0] CLUSTER_NID  = 7'h20;
  localparam logic [6:0] PROXY_NID    = 7'h21;
  localparam int         REPLAY_DEPTH = 16;
  localparam int         USABLE_DEPTH = REPLAY_DEPTH - 5;
  localparam int         INIT_CYCLES  = 256;
  localparam int         MAX_RECORDS  = 32768;
  localparam int         MAX_UPDATES  = 32768;

  // CLOCKS AND RESETS
  logic clk_ic    = 1'b0;
  logic hclk      = 1'b0;
  logic clk_aon   = 1'b0;
  logic rst_ic_n  = 1'b0;
  logic hresetn   = 1'b0;
  logic rst_aon_n = 1'b0;

  real ic_period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", ic_period_ns));
    #0.25;
    forever #(ic_period_ns / 2.0) clk_ic = ~clk_ic;
  end

  initial begin
    #1.1;
    forever #2.5 hclk = ~hclk;
  end

  // 52.083 ns, rounded to the 1 ps resolution
  initial begin
    #7.3;
    forever #26.0415 clk_aon = ~clk_aon;
  end

  // PORTS
  logic        snp_in_flitv  = 1'b0;
  logic [95:0] snp_in_flit   = '0;
  logic        snp_in_lcrdv;
  logic        rsp_out_flitv;
  logic [55:0] rsp_out_flit;
  logic        rsp_out_lcrdv = 1'b0;
  logic        upd_valid     = 1'b0;
  logic        upd_ready;
  logic [47:0] upd_data      = '0;
  logic        snp_out_flitv;
  logic [95:0] snp_out_flit;
  logic        snp_out_lcrdv = 1'b0;
  logic        rsp_in_flitv  = 1'b0;
  logic [55:0] rsp_in_flit   = '0;
  logic        rsp_in_lcrdv;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = '0;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = '0;
  logic [31:0] hwdata        = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        wake_req;
  logic        wake_ack      = 1'b0;
  logic        cluster_live  = 1'b0;
  logic        wake_drained;
  logic        scan_en       = 1'b0;
  logic [9:0]  scan_in       = '0;
  logic [9:0]  scan_out;

  // other_ready stands for the wait states of another slave on the same bus
  logic other_ready = 1'b1;

  assign hready = hreadyout && other_ready;

  merano_snp dut (.*);

  `include "snp_tb_model.svh"
  `include "snp_tb_ports.svh"
  `include "snp_tb_tests.svh"

endmodule
