// Snoop-response proxy for a power-collapsed CPU cluster.
module merano_snp #(
  parameter int         REPLAY_DEPTH = 24,
  parameter logic [6:0] CLUSTER_NID  = 7'h20,
  parameter logic [6:0] PROXY_NID    = 7'h21
) (
  // CLOCKS AND RESETS
  input  logic        clk_ic,
  input  logic        rst_ic_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_aon,
  input  logic        rst_aon_n,

  // SNP IN FROM CROSSBAR
  input  logic        snp_in_flitv,
  input  logic [95:0] snp_in_flit,
  output logic        snp_in_lcrdv,

  // RSP OUT TO CROSSBAR
  output logic        rsp_out_flitv,
  output logic [55:0] rsp_out_flit,
  input  logic        rsp_out_lcrdv,

  // TAG UPDATE
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_data,

  // SNP OUT TO CLUSTER
  output logic        snp_out_flitv,
  output logic [95:0] snp_out_flit,
  input  logic        snp_out_lcrdv,

  // RSP IN FROM CLUSTER
  input  logic        rsp_in_flitv,
  input  logic [55:0] rsp_in_flit,
  output logic        rsp_in_lcrdv,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // WAKE
  output logic        wake_req,
  input  logic        wake_ack,
  input  logic        cluster_live,
  output logic        wake_drained,

  // SCAN
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);
endmodule
