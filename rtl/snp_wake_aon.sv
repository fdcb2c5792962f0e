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
  output logic shadow_lost         // sticky, set by rst_aon_n, cleared only by software
);

  // SYNCHRONIZERS
  logic request;
  logic lost;
  logic clear_request;
  logic ack;

  snp_sync u_req_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (req_ic),
    .q     (request)
  );

  snp_sync u_lost_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (lost_ic),
    .q     (lost)
  );

  // hclk holds this level from a write of SHADOW_LOST until it reads the bit clear.
  // A toggle here would be flipped by hresetn alone and clear the bit.
  snp_sync u_clear_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (lost_clear_toggle),
    .q     (clear_request)
  );

  // The acknowledge counts as high until it has been sampled, so that a
  // request never rises against an acknowledge still high across rst_aon_n.
  snp_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (wake_ack),
    .q     (ack)
  );

  // HANDSHAKE
  logic wake_req_q;
  logic wake_req_next;
  logic granted_q;
  logic session_idle_q;

  // The request falls only after the acknowledge, even when clk_ic drops it
  // earlier, so that every session is a full four-phase cycle.
  always_comb begin
    wake_req_next = wake_req_q;
    if (!wake_req_q && session_idle_q && request && !ack) begin
      wake_req_next = 1'b1;
    end else if (wake_req_q && ack && !request) begin
      wake_req_next = 1'b0;
    end
  end

  always_ff @(posedge clk_aon) begin
    if (!rst_n) begin
      wake_req_q     <= 1'b0;
      granted_q      <= 1'b0;
      session_idle_q <= 1'b0;
    end else begin
      wake_req_q     <= wake_req_next;
      granted_q      <= wake_req_next && ack;
      session_idle_q <= !wake_req_next && !ack;
    end
  end

  // SHADOW LOST AND DRAINED
  logic shadow_lost_q;
  logic shadow_lost_next;
  logic drained_rst_n;
  logic drained;
  logic wake_drained_q;

  // The drained copy is held clear while SHADOW_LOST is set, so that after a
  // clear wake_drained waits for a sample of drained_ic taken after it.
  assign drained_rst_n = rst_n && !shadow_lost_q;

  snp_sync u_drained_sync (
    .clk   (clk_aon),
    .rst_n (drained_rst_n),
    .d     (drained_ic),
    .q     (drained)
  );

  // Loss wins over clear
  always_comb begin
    shadow_lost_next = shadow_lost_q;
    if (lost) begin
      shadow_lost_next = 1'b1;
    end else if (clear_request) begin
      shadow_lost_next = 1'b0;
    end
  end

  always_ff @(posedge clk_aon) begin
    if (!rst_n) begin
      shadow_lost_q  <= 1'b1;
      wake_drained_q <= 1'b0;
    end else begin
      shadow_lost_q  <= shadow_lost_next;
      wake_drained_q <= drained && !shadow_lost_next;
    end
  end

  // OUTPUTS
  assign wake_req     = wake_req_q;
  assign wake_drained = wake_drained_q;
  assign granted      = granted_q;
  assign session_idle = session_idle_q;
  assign shadow_lost  = shadow_lost_q;

endmodule
