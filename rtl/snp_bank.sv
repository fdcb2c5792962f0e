// Tag bank with two macros, its read pipeline, write buffers, compare and merge.
module snp_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            gclk,
  input  logic            rst_n,

  // INITIALIZATION
  input  logic            init_busy,
  input  logic [7:0]      init_row,

  // ISSUE REGISTERS
  input  logic            look_valid,
  input  logic [7:0]      look_row,
  input  logic [23:0]     look_tag,
  input  logic            rmw_valid,
  input  logic            rmw_macro,
  input  logic [7:0]      rmw_row,
  input  logic [23:0]     rmw_tag,
  input  logic [1:0]      rmw_lane,
  input  logic [1:0]      rmw_op,        // 0 fill, 1 upgrade, 2 downgrade, 3 eviction or clear
  input  logic [1:0]      rmw_state,
  input  logic            rmw_inject,    // candidate for the armed mask
  input  logic [31:0]     inject_residual,
  input  logic [5:0]      inject_syndrome,
  input  logic            inj_armed,
  input  logic            inj_taken,     // a bank took the mask on the last edge
  output logic            inj_took,

  // WRITE PLACES
  input  logic [1:0][1:0] pending,       // per macro, as counted at S1
  output logic [1:0]      scrub_fresh,
  output logic [1:0]      wrote,

  // LOOKUP OUTCOME
  output logic            result_valid,
  output logic            result_hit,
  output logic            result_multi,
  output logic            result_ue,
  output logic [1:0]      result_state,
  output logic [2:0]      result_way,

  // ECC EVENTS
  output logic            ecc_valid,
  output logic            ecc_ue,
  output logic [9:0]      ecc_set,
  output logic [2:0]      ecc_way,
  output logic [5:0]      ecc_syndrome,
  output logic            scrub_drop,

  output logic            busy
);

  // A row in flight is kept decoded, as the corrected word and the syndrome
  // that a read of each stored lane would give. Words sit in [127:0] and
  // syndromes in [151:128].
  localparam int         ROW      = 152;
  localparam logic [1:0] OP_FILL  = 2'd0;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // Hamming position of each codeword bit. Check bit 5 covers the whole word and takes position 0.
  function automatic logic [159:0] position_table();
    int index;
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_table[5*index +: 5] = 5'(position);
        index++;
      end
    end
    for (int check = 0; check < 5; check++) begin
      position_table[5*(26 + check) +: 5] = 5'(1 << check);
    end
    position_table[155 +: 5] = 5'd0;
  endfunction

  localparam logic [159:0] POSITION = position_table();

  // Bits that a read corrects in a stored word with this syndrome.
  function automatic logic [31:0] flip_of(input logic [5:0] syndrome);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip_of[bit_index] = syndrome[5] && (syndrome[4:0] == POSITION[5*bit_index +: 5]);
    end
  endfunction

  // READ STAGE
  logic        read_valid_q;
  logic        read_lookup_q;
  logic        read_macro_q;
  logic [7:0]  read_row_q;
  logic [23:0] read_tag_q;
  logic [1:0]  read_lane_q;
  logic [1:0]  read_op_q;
  logic [1:0]  read_state_q;
  logic        read_inject_q;
  logic [7:0]  issue_row;

  assign issue_row = look_valid ? look_row : rmw_row;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= look_valid || rmw_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_lookup_q <= look_valid;
    read_macro_q  <= rmw_macro;
    read_row_q    <= issue_row;
    read_tag_q    <= look_valid ? look_tag : rmw_tag;
    read_lane_q   <= rmw_lane;
    read_op_q     <= rmw_op;
    read_state_q  <= rmw_state;
    read_inject_q <= rmw_inject;
  end

  // New word of the named way
  logic [31:0] new_codeword;
  logic [31:0] new_word;

  snp_ecc_enc u_enc (
    .data     ({read_state_q, read_tag_q}),
    .codeword (new_codeword)
  );

  assign new_word = (read_op_q == OP_EVICT) ? 32'd0 : new_codeword;

  // C1
  logic        c1_valid_q;
  logic        c1_lookup_q;
  logic        c1_macro_q;
  logic [7:0]  c1_row_q;
  logic [23:0] c1_tag_q;
  logic        c1_fill_q;
  logic [1:0][3:0] c1_named_q;             // RMW of this macro and lane
  logic [31:0] c1_new_word_q;
  logic        c1_inject_q;

  logic [1:0][3:0] read_named;

  for (genvar macro = 0; macro < 2; macro++) begin : g_read_named
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign read_named[macro][lane] = read_valid_q && !read_lookup_q && (read_macro_q == macro) && (read_lane_q == lane);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
      c1_named_q <= '0;
    end else begin
      c1_valid_q <= read_valid_q;
      c1_named_q <= read_named;
    end
  end

  always_ff @(posedge gclk) begin
    c1_lookup_q       <= read_lookup_q;
    c1_macro_q        <= read_macro_q;
    c1_row_q          <= read_row_q;
    c1_tag_q          <= read_tag_q;
    c1_fill_q         <= (read_op_q == OP_FILL);
    c1_new_word_q     <= new_word;
    c1_inject_q       <= read_inject_q;
  end

  // INJECTION AT C2
  // The candidate takes the mask only if it writes its way, with the mask
  // still armed and not taken by the update one ahead. The named word is
  // kept decoded, so the residual and syndrome of the mask are merged.
  logic        inject_ok;
  logic [31:0] named_word;
  logic [5:0]  named_syndrome;
  logic [7:0]  lane_named;
  logic        inj_took_q;

  assign inject_ok      = c1_inject_q && inj_armed && !inj_taken;
  assign named_word     = c1_new_word_q ^ (inject_ok ? inject_residual : 32'd0);
  assign named_syndrome = inject_ok ? inject_syndrome : 6'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inj_took_q <= 1'b0;
    end else begin
      inj_took_q <= inject_ok && (|lane_named);
    end
  end

  assign inj_took = inj_took_q;

  // PER-MACRO SIGNALS
  logic [1:0]           macro_ce;
  logic [1:0]           macro_we;
  logic [1:0][7:0]      macro_addr;
  logic [1:0][127:0]    macro_wdata;
  logic [1:0][127:0]    macro_rdata;
  logic [1:0]           write_valid_q;     // write register
  logic [1:0]           scrub_fresh_q;     // write register holds a scrub
  logic [1:0][7:0]      write_row_q;
  logic [1:0][ROW-1:0]  write_data_q;
  logic [1:0][1:0]      buffer_valid_q;    // write buffer, place 0 leaves first
  logic [1:0]           write_now;
  logic [1:0]           wrote_q;
  logic [1:0][ROW-1:0]  c1_data_q;
  logic [1:0][ROW-1:0]  row_data;
  logic [1:0]           late_match_q;
  logic [1:0]           rmw_take;
  logic [1:0]           scrub_take;
  logic [1:0]           scrub_room;
  logic [1:0]           ce_found;
  logic [7:0]           way_ce;
  logic [7:0]           way_ue;
  logic [7:0]           way_holds;

  snp_sram u_sram0 (
    .clk   (gclk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  snp_sram u_sram1 (
    .clk   (gclk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro

    // MACRO ACCESS
    // Reads take the macro first. A write leaves the buffer, or the write
    // register when the buffer is empty, on an edge without a read.
    logic           macro_read;
    logic           write_from_buffer;
    logic           write_from_register;
    logic [7:0]     write_row;
    logic [ROW-1:0] write_data;
    logic [1:0][7:0]     buffer_row_q;
    logic [1:0][ROW-1:0] buffer_data_q;

    assign macro_read          = look_valid || (rmw_valid && (rmw_macro == macro));
    assign write_from_buffer   = !macro_read && buffer_valid_q[macro][0];
    assign write_from_register = !macro_read && !buffer_valid_q[macro][0] && write_valid_q[macro];
    assign write_now[macro]    = write_from_buffer || write_from_register;
    assign write_row           = buffer_valid_q[macro][0] ? buffer_row_q[0] : write_row_q[macro];
    assign write_data          = buffer_valid_q[macro][0] ? buffer_data_q[0] : write_data_q[macro];

    assign macro_ce[macro]   = init_busy || macro_read || write_now[macro];
    assign macro_we[macro]   = init_busy || write_now[macro];
    assign macro_addr[macro] = init_busy ? init_row : (macro_read ? issue_row : write_row);

    for (genvar lane = 0; lane < 4; lane++) begin : g_write_lane
      assign macro_wdata[macro][32*lane +: 32] = init_busy ? 32'd0 :
        write_data[32*lane +: 32] ^ flip_of(write_data[128 + 6*lane +: 6]);
    end

    // DECODE AND EARLY FORWARD
    // Writes still in the write register or buffer during the read cycle are
    // taken here, newest first. The only row that can change later is the
    // result of the operation one ahead, which C2 takes from the write register.
    logic [ROW-1:0] decoded;
    logic           forward_hit;
    logic [ROW-1:0] forward_value;
    logic [ROW-1:0] forward_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_read_lane
      snp_ecc_dec u_dec (
        .codeword  (macro_rdata[macro][32*lane +: 32]),
        .corrected (decoded[32*lane +: 32]),
        .syndrome  (decoded[128 + 6*lane +: 6])
      );
    end

    // Select and data are built from registers alone to leave the macro read
    // one mux before C1.
    always_comb begin
      forward_hit   = 1'b0;
      forward_value = buffer_data_q[0];
      if (buffer_valid_q[macro][0] && (buffer_row_q[0] == read_row_q)) begin
        forward_hit   = 1'b1;
        forward_value = buffer_data_q[0];
      end
      if (buffer_valid_q[macro][1] && (buffer_row_q[1] == read_row_q)) begin
        forward_hit   = 1'b1;
        forward_value = buffer_data_q[1];
      end
      if (write_valid_q[macro] && (write_row_q[macro] == read_row_q)) begin
        forward_hit   = 1'b1;
        forward_value = write_data_q[macro];
      end
    end

    assign forward_data = forward_hit ? forward_value : decoded;

    always_ff @(posedge gclk) begin
      c1_data_q[macro] <= forward_data;
    end

    // C2 LATE FORWARD
    // The write register holds the row as the operation one ahead left it,
    // written or not, so the select is a register made a cycle early.
    always_ff @(posedge gclk) begin
      late_match_q[macro] <= c1_valid_q && (c1_lookup_q || (c1_macro_q == macro)) && (c1_row_q == read_row_q);
    end

    assign row_data[macro] = late_match_q[macro] ? write_data_q[macro] : c1_data_q[macro];

    // C2 SCRUB AND MERGE
    // A scrub takes a place only while at most one other write is counted for
    // the macro, so a place is left for an RMW issued at S1 in this cycle.
    logic [ROW-1:0] merged_data;
    logic           buffer_push;

    assign ce_found[macro]   = |way_ce[4*macro +: 4];
    assign scrub_room[macro] = (pending[macro] == 2'd0) || ((pending[macro] == 2'd1) && !scrub_fresh[macro]);
    assign scrub_take[macro] = c1_valid_q && c1_lookup_q && ce_found[macro] && scrub_room[macro];
    assign rmw_take[macro]   = c1_valid_q && !c1_lookup_q && (c1_macro_q == macro);

    for (genvar lane = 0; lane < 4; lane++) begin : g_merge_lane
      logic named;

      assign named = c1_named_q[macro][lane] && (c1_fill_q || way_holds[4*macro + lane]);
      assign lane_named[4*macro + lane] = named;

      // A lane written back keeps only an uncorrectable syndrome. A lookup
      // that takes no scrub keeps every syndrome, because the late forward
      // of the next operation still reads its row.
      assign merged_data[32*lane +: 32] = named ? named_word : row_data[macro][32*lane +: 32];
      assign merged_data[128 + 6*lane +: 6] = named ? named_syndrome :
        ((way_ue[4*macro + lane] || !(rmw_take[macro] || scrub_take[macro])) ? row_data[macro][128 + 6*lane +: 6] : 6'd0);
    end

    // WRITE REGISTER AND BUFFER
    assign buffer_push = write_valid_q[macro] && !write_from_register;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        write_valid_q[macro]  <= 1'b0;
        scrub_fresh_q[macro]  <= 1'b0;
        buffer_valid_q[macro] <= '0;
        wrote_q[macro]        <= 1'b0;
      end else begin
        write_valid_q[macro] <= rmw_take[macro] || scrub_take[macro];
        scrub_fresh_q[macro] <= scrub_take[macro];
        wrote_q[macro]       <= write_now[macro];
        if (write_from_buffer && !buffer_push) begin
          buffer_valid_q[macro] <= {1'b0, buffer_valid_q[macro][1]};
        end else if (!write_from_buffer && buffer_push) begin
          buffer_valid_q[macro] <= {buffer_valid_q[macro][0], 1'b1};
        end
      end
    end

    always_ff @(posedge gclk) begin
      write_row_q[macro]  <= c1_row_q;
      write_data_q[macro] <= merged_data;
      if (write_from_buffer) begin
        buffer_row_q[0]  <= buffer_valid_q[macro][1] ? buffer_row_q[1] : write_row_q[macro];
        buffer_data_q[0] <= buffer_valid_q[macro][1] ? buffer_data_q[1] : write_data_q[macro];
      end else if (buffer_push && !buffer_valid_q[macro][0]) begin
        buffer_row_q[0]  <= write_row_q[macro];
        buffer_data_q[0] <= write_data_q[macro];
      end
      if (buffer_push && (write_from_buffer ? buffer_valid_q[macro][1] : buffer_valid_q[macro][0])) begin
        buffer_row_q[1]  <= write_row_q[macro];
        buffer_data_q[1] <= write_data_q[macro];
      end
    end

  end

  // C2 CHECK AND COMPARE
  // Every way is compared on both sources and the late forward picks the
  // result. This keeps the row mux off the compare and off the merge of the
  // named lane.
  function automatic logic lane_holds(input logic [ROW-1:0] row, input int lane, input logic [23:0] tag);
    logic [25:0] word;
    logic [5:0]  syndrome;
    word       = row[32*lane +: 26];
    syndrome   = row[128 + 6*lane +: 6];
    lane_holds = (syndrome[5] || (syndrome[4:0] == 5'd0)) && (word[25:24] != 2'd0) && (word[23:0] == tag);
  endfunction

  logic [7:0]      way_error;
  logic [7:0][1:0] way_state;
  logic [7:0][5:0] way_syndrome;

  for (genvar way = 0; way < 8; way++) begin : g_way
    logic read_holds;
    logic late_holds;

    assign way_syndrome[way] = row_data[way / 4][128 + 6*(way % 4) +: 6];
    assign way_state[way]    = row_data[way / 4][32*(way % 4) + 24 +: 2];
    assign way_ce[way]       = way_syndrome[way][5];
    assign way_ue[way]       = !way_syndrome[way][5] && (way_syndrome[way][4:0] != 5'd0);
    assign way_error[way]    = way_ce[way] || way_ue[way];
    assign read_holds        = lane_holds(c1_data_q[way / 4], way % 4, c1_tag_q);
    assign late_holds        = lane_holds(write_data_q[way / 4], way % 4, c1_tag_q);
    assign way_holds[way]    = late_match_q[way / 4] ? late_holds : read_holds;
  end

  // LOOKUP OUTCOME
  logic       any_hit;
  logic       multi_hit;
  logic [1:0] hit_state;
  logic [2:0] hit_way;

  always_comb begin
    any_hit   = 1'b0;
    multi_hit = 1'b0;
    hit_state = '0;
    hit_way   = '0;
    for (int way = 0; way < 8; way++) begin
      if (way_holds[way]) begin
        multi_hit = multi_hit || any_hit;
        any_hit   = 1'b1;
        hit_state = hit_state | way_state[way];
        hit_way   = hit_way | 3'(way);
      end
    end
  end

  // ECC EVENT
  // A lookup gives one event, for its lowest way with an error. An RMW
  // corrects what it reads without a report.
  logic       error_found;
  logic       error_ue;
  logic [2:0] error_way;
  logic [5:0] error_syndrome;

  always_comb begin
    error_found    = 1'b0;
    error_ue       = 1'b0;
    error_way      = '0;
    error_syndrome = '0;
    for (int way = 7; way >= 0; way--) begin
      if (way_error[way]) begin
        error_found    = 1'b1;
        error_ue       = way_ue[way];
        error_way      = 3'(way);
        error_syndrome = way_syndrome[way];
      end
    end
  end

  // OUTCOME AND EVENT REGISTERS
  logic       lookup_done;
  logic [1:0] scrub_lost;

  assign lookup_done = c1_valid_q && c1_lookup_q;
  assign scrub_lost  = {2{lookup_done}} & ce_found & ~scrub_room;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_multi <= 1'b0;
      result_ue    <= 1'b0;
      result_state <= '0;
      result_way   <= '0;
      ecc_valid    <= 1'b0;
      ecc_ue       <= 1'b0;
      ecc_way      <= '0;
      ecc_set      <= '0;
      ecc_syndrome <= '0;
      scrub_drop   <= 1'b0;
    end else begin
      result_valid <= lookup_done;
      result_hit   <= lookup_done && any_hit;
      result_multi <= lookup_done && multi_hit;
      result_ue    <= lookup_done && (|way_ue);
      result_state <= lookup_done ? hit_state : 2'd0;
      result_way   <= lookup_done ? hit_way : 3'd0;
      ecc_valid    <= lookup_done && error_found;
      ecc_ue       <= lookup_done && error_ue;
      ecc_way      <= lookup_done ? error_way : 3'd0;
      ecc_set      <= lookup_done ? {c1_row_q, BANK} : 10'd0;
      ecc_syndrome <= lookup_done ? error_syndrome : 6'd0;
      scrub_drop   <= |scrub_lost;
    end
  end

  // SCHEDULER FEEDBACK
  assign scrub_fresh = scrub_fresh_q;
  assign wrote       = wrote_q;

  assign busy = read_valid_q || c1_valid_q || result_valid || ecc_valid || scrub_drop || inj_took_q ||
                (|write_valid_q) || (|buffer_valid_q) || (|wrote_q);

endmodule
