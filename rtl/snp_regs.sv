// AHB-Lite register file in the hclk domain.
module snp_regs (
  input  logic        hclk,
  input  logic        rst_n,             // synchronized hresetn

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        filter_en,
  input  logic        filter_on_ic,      // asynchronous
  input  logic        ic_ready_ic,       // asynchronous
  input  logic        wake_req_aon,      // asynchronous
  input  logic        wake_ack,          // port, asynchronous
  input  logic        cluster_live,      // port, asynchronous
  input  logic        shadow_lost_aon,   // asynchronous
  input  logic [15:0] loss_seq_aon,      // asynchronous, Gray
  input  logic        clear_ack_aon,     // asynchronous
  output logic        clear_request,
  output logic [15:0] clear_seq,

  output logic [31:0] inj_mask,
  output logic        inj_toggle,
  input  logic        inj_done_toggle_ic, // asynchronous
  input  logic        inj_ack_ic,         // asynchronous

  output logic        snap_toggle,
  output logic        snap_clear_log,
  input  logic        snap_ack_toggle_ic, // asynchronous
  input  logic [5:0][31:0] snap_data_ic // qualified by the acknowledge
);

  localparam logic [9:0] CTRL       = 10'h000;
  localparam logic [9:0] STATUS     = 10'h001;
  localparam logic [9:0] ECC_INJ    = 10'h002;
  localparam logic [9:0] ECC_LOG    = 10'h004;
  localparam logic [9:0] SCRUB_DROP = 10'h009;
  localparam logic [2:0] SIZE_WORD  = 3'b010;

  // A clear starts only after the acknowledge has been low this long, which
  // outlasts one that clk_aon may still raise for a request cut short by
  // hresetn.
  localparam logic [5:0] CLEAR_QUIET = 6'd63;

  // Snapshot accesses give up after this many wait states, which keeps
  // every access within 16 hclk cycles even with clk_ic stopped.
  localparam logic [3:0] WAIT_LIMIT = 4'd12;

  // SYNCHRONIZERS
  logic [4:0] status_sync;
  logic       filter_on;
  logic       ic_ready;
  logic       wake_req_seen;
  logic       wake_ack_seen;
  logic       live;
  logic       shadow_lost;
  logic [15:0] loss_seq;
  logic        clear_ack;
  logic       inj_done;
  logic       inj_ack;
  logic       snap_ack;

  // The status levels keep sampling through hresetn, so they are valid on
  // the first edge after release. A reset copy would refuse a FILTER_EN
  // write and abort a snapshot read sampled on that edge.
  snp_sync #(.WIDTH(5)) u_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({cluster_live, wake_ack, wake_req_aon, ic_ready_ic, filter_on_ic}),
    .q     (status_sync)
  );

  assign {live, wake_ack_seen, wake_req_seen, ic_ready, filter_on} = status_sync;

  snp_sync u_lost_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (shadow_lost_aon),
    .q     (shadow_lost)
  );

  snp_sync #(.WIDTH(16)) u_seq_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (loss_seq_aon),
    .q     (loss_seq)
  );

  snp_sync #(.RESET_VALUE(1'b1)) u_clear_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (clear_ack_aon),
    .q     (clear_ack)
  );

  // The injection acknowledges keep sampling through hresetn, so that no
  // new request starts before clk_ic has let go of the one that it cut.
  snp_sync #(.WIDTH(2)) u_inj_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({inj_ack_ic, inj_done_toggle_ic}),
    .q     ({inj_ack, inj_done})
  );

  snp_sync u_snap_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (snap_ack_toggle_ic),
    .q     (snap_ack)
  );

  // ADDRESS PHASE
  // Address-phase flops load only from these decoded terms, never from a bus
  // input directly, because Verilator can give a direct read the value that
  // the testbench drives for the data phase on the same edge.
  logic [9:0] word;
  logic       access;
  logic       read_access;
  logic       full_write;
  logic       local_write;
  logic       snap_read;
  logic       snap_clear;
  logic       snap_start;
  logic [2:0] snap_start_index;

  assign word             = haddr[11:2];
  assign access           = hsel && hready && htrans[1];
  assign read_access      = access && !hwrite;
  assign full_write       = access && hwrite && (hsize == SIZE_WORD);
  assign local_write      = full_write && (word == CTRL || word == STATUS || word == ECC_INJ);
  assign snap_read        = read_access && word >= ECC_LOG && word <= SCRUB_DROP;
  assign snap_clear       = full_write && word == ECC_LOG;
  assign snap_start       = snap_read || snap_clear;
  assign snap_start_index = 3'(word - ECC_LOG);

  // Byte offset and the SEQ bit select nothing here
  logic unused_bits;

  assign unused_bits = ^{haddr[1:0], htrans[0]};

  // DATA PHASE WRITES
  logic       write_q;
  logic [9:0] write_word_q;
  logic       write_ctrl;
  logic       write_status;
  logic       write_inj;

  assign write_ctrl   = write_q && write_word_q == CTRL;
  assign write_status = write_q && write_word_q == STATUS;
  assign write_inj    = write_q && write_word_q == ECC_INJ;

  // CONTROL REGISTERS
  logic        filter_en_q;
  logic        filter_en_next;

  assign filter_en_next  = write_ctrl ? (hwdata[0] && !shadow_lost) : filter_en_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      filter_en_q <= 1'b0;
    end else begin
      filter_en_q <= filter_en_next;
    end
  end

  // ERROR INJECTION
  // ECC_INJ holds the last value written until an update uses it. A
  // four-phase request carries a held copy to clk_ic. A write while the
  // request is out makes the copy stale, and the request is dropped once
  // clk_ic has taken it and raised again with the new value.
  logic        inj_request_q;
  logic        inj_request_next;
  logic        inj_stale_q;
  logic [31:0] inj_value_q;
  logic [31:0] inj_value_next;
  logic [31:0] inj_mask_q;
  logic        inj_used;
  logic        inj_drop;
  logic        inj_start;

  assign inj_used         = inj_request_q && inj_done && !inj_stale_q;
  assign inj_drop         = inj_request_q && inj_ack && (inj_done || inj_stale_q || write_inj);
  assign inj_start        = !inj_request_q && !inj_ack && !inj_done && (inj_value_q != '0);
  assign inj_request_next = inj_start || (inj_request_q && !inj_drop);
  assign inj_value_next   = write_inj ? hwdata : (inj_used ? '0 : inj_value_q);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      inj_request_q <= 1'b0;
      inj_stale_q   <= 1'b0;
      inj_value_q   <= '0;
    end else begin
      inj_request_q <= inj_request_next;
      inj_stale_q   <= inj_request_next && (inj_stale_q || write_inj);
      inj_value_q   <= inj_value_next;
    end
  end

  // The held copy has no reset, because clk_ic can still load it for a few
  // cycles after hresetn drops the request.
  always_ff @(posedge hclk) begin
    if (inj_start) begin
      inj_mask_q <= inj_value_q;
    end
  end

  // SHADOW_LOST CLEAR
  logic        clear_request_q;
  logic        clear_request_next;
  logic        clear_busy;
  logic        clear_busy_next;
  logic [5:0]  clear_quiet_q;
  logic [15:0] clear_seq_q;
  logic        clear_start;

  assign clear_busy         = clear_request_q || clear_ack || clear_quiet_q != CLEAR_QUIET;
  assign clear_start        = write_status && hwdata[1] && shadow_lost && hwdata[31:16] == loss_seq && !clear_busy;
  assign clear_request_next = clear_start || (clear_request_q && !clear_ack);
  assign clear_busy_next    = clear_start || clear_busy;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      clear_request_q <= 1'b0;
      clear_quiet_q   <= '0;
    end else begin
      clear_request_q <= clear_request_next;
      if (clear_ack || clear_request_q) begin
        clear_quiet_q <= '0;
      end else if (clear_quiet_q != CLEAR_QUIET) begin
        clear_quiet_q <= clear_quiet_q + 6'd1;
      end
    end
  end

  // The value has no reset, so that a request cut short by hresetn still
  // names what software wrote.
  always_ff @(posedge hclk) begin
    if (clear_start) begin
      clear_seq_q <= hwdata[31:16];
    end
  end

  // LOCAL READ DATA
  // Read from the next values, so that a read right behind a write sees it.
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (word)
      CTRL:    local_data[0] = filter_en_next;
      STATUS: begin
        local_data[7:0]   = {clear_busy_next, inj_value_next != '0, live, wake_ack_seen, wake_req_seen, ic_ready,
                             shadow_lost, filter_on};
        local_data[31:16] = loss_seq;
      end
      ECC_INJ: local_data = inj_value_next;
      default: local_data = '0;
    endcase
  end

  // SNAPSHOT
  logic        snap_wait_q;
  logic        snap_issued_q;
  logic        snap_write_q;
  logic [2:0]  snap_index_q;
  logic [3:0]  wait_count_q;
  logic        snap_toggle_q;
  logic        snap_clear_log_q;
  logic        snap_match;
  logic        snap_done;
  logic        snap_abort;
  logic        snap_issue;
  logic [31:0] snap_word;

  // Wait state control
  assign snap_match = snap_ack == snap_toggle_q;
  assign snap_done  = snap_wait_q && snap_issued_q && snap_match && ic_ready;
  assign snap_abort = snap_wait_q && !snap_done && (!ic_ready || wait_count_q == WAIT_LIMIT);
  assign snap_issue = snap_wait_q && !snap_issued_q && snap_match && !snap_abort;

  // Word select
  assign snap_word = snap_data_ic[snap_index_q];

  // Request and wait
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      snap_wait_q      <= 1'b0;
      snap_issued_q    <= 1'b0;
      snap_write_q     <= 1'b0;
      snap_index_q     <= '0;
      wait_count_q     <= '0;
      snap_toggle_q    <= 1'b0;
      snap_clear_log_q <= 1'b0;
    end else if (snap_start) begin
      snap_wait_q      <= 1'b1;
      snap_issued_q    <= 1'b0;
      snap_write_q     <= snap_clear;
      snap_index_q     <= snap_start_index;
      wait_count_q     <= '0;
    end else if (snap_done || snap_abort) begin
      snap_wait_q      <= 1'b0;
    end else if (snap_wait_q) begin
      wait_count_q     <= wait_count_q + 4'd1;
      if (snap_issue) begin
        snap_issued_q    <= 1'b1;
        snap_toggle_q    <= !snap_toggle_q;
        snap_clear_log_q <= snap_write_q;
      end
    end
  end

  // BUS RESPONSE
  logic        hreadyout_q;
  logic [31:0] hrdata_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_word_q <= '0;
      hreadyout_q  <= 1'b1;
      hrdata_q     <= '0;
    end else begin
      write_q      <= local_write;
      write_word_q <= word;
      if (snap_start) begin
        hreadyout_q <= 1'b0;
        hrdata_q    <= '0;
      end else if (access) begin
        hrdata_q    <= read_access ? local_data : '0;
      end else if (snap_done) begin
        hreadyout_q <= 1'b1;
        hrdata_q    <= snap_write_q ? '0 : snap_word;
      end else if (snap_abort) begin
        hreadyout_q <= 1'b1;
        hrdata_q    <= '0;
      end
    end
  end

  // OUTPUTS
  assign hreadyout         = hreadyout_q;
  assign hrdata            = hrdata_q;
  assign hresp             = 1'b0;
  assign filter_en         = filter_en_q;
  assign clear_request     = clear_request_q;
  assign clear_seq         = clear_seq_q;
  assign inj_mask          = inj_mask_q;
  assign inj_toggle        = inj_request_q;
  assign snap_toggle       = snap_toggle_q;
  assign snap_clear_log    = snap_clear_log_q;

endmodule
