// Counters, ECC log, filter enable and injection control in the clk_ic domain.
module snp_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_done,
  input  logic        filtered,          // one snoop answered by the block
  input  logic        wake_event,
  input  logic [3:0]  ecc_valid,         // per bank, one event per operation
  input  logic [3:0]  ecc_ue,
  input  logic [3:0][9:0] ecc_set,
  input  logic [3:0][2:0] ecc_way,
  input  logic [3:0][5:0] ecc_syndrome,
  input  logic [3:0]  scrub_drop,

  input  logic        filter_en_h,       // hclk level, asynchronous
  output logic        filter_on,

  input  logic [31:0] inj_mask_h,        // hclk, held while the toggle is pending
  input  logic        inj_toggle_h,      // hclk, asynchronous
  output logic [31:0] inj_mask,
  output logic        inj_armed,
  input  logic        inj_used,          // an update took the mask this cycle
  output logic        inj_done_toggle,   // to hclk

  input  logic        snap_toggle_h,     // hclk request, asynchronous
  input  logic        snap_clear_log_h,  // hclk, held with the request
  output logic        snap_ack_toggle,   // to hclk
  output logic [5:0][31:0] snap_data,  // held: log, ce, ue, filtered, wake, scrub drops
  output logic        ic_ready           // out of reset and initialized
);
endmodule
