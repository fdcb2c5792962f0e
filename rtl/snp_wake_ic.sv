// Wake request, grant and link-session control on clk_ic.
module snp_wake_ic (
  input  logic clk,
  input  logic rst_n,

  input  logic need_cluster,       // a snoop for the cluster is queued
  input  logic queue_full,
  input  logic any_queued,
  input  logic inval_idle,         // no logged invalidation queued or outstanding

  input  logic cluster_live,       // port, asynchronous
  input  logic wake_ack,           // port, asynchronous
  input  logic granted_aon,        // asynchronous
  input  logic session_idle_aon,   // asynchronous
  input  logic shadow_lost_aon,    // asynchronous
  input  logic loss_active_aon,    // asynchronous, clk_aon has seen rst_ic_n

  output logic req_ic,             // to snp_wake_aon
  output logic drained_ic,         // to snp_wake_aon
  output logic filter_block,       // to snp_status
  output logic online,
  output logic send_ok,            // granted and still requested: SNP out may send
  output logic session_end,        // session over: cluster-link credits are void
  output logic session_kept,       // the wake_ack of a session the reset found or left pending
  output logic wake_event          // one cycle at each rise of req_ic
);

  // SYNCHRONIZERS
  logic live;
  logic ack;
  logic granted;
  logic session_idle;
  logic shadow_lost;
  logic loss_active;

  snp_sync u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cluster_live),
    .q     (live)
  );

  snp_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_ack),
    .q     (ack)
  );

  snp_sync u_granted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (granted_aon),
    .q     (granted)
  );

  snp_sync u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (session_idle_aon),
    .q     (session_idle)
  );

  snp_sync u_lost_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (shadow_lost_aon),
    .q     (shadow_lost)
  );

  snp_sync u_loss_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loss_active_aon),
    .q     (loss_active)
  );

  // REQUEST
  // After reset the request and the drained state wait for an idle session.
  // A session open across rst_ic_n has lost its SNP-out credits, and an own
  // invalidation sent before the reset may still sit in the cluster. Until
  // then the synchronized wake_ack marks the session that the reset found
  // open or pending, in which snp_resp grants RSP-in credits.
  logic allowed_q;
  logic req_q;
  logic req_next;
  logic send_ok_q;
  logic wake_event_q;

  assign req_next = (need_cluster || queue_full || (live && any_queued)) && allowed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_q    <= 1'b0;
      req_q        <= 1'b0;
      send_ok_q    <= 1'b0;
      wake_event_q <= 1'b0;
    end else begin
      allowed_q    <= allowed_q || session_idle;
      req_q        <= req_next;
      send_ok_q    <= granted && req_next;
      wake_event_q <= req_next && !req_q;
    end
  end

  // DRAINED AND LOST
  // After reset the filter and the drained state wait until clk_aon has shown
  // its loss input high and low again, and then SHADOW_LOST clear. No clear
  // is taken while that input is high, so a clear seen after it names a
  // LOSS_SEQ value read after this reset.
  logic drained_q;
  logic loss_seen_q;
  logic loss_settled_q;
  logic lost_cleared_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q      <= 1'b0;
      loss_seen_q    <= 1'b0;
      loss_settled_q <= 1'b0;
      lost_cleared_q <= 1'b0;
    end else begin
      drained_q      <= live && inval_idle && allowed_q && lost_cleared_q;
      loss_seen_q    <= loss_seen_q || loss_active;
      loss_settled_q <= loss_settled_q || (loss_seen_q && !loss_active);
      lost_cleared_q <= lost_cleared_q || (loss_settled_q && !shadow_lost);
    end
  end

  // OUTPUTS
  assign req_ic       = req_q;
  assign drained_ic   = drained_q;
  assign filter_block = !lost_cleared_q || shadow_lost;
  assign online       = live;
  assign send_ok      = send_ok_q;
  assign session_end  = session_idle;
  assign session_kept = ack && !allowed_q;
  assign wake_event   = wake_event_q;

endmodule
