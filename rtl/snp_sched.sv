// Bank arbitration, write-place reservations and issue at S1, with the snoop tracker.
module snp_sched (
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst_n,

  // SNOOP HEAD
  input  logic                 snoop_valid,
  input  logic [62:0]          snoop_entry,
  input  logic [3:0]           snoop_older,
  input  logic [9:0]           snoop_set,
  input  logic [3:0]           snoop_fifo_valid,
  input  logic [3:0][9:0]      snoop_fifo_set,
  output logic                 snoop_issue,

  // UPDATE HEAD
  input  logic                 update_valid,
  input  logic [40:0]          update_entry,
  input  logic [3:0]           update_older,
  input  logic [9:0]           update_set,
  input  logic                 update_macro,
  input  logic [3:0]           update_fifo_valid,
  input  logic [3:0][9:0]      update_fifo_set,
  output logic                 update_issue,

  // CLEAR HEAD
  input  logic                 clear_valid,
  input  logic [36:0]          clear_entry,     // {tag, way, set}
  input  logic [1:0]           clear_bank,
  input  logic                 clear_macro,
  output logic                 clear_issue,

  // RESERVATIONS
  input  logic                 queue_room,
  input  logic [3:0]           response_free,
  input  logic [3:0]           clear_free,

  // ERROR INJECTION
  input  logic                 inj_armed,
  input  logic [31:0]          inj_mask,

  // ISSUE REGISTERS (C0)
  output logic [3:0]           look_valid,
  output logic [7:0]           look_row,
  output logic [23:0]          look_tag,
  output logic [3:0]           rmw_valid,
  output logic                 rmw_macro,
  output logic [7:0]           rmw_row,
  output logic [23:0]          rmw_tag,
  output logic [1:0]           rmw_lane,
  output logic [1:0]           rmw_op,
  output logic [1:0]           rmw_state,
  output logic                 rmw_inject,
  output logic [31:0]          inject_residual,
  output logic [5:0]           inject_syndrome,

  // WRITE PLACES
  output logic [3:0][1:0][1:0] pending,
  input  logic [3:0][1:0]      scrub_fresh,
  input  logic [3:0][1:0]      wrote,

  // TRACKER TO R AND Q
  output logic [33:0]          ahead_line,
  output logic [4:0]           ahead_opcode,
  output logic                 ahead_ret_to_src,
  output logic                 track_valid,
  output logic [62:0]          track_entry,

  // INITIALIZATION
  output logic                 init_busy,
  output logic [7:0]           init_row,
  output logic                 init_done,

  // CLOCK GATES
  input  logic [3:0]           bank_busy,
  input  logic                 snoop_busy,
  input  logic                 update_busy,
  input  logic                 replay_busy,
  input  logic                 response_busy,
  input  logic [2:0]           arrived,         // capture registers of SNP in, update and RSP in
  output logic [3:0]           bank_enable,
  output logic                 north_enable
);

  localparam logic [1:0] OP_EVICT = 2'd3;

  // CANDIDATES
  // Sets, banks and macros used in the decision come from registered head copies.
  logic [1:0] snoop_bank;
  logic [1:0] update_bank;

  assign snoop_bank  = snoop_set[1:0];
  assign update_bank = update_set[1:0];

  // WRITE PLACES
  // Each macro takes up to three writes counted from issue until the write
  // lands: two buffer places and the write register. At three, S1 also stops
  // reading the macro, so the write register can always move on.
  logic [3:0][1:0][1:0] pending_q;
  logic [7:0]           macro_full;      // indexed {bank, macro}
  logic [3:0]           bank_readable;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
      assign macro_full[2*bank + macro] = (pending_q[bank][macro] == 2'd3) ||
                                          ((pending_q[bank][macro] == 2'd2) && scrub_fresh[bank][macro]);
    end

    assign bank_readable[bank] = !macro_full[2*bank] && !macro_full[2*bank + 1];
  end

  // ORDER OF SNOOPS AND UPDATES
  logic snoop_behind_update;
  logic update_behind_snoop;

  always_comb begin
    snoop_behind_update = 1'b0;
    update_behind_snoop = 1'b0;
    for (int place = 0; place < 4; place++) begin
      if (snoop_older[place] && update_fifo_valid[place] && (update_fifo_set[place] == snoop_set)) begin
        snoop_behind_update = 1'b1;
      end
      if (update_older[place] && snoop_fifo_valid[place] && (snoop_fifo_set[place] == update_set)) begin
        update_behind_snoop = 1'b1;
      end
    end
  end

  // RESERVATIONS
  logic [4:0] track_valid_q;
  logic [2:0] in_flight;
  logic       places_free;

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < 5; stage++) begin
      in_flight = in_flight + 3'(track_valid_q[stage]);
    end
  end

  assign places_free = queue_room && (response_free > 4'(in_flight)) && (clear_free > 4'(in_flight));

  // CLEAR WAIT
  // A clear that has waited 16 cycles is due and takes its bank ahead of
  // the snoop, so that its wait is bounded under any snoop stream.
  logic [4:0] clear_wait_q;
  logic       clear_due;

  assign clear_due = clear_wait_q[4];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      clear_wait_q <= '0;
    end else if (clear_issue || !clear_valid) begin
      clear_wait_q <= '0;
    end else if (!clear_due) begin
      clear_wait_q <= clear_wait_q + 5'd1;
    end
  end

  // ARBITRATION
  logic update_waited_q;
  logic prefer_clear_q;
  logic update_ready;
  logic clear_ready;
  logic clear_backlog;
  logic pick_clear;
  logic rmw_ready;
  logic [1:0] rmw_bank;
  logic rmw_waited;
  logic rmw_macro_next;
  logic rmw_issue;
  logic snoop_ready;
  logic same_bank;

  assign update_ready = update_valid && !update_behind_snoop && !macro_full[{update_bank, update_macro}];
  // A clear goes only where no snoop reads this cycle, until it is due, so it
  // rarely costs an update or a snoop its slot. Updates go first until half
  // the clear FIFO is taken, which keeps a macro that takes one update every
  // two cycles at full rate, and the two then alternate so that clears
  // cannot starve.
  assign clear_ready   = clear_valid && !macro_full[{clear_bank, clear_macro}] &&
                         (clear_due || !(snoop_ready && (clear_bank == snoop_bank)));
  assign clear_backlog = clear_free <= 4'd4;
  assign pick_clear    = clear_ready && (!update_ready || clear_due || (prefer_clear_q && clear_backlog));
  assign rmw_ready    = update_ready || clear_ready;
  assign rmw_bank     = pick_clear ? clear_bank : update_bank;
  assign rmw_waited   = pick_clear ? clear_due : update_waited_q;
  assign rmw_macro_next = pick_clear ? clear_macro : update_macro;

  // An update that has waited a cycle, or a due clear, takes its bank ahead
  // of the snoop.
  assign snoop_ready = snoop_valid && !snoop_behind_update && bank_readable[snoop_bank] && places_free;
  assign same_bank   = rmw_bank == snoop_bank;
  assign snoop_issue = snoop_ready && !(rmw_ready && rmw_waited && same_bank);
  assign rmw_issue   = rmw_ready && !(snoop_ready && !rmw_waited && same_bank);
  assign update_issue = rmw_issue && !pick_clear;
  assign clear_issue  = rmw_issue && pick_clear;

  // The turn passes at every issued read-modify-write, so a clear that takes
  // a cycle in which the update's macro is busy has used the clears' turn.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      update_waited_q <= 1'b0;
      prefer_clear_q  <= 1'b0;
    end else begin
      update_waited_q <= update_valid && !update_issue;
      if (rmw_issue) begin
        prefer_clear_q <= !pick_clear;
      end
    end
  end

  // ERROR INJECTION
  // Every update issued while the mask is armed carries it as a candidate.
  // The bank decides at C2, where the tag is compared, whether the update
  // writes its way and takes the mask.
  logic        inject_now;
  logic [31:0] mask_residual;
  logic [5:0]  mask_syndrome;

  assign inject_now = update_issue && inj_armed;

  // What a read of the injected word decodes to. The mask holds while it is
  // armed, and the copy holds after it.
  snp_ecc_dec u_mask_dec (
    .codeword  (inj_mask),
    .corrected (mask_residual),
    .syndrome  (mask_syndrome)
  );

  always_ff @(posedge gclk) begin
    if (inj_armed) begin
      inject_residual <= mask_residual;
      inject_syndrome <= mask_syndrome;
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      look_valid <= '0;
      rmw_valid  <= '0;
    end else begin
      look_valid <= snoop_issue ? (4'd1 << snoop_bank) : 4'd0;
      rmw_valid  <= rmw_issue ? (4'd1 << rmw_bank) : 4'd0;
    end
  end

  always_ff @(posedge gclk) begin
    look_row   <= snoop_entry[9:2];
    look_tag   <= snoop_entry[33:10];
    rmw_macro  <= pick_clear ? clear_entry[12] : update_entry[36];
    rmw_row    <= pick_clear ? clear_entry[9:2] : update_entry[9:2];
    rmw_tag    <= pick_clear ? clear_entry[36:13] : update_entry[33:10];
    rmw_lane   <= pick_clear ? clear_entry[11:10] : update_entry[35:34];
    rmw_op     <= pick_clear ? OP_EVICT : update_entry[40:39];
    rmw_state  <= pick_clear ? 2'd0 : update_entry[38:37];
    rmw_inject <= inject_now;
  end

  // PENDING WRITES
  // The count settles from registered events first, so the issue decision
  // only adds its carry at the end.
  for (genvar bank = 0; bank < 4; bank++) begin : g_pending_bank
    for (genvar macro = 0; macro < 2; macro++) begin : g_pending_macro
      logic [1:0] settled;

      assign settled = pending_q[bank][macro] + 2'(scrub_fresh[bank][macro]) - 2'(wrote[bank][macro]);

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          pending_q[bank][macro] <= '0;
        end else begin
          pending_q[bank][macro] <= settled + 2'(rmw_issue && (rmw_bank == 2'(bank)) && (rmw_macro_next == 1'(macro)));
        end
      end
    end
  end

  assign pending = pending_q;

  // TRACKER
  // Fields of each issued snoop, aligned with its lookup from C0 to R.
  logic [4:0][62:0] track_entry_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      track_valid_q <= '0;
    end else begin
      track_valid_q <= {track_valid_q[3:0], snoop_issue};
    end
  end

  always_ff @(posedge gclk) begin
    track_entry_q <= {track_entry_q[3:0], snoop_entry};
  end

  assign ahead_line       = track_entry_q[3][33:0];
  assign ahead_opcode     = track_entry_q[3][55:51];
  assign ahead_ret_to_src = track_entry_q[3][58];
  assign track_valid = track_valid_q[4];
  assign track_entry = track_entry_q[4];

  // INITIALIZATION
  logic       init_busy_q;
  logic [7:0] init_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      init_row_q  <= '0;
    end else if (init_busy_q) begin
      init_busy_q <= init_row_q != 8'd255;
      init_row_q  <= init_row_q + 8'd1;
    end
  end

  assign init_busy = init_busy_q;
  assign init_row  = init_row_q;
  assign init_done = !init_busy_q;

  // CLOCK GATE ENABLES
  // Gates stay open through reset so that gated flops see their synchronous reset.
  logic [3:0] bank_wanted;
  logic       north_wanted;
  logic       north_enable_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_wanted
    assign bank_wanted[bank] = init_busy_q || bank_busy[bank] || look_valid[bank] || rmw_valid[bank] ||
                               (snoop_valid && (snoop_bank == 2'(bank))) ||
                               (update_valid && (update_bank == 2'(bank))) ||
                               (clear_valid && (clear_bank == 2'(bank)));
  end

  assign north_wanted = snoop_busy || update_busy || replay_busy || response_busy ||
                        (|look_valid) || (|rmw_valid) || (|track_valid_q) ||
                        (|pending_q) || (|scrub_fresh) || (|wrote);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable    <= '1;
      north_enable_q <= 1'b1;
    end else begin
      bank_enable    <= bank_wanted;
      north_enable_q <= north_wanted;
    end
  end

  // A transfer at a port opens the north gate for the next edge. The capture
  // registers already hold that transfer's valid, so the port valids join
  // here, after their flops, and not in front of north_enable_q. Both are
  // registers, so the enable is still ready early in the cycle.
  assign north_enable = north_enable_q || (|arrived);

endmodule
