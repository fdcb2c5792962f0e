// Tag update capture, four-place FIFO and upd_ready.
module upd_ingress (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,
  input  logic            port_rst_n,    // copy of rst_n for upd_ready
  input  logic            init_done,

  // UPDATE PORT
  input  logic            upd_valid,
  output logic            upd_ready,
  input  logic [47:0]     upd_data,

  // HEAD TO S1
  output logic            head_valid,
  output logic [40:0]     head_entry,    // {op, state, way, line}
  output logic [3:0]      head_older,    // snoop FIFO slots that hold older snoops
  output logic [9:0]      head_set,
  output logic            head_macro,
  input  logic            head_issue,

  // ORDER AGAINST SNOOPS
  output logic [3:0]      fifo_valid,
  output logic [3:0][9:0] fifo_set,
  output logic [3:0]      fifo_next_valid,
  output logic [3:0]      fifo_freed,
  input  logic [3:0]      snoop_next_valid,
  input  logic [3:0]      snoop_freed,

  output logic            arrived,       // an update was accepted on the last edge
  output logic            busy
);

  // CAPTURE
  logic        ready_q;
  logic        accept;
  logic        capture_valid_q;
  logic [40:0] capture_entry_q;
  logic [3:0]  capture_older_q;

  assign accept = upd_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= accept;
    end
  end

  // The data register loads on every edge, so that upd_valid drives no
  // enable across the bus. Every reader qualifies it with capture_valid_q.
  always_ff @(posedge clk) begin
    capture_entry_q <= upd_data[40:0];
    capture_older_q <= snoop_next_valid;
  end

  // FIFO
  logic [3:0]       valid_q;
  logic [3:0]       head_q;          // one-hot
  logic [3:0]       tail_q;          // one-hot
  logic [3:0][40:0] entry_q;
  logic [3:0][3:0]  older_q;
  logic             stored;
  logic             pop;
  logic             capture_push;
  logic [3:0]       slot_macro;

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

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic free_tail;

    assign free_tail = tail_q[slot] && !valid_q[slot];

    always_ff @(posedge gclk) begin
      if (free_tail) begin
        entry_q[slot] <= capture_entry_q;
      end
      older_q[slot] <= (free_tail ? capture_older_q : older_q[slot]) & ~snoop_freed;
    end

    assign fifo_set[slot]   = entry_q[slot][9:0];
    assign slot_macro[slot] = entry_q[slot][36];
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
  logic       stay_macro;
  logic       next_macro;
  logic       capture_macro;
  logic       head_macro_q;

  assign next_head   = {head_q[2:0], head_q[3]};
  assign capture_set = capture_valid_q ? capture_entry_q[9:0] : upd_data[9:0];
  assign capture_macro = capture_valid_q ? capture_entry_q[36] : upd_data[36];

  always_comb begin
    stay_set        = '0;
    stay_older      = '0;
    next_set        = '0;
    next_older      = '0;
    next_valid_slot = 1'b0;
    stay_macro = 1'b0;
    next_macro = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (head_q[slot]) begin
        stay_set   = stay_set | fifo_set[slot];
        stay_older = stay_older | older_q[slot];
        stay_macro = stay_macro | slot_macro[slot];
      end
      if (next_head[slot]) begin
        next_valid_slot = next_valid_slot | valid_q[slot];
        next_set        = next_set | (valid_q[slot] ? fifo_set[slot] : capture_set);
        next_older      = next_older | (valid_q[slot] ? older_q[slot] : capture_older_q);
        next_macro = next_macro | (valid_q[slot] ? slot_macro[slot] : capture_macro);
      end
    end
  end

  // The copy sits on the ungated clock, because it must take a flit that
  // arrives while the north gate is still closed.
  always_ff @(posedge clk) begin
    head_set_q     <= head_issue ? (stored ? next_set : upd_data[9:0]) : (stored ? stay_set : capture_set);
    head_older_q   <= head_issue ? (stored ? next_older : capture_older_q) : (stored ? stay_older : capture_older_q);
    head_arrives_q <= head_issue ? !(stored && (next_valid_slot || capture_valid_q)) : !(stored || capture_valid_q);
    freed_q        <= snoop_freed;
    head_macro_q <= head_issue ? (stored ? next_macro : upd_data[36]) : (stored ? stay_macro : capture_macro);
  end

  // HEAD
  logic [40:0] stored_entry;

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
  assign head_macro = head_macro_q;
  assign fifo_valid = valid_q;

  // READY
  // Ready is a register, so it must leave a place for an update accepted
  // in the cycle in which it is computed.
  // The places held before this cycle's transfer are counted first, so
  // that upd_valid only picks between two ready results.
  logic [2:0] held;
  logic       room_kept;
  logic       room_used;

  assign held      = 3'(capture_valid_q) + 3'(valid_q[0]) + 3'(valid_q[1]) + 3'(valid_q[2]) + 3'(valid_q[3]);
  assign room_kept = init_done && (held < 3'd4);
  assign room_used = init_done && (held < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept ? room_used : room_kept;
    end
  end

  assign upd_ready = ready_q && port_rst_n;

  assign arrived = capture_valid_q;
  assign busy    = capture_valid_q || stored;

endmodule
