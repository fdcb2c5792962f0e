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
  input  logic        filter_block,      // shadow lost, or loss not yet cleared
  output logic        filter_on,

  input  logic [31:0] inj_mask_h,        // hclk, held while the toggle is pending
  input  logic        inj_toggle_h,      // hclk, asynchronous
  output logic [31:0] inj_mask,
  output logic        inj_armed,
  input  logic        inj_used,          // an update took the mask on the last edge
  output logic        inj_done_toggle,   // to hclk
  output logic        inj_ack,           // to hclk, the request is taken

  input  logic        snap_toggle_h,     // hclk request, asynchronous
  input  logic        snap_clear_log_h,  // hclk, held with the request
  output logic        snap_ack_toggle,   // to hclk
  output logic [5:0][31:0] snap_data,  // held: log, ce, ue, filtered, wake, scrub drops
  output logic        ic_ready           // out of reset and initialized
);

  // SYNCHRONIZERS
  logic filter_en;
  logic inj_request;
  logic snap_toggle;

  // Reset high, so that an enable already set across rst_ic_n is not taken
  // for a 0 to 1 write.
  snp_sync #(.RESET_VALUE(1'b1)) u_filter_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (filter_en_h),
    .q     (filter_en)
  );

  snp_sync u_inj_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (inj_toggle_h),
    .q     (inj_request)
  );

  snp_sync u_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_toggle_h),
    .q     (snap_toggle)
  );

  // READY
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done;
    end
  end

  // FILTER ENABLE
  // A 0 to 1 change seen while filter_block is high is used up, so the
  // enable must be written 0 and then 1 again after SHADOW_LOST is cleared.
  logic filter_en_last_q;
  logic filter_on_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_en_last_q <= 1'b1;
      filter_on_q      <= 1'b0;
    end else begin
      filter_en_last_q <= filter_en;
      filter_on_q      <= filter_en && (filter_on_q || (!filter_en_last_q && !filter_block));
    end
  end

  // EVENT COUNTS
  logic [2:0] corrected_events;
  logic [2:0] uncorrectable_events;
  logic [2:0] drop_events;

  always_comb begin
    corrected_events     = '0;
    uncorrectable_events = '0;
    drop_events          = '0;
    for (int bank = 0; bank < 4; bank++) begin
      corrected_events     = corrected_events + 3'(ecc_valid[bank] && !ecc_ue[bank]);
      uncorrectable_events = uncorrectable_events + 3'(ecc_valid[bank] && ecc_ue[bank]);
      drop_events          = drop_events + 3'(scrub_drop[bank]);
    end
  end

  // COUNTERS
  logic [31:0] corrected_count_q;
  logic [31:0] uncorrectable_count_q;
  logic [31:0] filtered_count_q;
  logic [31:0] wake_count_q;
  logic [31:0] drop_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count_q     <= '0;
      uncorrectable_count_q <= '0;
      filtered_count_q      <= '0;
      wake_count_q          <= '0;
      drop_count_q          <= '0;
    end else begin
      corrected_count_q     <= corrected_count_q + 32'(corrected_events);
      uncorrectable_count_q <= uncorrectable_count_q + 32'(uncorrectable_events);
      filtered_count_q      <= filtered_count_q + 32'(filtered);
      wake_count_q          <= wake_count_q + 32'(wake_event);
      drop_count_q          <= drop_count_q + 32'(drop_events);
    end
  end

  // SNAPSHOT REQUEST
  logic snap_seen_q;
  logic snap_request;
  logic clear_log;

  assign snap_request = ready_q && (snap_toggle != snap_seen_q);
  assign clear_log    = snap_request && snap_clear_log_h;

  // ECC LOG
  // First error, lowest bank
  logic        first_found;
  logic        second_found;
  logic        first_ue;
  logic [2:0]  first_way;
  logic [9:0]  first_set;
  logic [5:0]  first_syndrome;

  always_comb begin
    first_found    = 1'b0;
    second_found   = 1'b0;
    first_ue       = 1'b0;
    first_way      = '0;
    first_set      = '0;
    first_syndrome = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (ecc_valid[bank] && first_found) begin
        second_found = 1'b1;
      end
      if (ecc_valid[bank] && !first_found) begin
        first_found    = 1'b1;
        first_ue       = ecc_ue[bank];
        first_way      = ecc_way[bank];
        first_set      = ecc_set[bank];
        first_syndrome = ecc_syndrome[bank];
      end
    end
  end

  // Log register
  logic        log_valid_q;
  logic        log_ue_q;
  logic        log_overflow_q;
  logic [2:0]  log_way_q;
  logic [9:0]  log_set_q;
  logic [5:0]  log_syndrome_q;
  logic        log_empty;

  assign log_empty = clear_log || !log_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid_q    <= 1'b0;
      log_ue_q       <= 1'b0;
      log_overflow_q <= 1'b0;
      log_way_q      <= '0;
      log_set_q      <= '0;
      log_syndrome_q <= '0;
    end else if (log_empty) begin
      log_valid_q    <= first_found;
      log_ue_q       <= first_ue;
      log_overflow_q <= second_found;
      log_way_q      <= first_way;
      log_set_q      <= first_set;
      log_syndrome_q <= first_syndrome;
    end else if (first_found) begin
      log_overflow_q <= 1'b1;
    end
  end

  // Register layout
  logic [31:0] log_word;

  assign log_word = {10'd0, log_syndrome_q, log_set_q, log_way_q, log_overflow_q, log_ue_q, log_valid_q};

  // SNAPSHOT RESPONDER
  // Until initialization ends the seen and acknowledge toggles follow the
  // request, so that toggle parity left over from before rst_ic_n starts no
  // copy. The words have no reset, because hclk can still take them for a
  // few cycles after rst_ic_n asserts.
  logic [5:0][31:0] snap_data_q;
  logic             snap_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_seen_q <= 1'b0;
      snap_ack_q  <= 1'b0;
    end else if (!ready_q || snap_request) begin
      snap_seen_q <= snap_toggle;
      snap_ack_q  <= snap_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_request && !snap_clear_log_h) begin
      snap_data_q <= {drop_count_q, wake_count_q, filtered_count_q,
                      uncorrectable_count_q, corrected_count_q, log_word};
    end
  end

  // ERROR INJECTION
  // inj_toggle_h is a four-phase request, acknowledged when it is taken and
  // again when the mask is used, not a toggle, so that hclk dropping the
  // request cancels an armed mask. The mask is loaded once, at the take.
  logic        inj_ack_q;
  logic        inj_done_q;
  logic        inj_armed_q;
  logic [31:0] inj_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_ack_q   <= 1'b0;
      inj_done_q  <= 1'b0;
      inj_armed_q <= 1'b0;
      inj_mask_q  <= '0;
    end else if (!inj_request) begin
      inj_ack_q   <= 1'b0;
      inj_done_q  <= 1'b0;
      inj_armed_q <= 1'b0;
      inj_mask_q  <= '0;
    end else if (ready_q && !inj_ack_q) begin
      inj_ack_q   <= 1'b1;
      inj_armed_q <= 1'b1;
      inj_mask_q  <= inj_mask_h;
    end else if (inj_armed_q && inj_used) begin
      inj_done_q  <= 1'b1;
      inj_armed_q <= 1'b0;
      inj_mask_q  <= '0;
    end
  end

  // OUTPUTS
  assign filter_on       = filter_on_q;
  assign inj_mask        = inj_mask_q;
  assign inj_armed       = inj_armed_q;
  assign inj_done_toggle = inj_done_q;
  assign inj_ack         = inj_ack_q;
  assign snap_ack_toggle = snap_ack_q;
  assign snap_data       = snap_data_q;
  assign ic_ready        = ready_q;

endmodule
