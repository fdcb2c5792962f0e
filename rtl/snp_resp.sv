// Own responses, cluster responses and the RSP out port with its credits.
module snp_resp #(
  parameter logic [6:0] CLUSTER_NID = 7'h20,
  parameter logic [6:0] PROXY_NID   = 7'h21
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        rsp_out_rst_n,     // copy of rst_n for rsp_out_flitv
  input  logic        rsp_in_rst_n,      // copy of rst_n for rsp_in_lcrdv
  input  logic        init_done,
  input  logic        send_ok,
  input  logic        session_end,
  input  logic        session_kept,

  // OWN RESPONSES FROM Q
  input  logic        answer_slot,
  input  logic        answer_valid,
  input  logic [18:0] answer_fields,     // {QoS, requester, TxnID}
  output logic [3:0]  response_free,

  // RSP OUT
  output logic        rsp_out_flitv,
  output logic [55:0] rsp_out_flit,
  input  logic        rsp_out_lcrdv,

  // RSP IN
  input  logic        rsp_in_flitv,
  input  logic [55:0] rsp_in_flit,
  output logic        rsp_in_lcrdv,

  output logic        rsp_in_primed,     // SNP out may send
  output logic        inval_done,
  output logic        arrived,           // a flit was captured on the last edge
  output logic        busy
);

  localparam int         OWN_DEPTH = 8;
  localparam int         IN_DEPTH  = 4;
  localparam logic [4:0] SNP_RESP  = 5'h01;

  function automatic logic [55:0] own_flit(input logic [18:0] fields);
    own_flit        = '0;
    own_flit[3:0]   = fields[18:15];
    own_flit[10:4]  = fields[14:8];
    own_flit[17:11] = CLUSTER_NID;
    own_flit[25:18] = fields[7:0];
    own_flit[30:26] = SNP_RESP;
  endfunction

  // RSP IN CAPTURE
  // Responses to the block's own invalidations are absorbed here. The flit
  // register loads on every edge, so that rsp_in_flitv drives no enable
  // across the bus. Every reader qualifies it with capture_valid_q.
  logic        capture_valid_q;
  logic [55:0] capture_flit_q;
  logic        absorb;
  logic        in_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= rsp_in_flitv;
    end
  end

  always_ff @(posedge clk) begin
    capture_flit_q <= rsp_in_flit;
  end

  assign absorb     = capture_valid_q && (capture_flit_q[10:4] == PROXY_NID);
  assign in_push    = capture_valid_q && !absorb;
  assign inval_done = absorb;

  // ARBITRATION
  // Own responses and passed responses alternate. The snoop in Q takes the
  // own turn before its outcome is known, so an own response with an empty
  // FIFO leaves in cycle 7. A turn it does not use is lost.
  logic [3:0]                  credits_q;
  logic [OWN_DEPTH-1:0]        own_valid_q;
  logic [OWN_DEPTH-1:0]        own_head_q;       // one-hot
  logic [OWN_DEPTH-1:0]        own_tail_q;       // one-hot
  logic [OWN_DEPTH-1:0][18:0]  own_entry_q;
  logic [IN_DEPTH-1:0]         in_valid_q;
  logic [IN_DEPTH-1:0]         in_head_q;        // one-hot
  logic [IN_DEPTH-1:0]         in_tail_q;        // one-hot
  logic [IN_DEPTH-1:0][55:0]   in_entry_q;
  logic                        own_stored;
  logic                        in_stored;
  logic                        prefer_in_q;
  logic                        credit_ok;
  logic                        own_request;
  logic                        grant_own;
  logic                        grant_in;
  logic                        bypass;
  logic                        own_pop;
  logic                        own_push;
  logic                        send;

  assign own_stored  = |own_valid_q;
  assign in_stored   = |in_valid_q;
  assign credit_ok   = credits_q != 4'd0;
  assign own_request = own_stored || answer_slot;
  assign grant_own   = credit_ok && own_request && (!in_stored || !prefer_in_q);
  assign grant_in    = credit_ok && in_stored && !grant_own;
  assign bypass      = grant_own && !own_stored;
  assign own_pop     = grant_own && own_stored;
  assign own_push    = answer_valid && !bypass;
  assign send        = own_pop || (bypass && answer_valid) || grant_in;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      prefer_in_q <= 1'b0;
    end else if (grant_own) begin
      prefer_in_q <= 1'b1;
    end else if (grant_in) begin
      prefer_in_q <= 1'b0;
    end
  end

  // OWN-RESPONSE FIFO
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      own_valid_q <= '0;
      own_head_q  <= OWN_DEPTH'(1);
      own_tail_q  <= OWN_DEPTH'(1);
    end else begin
      own_valid_q <= (own_valid_q & ~(own_pop ? own_head_q : '0)) | (own_push ? own_tail_q : '0);
      if (own_pop) begin
        own_head_q <= {own_head_q[OWN_DEPTH-2:0], own_head_q[OWN_DEPTH-1]};
      end
      if (own_push) begin
        own_tail_q <= {own_tail_q[OWN_DEPTH-2:0], own_tail_q[OWN_DEPTH-1]};
      end
    end
  end

  for (genvar slot = 0; slot < OWN_DEPTH; slot++) begin : g_own
    always_ff @(posedge gclk) begin
      if (own_tail_q[slot] && !own_valid_q[slot]) begin
        own_entry_q[slot] <= answer_fields;
      end
    end
  end

  logic [18:0] own_head_entry;

  always_comb begin
    own_head_entry = '0;
    response_free  = 4'(OWN_DEPTH);
    for (int slot = 0; slot < OWN_DEPTH; slot++) begin
      if (own_head_q[slot]) begin
        own_head_entry = own_head_entry | own_entry_q[slot];
      end
      response_free = response_free - 4'(own_valid_q[slot]);
    end
  end

  // RSP-IN FIFO
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      in_head_q  <= IN_DEPTH'(1);
      in_tail_q  <= IN_DEPTH'(1);
    end else begin
      in_valid_q <= (in_valid_q & ~(grant_in ? in_head_q : '0)) | (in_push ? in_tail_q : '0);
      if (grant_in) begin
        in_head_q <= {in_head_q[IN_DEPTH-2:0], in_head_q[IN_DEPTH-1]};
      end
      if (in_push) begin
        in_tail_q <= {in_tail_q[IN_DEPTH-2:0], in_tail_q[IN_DEPTH-1]};
      end
    end
  end

  for (genvar slot = 0; slot < IN_DEPTH; slot++) begin : g_in
    always_ff @(posedge gclk) begin
      if (in_tail_q[slot] && !in_valid_q[slot]) begin
        in_entry_q[slot] <= capture_flit_q;
      end
    end
  end

  logic [55:0] in_head_entry;

  always_comb begin
    in_head_entry = '0;
    for (int slot = 0; slot < IN_DEPTH; slot++) begin
      if (in_head_q[slot]) begin
        in_head_entry = in_head_entry | in_entry_q[slot];
      end
    end
  end

  // RSP OUT
  logic        flitv_q;
  logic [55:0] flit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flitv_q <= 1'b0;
    end else begin
      flitv_q <= send;
    end
  end

  always_ff @(posedge gclk) begin
    if (send) begin
      if (grant_in) begin
        flit_q <= in_head_entry;
      end else if (own_pop) begin
        flit_q <= own_flit(own_head_entry);
      end else begin
        flit_q <= own_flit(answer_fields);
      end
    end
  end

  assign rsp_out_flitv = flitv_q && rsp_out_rst_n;
  assign rsp_out_flit  = flit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 4'(rsp_out_lcrdv) - 4'(send);
    end
  end

  // RSP-IN CREDITS
  // Credits go out only while the block sees a session open, because credits
  // sent before the cluster opens its session are lost. A session opens at
  // the first send_ok, or after rst_ic_n at the synchronized wake_ack of the
  // session that the reset found open or pending, and ends at session_end.
  // The count of credits that the cluster holds has no reset, and runs
  // while rst_ic_n is asserted, so that after the reset the block grants
  // only the places that the cluster does not hold. It counts each credit
  // as rsp_in_lcrdv carried it at the edge, sampled like the cluster does,
  // so a pulse that the reset cuts is not counted, and it counts off every
  // flit on RSP in, the lost ones too. SNP out waits until every free place
  // has been offered once, so that the cluster holds credits for its
  // answers before it takes a snoop.
  logic [2:0] outstanding_q;
  logic       credit_seen_q;
  logic       credit_q;
  logic       session_q;
  logic       primed_q;
  logic [2:0] held;
  logic       grant_credit;
  logic [2:0] outstanding_kept;
  logic [2:0] outstanding_used;

  always_comb begin
    held = outstanding_q + 3'(credit_seen_q) + 3'(credit_q) + 3'(capture_valid_q);
    for (int slot = 0; slot < IN_DEPTH; slot++) begin
      held = held + 3'(in_valid_q[slot]);
    end
  end

  assign grant_credit = init_done && session_q && !session_end && (held < 3'd4);

  // Both counts are ready before rsp_in_flitv, which only picks one.
  assign outstanding_kept = outstanding_q + 3'(credit_seen_q);
  assign outstanding_used = outstanding_kept - 3'(outstanding_kept != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= 1'b0;
      session_q <= 1'b0;
      primed_q  <= 1'b0;
    end else begin
      credit_q  <= grant_credit;
      session_q <= (session_q || send_ok || session_kept) && !session_end;
      primed_q  <= (primed_q || (session_q && (held == 3'd4))) && !session_end;
    end
  end

  always_ff @(posedge clk) begin
    credit_seen_q <= rsp_in_lcrdv;
    if (session_end) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= rsp_in_flitv ? outstanding_used : outstanding_kept;
    end
  end

  assign rsp_in_primed = primed_q;

  assign rsp_in_lcrdv = credit_q && rsp_in_rst_n;

  assign arrived = capture_valid_q;
  assign busy    = capture_valid_q || in_stored || own_stored;

endmodule
