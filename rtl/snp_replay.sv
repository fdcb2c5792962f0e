// Stage Q and the replay queue with its line CAM, clears and drain to SNP out.
module snp_replay #(
  parameter int         REPLAY_DEPTH = 16,
  parameter logic [6:0] CLUSTER_NID  = 7'h20,
  parameter logic [6:0] PROXY_NID    = 7'h21
) (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,
  input  logic            port_rst_n,     // copy of rst_n for snp_out_flitv

  // SNOOPS FROM THE TRACKER
  input  logic [33:0]     ahead_line,     // the snoop in R
  input  logic [4:0]      ahead_opcode,
  input  logic            ahead_ret_to_src,
  input  logic            track_valid,    // the snoop in Q
  input  logic [62:0]     track_entry,

  // BANK OUTCOMES
  input  logic [3:0]      result_valid,
  input  logic [3:0]      result_hit,
  input  logic [3:0]      result_multi,
  input  logic [3:0]      result_ue,
  input  logic [3:0][1:0] result_state,
  input  logic [3:0][2:0] result_way,

  // MODE
  input  logic            filter_on,
  input  logic            online,
  input  logic            send_ok,
  input  logic            rsp_in_primed,
  input  logic            session_end,

  // SNP OUT
  output logic            snp_out_flitv,
  output logic [95:0]     snp_out_flit,
  input  logic            snp_out_lcrdv,

  // OWN RESPONSES
  output logic            answer_slot,    // a snoop is in Q
  output logic            answer_valid,   // and the block answers it
  output logic [18:0]     answer_fields,  // {QoS, SrcID, TxnID}
  input  logic            inval_done,     // a response to an own invalidation was absorbed

  // CLEARS TO S1
  output logic            clear_valid,
  output logic [36:0]     clear_entry,    // {tag, way, set}
  output logic [1:0]      clear_bank,     // registered copy of the head's bank
  output logic            clear_macro,    // and macro
  input  logic            clear_issue,
  output logic [3:0]      clear_free,

  // SCHEDULER AND WAKE
  output logic            queue_room,
  output logic            need_cluster,
  output logic            queue_full,
  output logic            any_queued,
  output logic            inval_idle,
  output logic            filtered,
  output logic            busy
);

  localparam int         COUNT_WIDTH  = 5;    // REPLAY_DEPTH is at most 28
  localparam int         IN_FLIGHT    = 5;
  localparam int         CLEAR_DEPTH  = 8;
  localparam logic [4:0] SNP_MAKE_INVALID = 5'h0A;

  // QUEUE STATE
  logic [REPLAY_DEPTH-1:0]        entry_valid_q;
  logic [REPLAY_DEPTH-1:0]        entry_kind_q;
  logic [REPLAY_DEPTH-1:0][62:0]  entry_q;
  logic [REPLAY_DEPTH-1:0]        head_q;          // one-hot
  logic [REPLAY_DEPTH-1:0]        tail_q;          // one-hot
  logic [COUNT_WIDTH-1:0]         count_q;
  logic                           allocate;

  // R STAGE OUTCOME
  logic       ahead_data_snoop;
  logic       bank_hit;
  logic [1:0] bank_state;
  logic       ahead_clean;
  logic       ahead_cluster;
  logic       r_clean_q;
  logic       r_cluster_q;
  logic [2:0] r_way_q;

  assign ahead_data_snoop = (ahead_opcode >= 5'h01) && (ahead_opcode <= 5'h0C);
  assign bank_hit         = |(result_valid & result_hit);
  assign bank_state       = result_state[0] | result_state[1] | result_state[2] | result_state[3];
  assign ahead_clean      = bank_hit && (bank_state == 2'd1);

  assign ahead_cluster = !filter_on || !ahead_data_snoop || (|(result_valid & result_ue)) ||
                         (|(result_valid & result_multi)) || (bank_hit && bank_state[1]) ||
                         (ahead_clean && (ahead_ret_to_src || online));

  always_ff @(posedge gclk) begin
    r_clean_q   <= ahead_clean;
    r_cluster_q <= ahead_cluster;
    r_way_q     <= result_way[0] | result_way[1] | result_way[2] | result_way[3];
  end

  // R STAGE CAM
  // The snoop in R is compared with every entry a cycle ahead of Q. The
  // entry that Q writes at the end of that cycle is stale in the result, so
  // it is masked and the two snoops are compared directly instead.
  logic [REPLAY_DEPTH-1:0] match_q;
  logic [REPLAY_DEPTH-1:0] written_q;
  logic                    same_line_q;

  for (genvar index = 0; index < REPLAY_DEPTH; index++) begin : g_cam
    always_ff @(posedge gclk) begin
      match_q[index] <= entry_q[index][33:0] == ahead_line;
    end
  end

  always_ff @(posedge gclk) begin
    written_q   <= allocate ? tail_q : '0;
    same_line_q <= allocate && (track_entry[33:0] == ahead_line);
  end

  // Q STAGE OUTCOME
  logic [33:0] line;
  logic        queued_line;
  logic        for_cluster;
  logic        log_inval;
  logic        answer;

  assign line        = track_entry[33:0];
  assign queued_line = (|(match_q & entry_valid_q & ~written_q)) || same_line_q;
  assign for_cluster = r_cluster_q || queued_line;

  assign log_inval = track_valid && !for_cluster && r_clean_q;
  assign allocate  = track_valid && (for_cluster || r_clean_q);
  assign answer    = track_valid && !for_cluster;

  assign answer_slot   = track_valid;
  assign answer_valid  = answer;
  assign answer_fields = {track_entry[62:59], track_entry[42:36], track_entry[50:43]};

  // DRAIN
  logic [3:0]  credits_q;
  logic        send;
  logic [63:0] head_entry;

  assign send = send_ok && rsp_in_primed && (credits_q != 4'd0) && (count_q != '0);

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < REPLAY_DEPTH; index++) begin
      if (head_q[index]) begin
        head_entry = head_entry | {entry_kind_q[index], entry_q[index]};
      end
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      head_q        <= REPLAY_DEPTH'(1);
      tail_q        <= REPLAY_DEPTH'(1);
      count_q       <= '0;
    end else begin
      for (int index = 0; index < REPLAY_DEPTH; index++) begin
        if (allocate && tail_q[index]) begin
          entry_valid_q[index] <= 1'b1;
        end else if (send && head_q[index]) begin
          entry_valid_q[index] <= 1'b0;
        end
      end
      if (send) begin
        head_q <= {head_q[REPLAY_DEPTH-2:0], head_q[REPLAY_DEPTH-1]};
      end
      if (allocate) begin
        tail_q <= {tail_q[REPLAY_DEPTH-2:0], tail_q[REPLAY_DEPTH-1]};
      end
      count_q <= count_q + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(send);
    end
  end

  // The free slot at the tail takes the snoop in Q on every edge, so the
  // late allocate decision only sets its valid bit.
  for (genvar index = 0; index < REPLAY_DEPTH; index++) begin : g_entry
    always_ff @(posedge gclk) begin
      if (tail_q[index] && !entry_valid_q[index]) begin
        entry_q[index]      <= track_entry;
        entry_kind_q[index] <= log_inval;
      end
    end
  end

  // Usable depth for new snoops is REPLAY_DEPTH less the five that can be in flight.
  assign queue_full   = count_q >= COUNT_WIDTH'(REPLAY_DEPTH - IN_FLIGHT);
  assign queue_room   = !queue_full;
  assign any_queued   = count_q != '0;
  assign need_cluster = |(entry_valid_q & ~entry_kind_q);

  // OWN INVALIDATIONS
  logic [7:0] inval_txn_q;
  logic [7:0] inval_open_q;    // sent, response not yet seen

  // An answer to an invalidation sent before rst_ic_n can still arrive, so
  // the count stops at zero.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inval_txn_q  <= '0;
      inval_open_q <= '0;
    end else begin
      inval_txn_q  <= inval_txn_q + 8'(send && head_entry[63]);
      inval_open_q <= inval_open_q + 8'(send && head_entry[63]) - 8'(inval_done && (inval_open_q != 8'd0));
    end
  end

  // The snoop in Q took its outcome with the online state of a cycle ago, so
  // an invalidation that it may log counts already. So does a clear still
  // waiting, which must not meet a refill of its line.
  logic log_pending;

  assign log_pending = track_valid && r_clean_q && !r_cluster_q;
  assign inval_idle  = !(|(entry_valid_q & entry_kind_q)) && (inval_open_q == 8'd0) && !log_pending && !clear_valid;

  // SNP OUT
  logic        flitv_q;
  logic [95:0] flit_q;
  logic [95:0] flit;

  always_comb begin
    flit          = '0;
    flit[3:0]     = head_entry[62:59];
    flit[10:4]    = CLUSTER_NID;
    flit[17:11]   = head_entry[63] ? PROXY_NID : head_entry[42:36];
    flit[25:18]   = head_entry[63] ? inval_txn_q : head_entry[50:43];
    flit[30:26]   = head_entry[63] ? SNP_MAKE_INVALID : head_entry[55:51];
    flit[32:31]   = head_entry[63] ? 2'b00 : head_entry[35:34];
    flit[66:33]   = head_entry[33:0];
    flit[67]      = head_entry[56];
    flit[68]      = !head_entry[63] && head_entry[57];
    flit[69]      = !head_entry[63] && head_entry[58];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flitv_q <= 1'b0;
    end else begin
      flitv_q <= send;
    end
  end

  always_ff @(posedge gclk) begin
    if (send) begin
      flit_q <= flit;
    end
  end

  assign snp_out_flitv = flitv_q && port_rst_n;
  assign snp_out_flit  = flit_q;

  // SNP-OUT CREDITS
  // Credits are kept until the session ends, not dropped when send_ok falls.
  // The request can fall and rise again faster than clk_aon samples it, and
  // the session then goes on with the cluster still counting those credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else if (session_end) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 4'(snp_out_lcrdv) - 4'(send);
    end
  end

  // CLEAR FIFO
  logic [CLEAR_DEPTH-1:0]       clear_valid_q;
  logic [CLEAR_DEPTH-1:0]       clear_head_q;      // one-hot
  logic [CLEAR_DEPTH-1:0]       clear_tail_q;      // one-hot
  logic [CLEAR_DEPTH-1:0][36:0] clear_entry_q;
  logic [36:0]                  clear_new;

  assign clear_new = {line[33:10], r_way_q, line[9:0]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      clear_valid_q <= '0;
      clear_head_q  <= CLEAR_DEPTH'(1);
      clear_tail_q  <= CLEAR_DEPTH'(1);
    end else begin
      clear_valid_q <= (clear_valid_q & ~(clear_issue ? clear_head_q : '0)) | (log_inval ? clear_tail_q : '0);
      if (clear_issue) begin
        clear_head_q <= {clear_head_q[CLEAR_DEPTH-2:0], clear_head_q[CLEAR_DEPTH-1]};
      end
      if (log_inval) begin
        clear_tail_q <= {clear_tail_q[CLEAR_DEPTH-2:0], clear_tail_q[CLEAR_DEPTH-1]};
      end
    end
  end

  logic [CLEAR_DEPTH-1:0][1:0] slot_bank;
  logic [CLEAR_DEPTH-1:0]      slot_macro;

  for (genvar slot = 0; slot < CLEAR_DEPTH; slot++) begin : g_clear
    always_ff @(posedge gclk) begin
      if (clear_tail_q[slot] && !clear_valid_q[slot]) begin
        clear_entry_q[slot] <= clear_new;
      end
    end

    assign slot_bank[slot]  = clear_entry_q[slot][1:0];
    assign slot_macro[slot] = clear_entry_q[slot][12];
  end

  // Bank and macro of the head after this edge, registered for S1. Both
  // cases are prepared and the issue decision only picks one.
  logic [CLEAR_DEPTH-1:0] clear_after_head;
  logic [1:0]             stay_bank;
  logic                   stay_macro;
  logic [1:0]             next_bank;
  logic                   next_macro;

  assign clear_after_head = {clear_head_q[CLEAR_DEPTH-2:0], clear_head_q[CLEAR_DEPTH-1]};

  always_comb begin
    stay_bank  = '0;
    stay_macro = 1'b0;
    next_bank  = '0;
    next_macro = 1'b0;
    for (int slot = 0; slot < CLEAR_DEPTH; slot++) begin
      if (clear_head_q[slot]) begin
        stay_bank  = stay_bank | (clear_valid_q[slot] ? slot_bank[slot] : clear_new[1:0]);
        stay_macro = stay_macro | (clear_valid_q[slot] ? slot_macro[slot] : clear_new[12]);
      end
      if (clear_after_head[slot]) begin
        next_bank  = next_bank | (clear_valid_q[slot] ? slot_bank[slot] : clear_new[1:0]);
        next_macro = next_macro | (clear_valid_q[slot] ? slot_macro[slot] : clear_new[12]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    clear_bank  <= clear_issue ? next_bank : stay_bank;
    clear_macro <= clear_issue ? next_macro : stay_macro;
  end

  always_comb begin
    clear_entry = '0;
    clear_free  = 4'(CLEAR_DEPTH);
    for (int slot = 0; slot < CLEAR_DEPTH; slot++) begin
      if (clear_head_q[slot]) begin
        clear_entry = clear_entry | clear_entry_q[slot];
      end
      clear_free = clear_free - 4'(clear_valid_q[slot]);
    end
  end

  assign clear_valid = |clear_valid_q;

  // FILTERED COUNT
  logic filtered_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filtered_q <= 1'b0;
    end else begin
      filtered_q <= answer;
    end
  end

  assign filtered = filtered_q;

  assign busy = any_queued || clear_valid || track_valid;

endmodule
