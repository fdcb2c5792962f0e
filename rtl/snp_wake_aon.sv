// Four-phase wake handshake with the power controller, on clk_aon.
module snp_wake_aon (
  input  logic clk_aon,
  input  logic rst_n,              // synchronized rst_aon_n

  input  logic       rst_ic_n,           // port, asynchronous
  input  logic       hresetn,            // port, asynchronous
  input  logic       rst_aon_n,          // port, asynchronous
  input  logic       req_ic,             // from clk_ic, asynchronous
  input  logic       drained_ic,         // from clk_ic, asynchronous
  input  logic       clear_request,      // from hclk, asynchronous
  input  logic [15:0] clear_seq,         // from hclk, held while clear_request is up

  input  logic wake_ack,           // port, asynchronous
  output logic wake_req,           // port
  output logic wake_drained,       // port

  output logic granted,            // wake_req and synchronized wake_ack
  output logic session_idle,       // wake_req low and wake_ack seen low
  output logic shadow_lost,        // sticky, set by every loss, cleared only by software
  output logic [15:0] loss_seq,    // Gray count of losses
  output logic loss_active,        // loss input, for clk_ic
  output logic clear_ack
);

  // SYNCHRONIZERS
  logic request;
  logic ic_reset_n;
  logic loss;
  logic clear_seen;
  logic ack;

  snp_sync u_req_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (req_ic),
    .q     (request)
  );

  // Every assertion of rst_ic_n is caught here, however short, and held
  // until the second clk_aon edge after its release.
  snp_rst_sync u_ic_rst_sync (
    .clk       (clk_aon),
    .rst_n_in  (rst_ic_n),
    .rst_n_out (ic_reset_n)
  );

  // POWER-ON FILTER
  // LOSS_SEQ survives every reset but power-on, which is all three reset
  // ports seen low at POWER_ON_EDGES successive edges. No reset clears the
  // samplers or the filter, since any reset that did would either fake a
  // power-on or hide one.
  localparam int POWER_ON_EDGES = 4;

  logic                      ic_sampled_n;
  logic                      h_sampled_n;
  logic                      aon_sampled_n;
  logic                      resets_low;
  logic [POWER_ON_EDGES-2:0] resets_low_q;
  logic                      power_on;

  snp_sync u_ic_sample (
    .clk   (clk_aon),
    .rst_n (1'b1),
    .d     (rst_ic_n),
    .q     (ic_sampled_n)
  );

  snp_sync u_h_sample (
    .clk   (clk_aon),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (h_sampled_n)
  );

  snp_sync u_aon_sample (
    .clk   (clk_aon),
    .rst_n (1'b1),
    .d     (rst_aon_n),
    .q     (aon_sampled_n)
  );

  assign resets_low = !ic_sampled_n && !h_sampled_n && !aon_sampled_n;
  assign power_on   = resets_low && &resets_low_q;

  always_ff @(posedge clk_aon) begin
    resets_low_q <= {resets_low_q[POWER_ON_EDGES-3:0], resets_low};
  end

  snp_sync #(.RESET_VALUE(1'b1)) u_loss_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (!ic_reset_n),
    .q     (loss)
  );

  // A request still high across rst_aon_n counts as seen, so it is never taken.
  snp_sync #(.RESET_VALUE(1'b1)) u_clear_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (clear_request),
    .q     (clear_seen)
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

  // LOSS SEQUENCE
  logic        started_q;
  logic        loss_q;
  logic [15:0] loss_seq_q;
  logic [15:0] loss_count;
  logic [15:0] loss_count_next;
  logic        loss_step;

  assign loss_step = !started_q || (loss && !loss_q);

  always_comb begin
    loss_count[15] = loss_seq_q[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      loss_count[bit_index] = loss_count[bit_index + 1] ^ loss_seq_q[bit_index];
    end
  end

  assign loss_count_next = loss_count + 16'd1;

  always_ff @(posedge clk_aon) begin
    if (power_on) begin
      loss_seq_q <= '0;
    end else if (rst_n && loss_step) begin
      loss_seq_q <= loss_count_next ^ (loss_count_next >> 1);
    end
  end

  // CLEAR HANDSHAKE
  // Loss wins over a clear taken on the same edge. The acknowledge stays up
  // four edges, so that a loss asserted before the take shows in STATUS
  // before hclk can see the clear end.
  logic       clear_ack_q;
  logic [1:0] clear_hold_q;
  logic       clear_take;

  assign clear_take = clear_seen && !clear_ack_q;

  always_comb begin
    shadow_lost_next = shadow_lost_q;
    if (loss_step || loss) begin
      shadow_lost_next = 1'b1;
    end else if (clear_take && clear_seq == loss_seq_q) begin
      shadow_lost_next = 1'b0;
    end
  end

  always_ff @(posedge clk_aon) begin
    if (!rst_n) begin
      started_q      <= 1'b0;
      loss_q         <= 1'b1;
      clear_ack_q    <= 1'b1;
      clear_hold_q   <= '0;
      shadow_lost_q  <= 1'b1;
      wake_drained_q <= 1'b0;
    end else begin
      started_q      <= !power_on;
      loss_q         <= loss;
      clear_ack_q    <= clear_seen || clear_take || clear_hold_q != '0;
      clear_hold_q   <= clear_take ? 2'd3 : clear_hold_q - 2'(clear_hold_q != '0);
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
  assign loss_seq     = loss_seq_q;
  assign loss_active  = loss_q;
  assign clear_ack    = clear_ack_q;

endmodule
