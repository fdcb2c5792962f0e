// Four-phase wake handshake with the power controller, on clk_aon.
module snp_wake_aon (
  input  logic clk_aon,
  input  logic rst_n,              // synchronized rst_aon_n

  input  logic req_ic,             // from clk_ic, asynchronous
  input  logic drained_ic,         // from clk_ic, asynchronous
  input  logic lost_ic,            // from clk_ic, asynchronous
  input  logic lost_clear_toggle,  // from hclk, asynchronous

  input  logic wake_ack,           // port, asynchronous
  output logic wake_req,           // port
  output logic wake_drained,       // port

  output logic granted,            // wake_req and synchronized wake_ack
  output logic session_idle,       // wake_req low and wake_ack seen low
  output logic shadow_lost         // sticky, cleared only by rst_aon_n or software
);
endmodule
