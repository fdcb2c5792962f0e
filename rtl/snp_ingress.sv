// SNP link receiver with its credits and four-place ingress FIFO.
module snp_ingress (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,
  input  logic            port_rst_n,    // copy of rst_n for snp_in_lcrdv
  input  logic            init_done,

  // SNP IN
  input  logic            snp_in_flitv,
  input  logic [95:0]     snp_in_flit,
  output logic            snp_in_lcrdv,

  // HEAD TO S1
  output logic            head_valid,
  output logic [62:0]     head_entry,    // queue-entry layout without the kind bit
  output logic [3:0]      head_older,    // update FIFO slots that hold older updates
  output logic [9:0]      head_set,
  input  logic            head_issue,

  // ORDER AGAINST UPDATES
  output logic [3:0]      fifo_valid,
  output logic [3:0][9:0] fifo_set,
  output logic [3:0]      fifo_next_valid,
  output logic [3:0]      fifo_freed,
  input  logic [3:0]      update_next_valid,
  input  logic [3:0]      update_freed,

  output logic            arrived,       // a flit was captured on the last edge
  output logic            busy
);

  // CAPTURE
  // The capture register holds a flit for one cycle. It issues from there
  // when the FIFO is empty, else it moves into the FIFO. It loads on every
  // edge, so that snp_in_flitv drives no enable across the flit, and every
  // reader qualifies it with capture_valid_q.
  logic        capture_valid_q;
  logic [62:0] capture_entry_q;
  logic [3:0]  capture_older_q;
  logic [62:0] flit_entry;

  assign flit_entry = {
    snp_in_flit[3:0],      // QoS
    snp_in_flit[69],       // RetToSrc
    snp_in_flit[68],       // DoNotGoToSD
    snp_in_flit[67],       // NS
    snp_in_flit[30:26],    // Opcode
    snp_in_flit[25:18],    // TxnID
    snp_in_flit[17:11],    // SrcID
    snp_in_flit[32:31],    // chunk, PA[5:4]
    snp_in_flit[66:33]     // line, PA[39:6]
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= snp_in_flitv;
    end
  end

  always_ff @(posedge clk) begin
    capture_entry_q <= flit_entry;
    capture_older_q <= update_next_valid;
  end

  // FIFO
  // Slots stay put, so an issue only moves the head and clears a valid bit.
  logic [3:0]       valid_q;
  logic [3:0]       head_q;          // one-hot
  logic [3:0]       tail_q;          // one-hot
  logic [3:0][62:0] entry_q;
  logic [3:0][3:0]  older_q;
  logic             stored;
  logic             pop;
  logic             capture_push;

  assign stored       = |valid_q;
  assign pop          = head_issue && stored;
  assign capture_push = capture_valid_q && !(head_issue && !stored);

  assign fifo_freed      = pop ? head_q : 4'd0;
  assign fifo_next_valid = (valid_q & ~fifo_freed) | (capture_push ? tail_q : 4'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_q  <= 4'd1;
      tail_q  <= 4'd1;
    end else begin
      valid_q <= fifo_next_valid;
      if (pop) begin
        head_q <= {head_q[2:0], head_q[3]};
      end
      if (capture_push) begin
        tail_q <= {tail_q[2:0], tail_q[3]};
      end
    end
  end

  // The free slot at the tail takes the capture register on every edge and
  // counts once its valid bit is set.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic free_tail;

    assign free_tail = tail_q[slot] && !valid_q[slot];

    always_ff @(posedge gclk) begin
      if (free_tail) begin
        entry_q[slot] <= capture_entry_q;
      end
      older_q[slot] <= (free_tail ? capture_older_q : older_q[slot]) & ~update_freed;
    end

    assign fifo_set[slot] = entry_q[slot][9:0];
  end

  // HEAD COPY
  // S1 compares from a registered copy of the next head, prepared for every
  // case so that the issue decision only picks one. The mask of an arriving
  // entry is read from the capture register, and slots freed on the same
  // edge are cleared when the copy is used.
  logic [3:0] next_head;
  logic       next_valid_slot;
  logic [9:0] stay_set;
  logic [3:0] stay_older;
  logic [9:0] next_set;
  logic [3:0] next_older;
  logic [9:0] capture_set;
  logic [9:0] head_set_q;
  logic [3:0] head_older_q;
  logic       head_arrives_q;
  logic [3:0] freed_q;

  assign next_head   = {head_q[2:0], head_q[3]};
  assign capture_set = capture_valid_q ? capture_entry_q[9:0] : snp_in_flit[42:33];

  always_comb begin
    stay_set        = '0;
    stay_older      = '0;
    next_set        = '0;
    next_older      = '0;
    next_valid_slot = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (head_q[slot]) begin
        stay_set   = stay_set | fifo_set[slot];
        stay_older = stay_older | older_q[slot];
      end
      if (next_head[slot]) begin
        next_valid_slot = next_valid_slot | valid_q[slot];
        next_set        = next_set | (valid_q[slot] ? fifo_set[slot] : capture_set);
        next_older      = next_older | (valid_q[slot] ? older_q[slot] : capture_older_q);
      end
    end
  end

  // The copy sits on the ungated clock, because it must take a flit that
  // arrives while the north gate is still closed.
  always_ff @(posedge clk) begin
    head_set_q     <= head_issue ? (stored ? next_set : snp_in_flit[42:33]) : (stored ? stay_set : capture_set);
    head_older_q   <= head_issue ? (stored ? next_older : capture_older_q) : (stored ? stay_older : capture_older_q);
    head_arrives_q <= head_issue ? !(stored && (next_valid_slot || capture_valid_q)) : !(stored || capture_valid_q);
    freed_q        <= update_freed;
  end

  // HEAD
  logic [62:0] stored_entry;

  always_comb begin
    stored_entry = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (head_q[slot]) begin
        stored_entry = stored_entry | entry_q[slot];
      end
    end
  end

  assign head_valid = stored || capture_valid_q;
  assign head_entry = stored ? stored_entry : capture_entry_q;
  assign head_older = head_arrives_q ? capture_older_q : (head_older_q & ~freed_q);
  assign head_set   = head_set_q;
  assign fifo_valid = valid_q;

  // CREDITS
  // A credit goes out whenever the places held, granted or filled, are
  // fewer than four. A place frees on the edge after its flit issues, so the
  // loop from credit to credit is four cycles.
  logic [2:0] outstanding_q;
  logic       credit_q;
  logic [2:0] held;
  logic       grant;
  logic [2:0] outstanding_kept;

  assign held  = outstanding_q + 3'(capture_valid_q) + 3'(valid_q[0]) + 3'(valid_q[1]) + 3'(valid_q[2]) + 3'(valid_q[3]);
  assign grant = init_done && (held < 3'd4);

  assign outstanding_kept = outstanding_q + 3'(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      credit_q      <= 1'b0;
    end else begin
      outstanding_q <= snp_in_flitv ? outstanding_kept - 3'd1 : outstanding_kept;
      credit_q      <= grant;
    end
  end

  assign snp_in_lcrdv = credit_q && port_rst_n;

  assign arrived = capture_valid_q;
  assign busy    = capture_valid_q || stored;

endmodule
