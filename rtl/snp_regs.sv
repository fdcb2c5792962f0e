// AHB-Lite register file in the hclk domain.
module snp_regs (
  input  logic        hclk,
  input  logic        rst_n,             // synchronized hresetn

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

  output logic        filter_en,
  input  logic        filter_on_ic,      // asynchronous
  input  logic        ic_ready_ic,       // asynchronous
  input  logic        wake_req_aon,      // asynchronous
  input  logic        wake_ack,          // port, asynchronous
  input  logic        cluster_live,      // port, asynchronous
  input  logic        shadow_lost_aon,   // asynchronous
  output logic        lost_clear_toggle,

  output logic [31:0] inj_mask,
  output logic        inj_toggle,
  input  logic        inj_done_toggle_ic, // asynchronous

  output logic        snap_toggle,
  output logic        snap_clear_log,
  input  logic        snap_ack_toggle_ic, // asynchronous
  input  logic [5:0][31:0] snap_data_ic // qualified by the acknowledge
);
endmodule
