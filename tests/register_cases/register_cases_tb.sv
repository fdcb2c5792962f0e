`timescale 1ns/1ps

module register_cases_tb;

  localparam real     DEFAULT_PERIOD_NS = 1.0;
  localparam int      REPLAY_DEPTH      = 16;
  localparam realtime AON_PERIOD_NS     = 52.084;
  localparam int      PENDING_LAG       = 8;     // hclk cycles allowed for STATUS.INJ_PENDING to follow a write
  localparam int      SETTLE_HCLK       = 64;    // hclk cycles from an ECC_INJ write to the update that should see it
  localparam int      SNAP_SWEEP        = 24;
  localparam int      MASK_SWEEP        = 16;
  localparam int      REQUEST_SWEEP     = 40;

  `include "harness.svh"
  `include "bring_up.svh"

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= 20) $display("ERROR %0t ps  %s", $time, text);
  endfunction

  // CROSSBAR AND UPDATE SOURCE
  // Snoops and updates wait in queues and go out as credits and upd_ready
  // allow. The cluster never wakes, so wake_ack and cluster_live stay low.
  logic [95:0] snoop_queue [$];
  logic [47:0] update_queue [$];
  logic [7:0]  answered_txn [$];
  int          snoop_credits    = 0;
  int          response_credits = 0;
  int          released_edges   = 0;
  int          updates_accepted = 0;
  longint      ic_edges         = 0;
  longint      h_edges          = 0;

  always @(posedge clk_ic) begin
    ic_edges++;
    if (!rst_ic_n) begin
      snoop_credits    = 0;
      response_credits = 0;
      released_edges   = 0;
      snoop_queue.delete();
      snp_in_flitv  <= 1'b0;
      rsp_out_lcrdv <= 1'b0;
      upd_valid     <= 1'b0;
    end else begin
      released_edges++;
      if (snp_in_lcrdv) snoop_credits++;
      if (rsp_out_lcrdv) response_credits++;
      if (rsp_out_flitv) begin
        response_credits--;
        answered_txn.push_back(rsp_out_flit[25:18]);
      end
      if (upd_valid && upd_ready) updates_accepted++;

      snp_in_flitv <= 1'b0;
      if (snoop_credits > 0 && snoop_queue.size() > 0) begin
        snp_in_flitv <= 1'b1;
        snp_in_flit  <= snoop_queue.pop_front();
        snoop_credits--;
      end

      rsp_out_lcrdv <= released_edges >= 4 && response_credits < 12 && !rsp_out_lcrdv;

      if (upd_valid && upd_ready) upd_valid <= 1'b0;
      if ((!upd_valid || upd_ready) && update_queue.size() > 0) begin
        upd_valid <= 1'b1;
        upd_data  <= update_queue.pop_front();
      end
    end
  end

  always @(posedge hclk) h_edges++;

  function automatic void post_snoop(logic [9:0] set, logic [23:0] tag, logic [7:0] txn);
    logic [95:0] flit;
    flit        = '0;
    flit[17:11] = HOME_NID;
    flit[25:18] = txn;
    flit[30:26] = SNP_SHARED;
    flit[66:33] = line_of(set, tag);
    snoop_queue.push_back(flit);
  endfunction

  task automatic update(logic [9:0] set, logic [23:0] tag, int way, logic [1:0] state, logic [1:0] op, string what);
    int     wanted;
    longint start;
    wanted = updates_accepted + 1;
    start  = ic_edges;
    update_queue.push_back({7'd0, op, state, 3'(way), line_of(set, tag)});
    while (updates_accepted < wanted) begin
      ic_cycles(1);
      if (ic_edges - start > 2000) begin
        fail($sformatf("%s not accepted within 2000 cycles", what));
        return;
      end
    end
  endtask

  // A lookup with a tag that no way holds is answered by the block while the
  // filter is on, unless the set holds an uncorrectable error.
  task automatic lookup(logic [9:0] set, logic [23:0] tag, logic [7:0] txn, logic answered);
    longint start;
    post_snoop(set, tag, txn);
    start = ic_edges;
    forever begin
      ic_cycles(1);
      foreach (answered_txn[i]) begin
        if (answered_txn[i] == txn) begin
          answered_txn.delete(i);
          if (!answered) fail($sformatf("lookup of set %03h answered by the block, expected it queued", set));
          ic_cycles(16);
          return;
        end
      end
      if (ic_edges - start > 200) break;
    end
    if (answered) fail($sformatf("no response to the lookup of set %03h within 200 cycles", set));
  endtask

  // AHB-LITE MASTER
  // One process serves every transfer, because Verilator expands each call
  // of a waiting task in place. hresetn drops a transfer in flight.
  logic [44:0] transfer_request [$];   // {write, address, data}
  logic [31:0] transfer_data [$];
  logic        transfer_done [$];
  int          transfer_waits [$];    // wait states of the data phase
  int          transfers_served = 0;

  task automatic ahb_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic done, output int data_waits);
    int waits;
    done       = 1'b0;
    rdata      = '0;
    data_waits = 0;
    @(posedge hclk);
    if (!hresetn) return;
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize  <= 3'b010;

    // address phase
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        return;
      end
      if (hreadyout) break;
      if (++waits > 100) begin
        fail($sformatf("AHB address phase at %03h waits over 100 cycles", address));
        ahb_idle();
        return;
      end
    end
    ahb_idle();
    if (write) hwdata <= wdata;

    // data phase
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) return;
      if (hreadyout) break;
      if (++waits > 100) begin
        fail($sformatf("AHB data phase at %03h waits over 100 cycles", address));
        return;
      end
    end
    rdata      = hrdata;
    done       = 1'b1;
    data_waits = waits;
  endtask

  initial begin
    logic [31:0] rdata;
    logic        done;
    int          waits;
    forever begin
      wait (transfer_request.size() > transfers_served);
      ahb_access(transfer_request[transfers_served][43:32], transfer_request[transfers_served][44],
                 transfer_request[transfers_served][31:0], rdata, done, waits);
      transfer_data.push_back(rdata);
      transfer_done.push_back(done);
      transfer_waits.push_back(waits);
      transfers_served++;
    end
  end

  function automatic int post_transfer(logic [11:0] address, logic write, logic [31:0] wdata);
    transfer_request.push_back({write, address, wdata});
    return transfer_request.size() - 1;
  endfunction

  task automatic wait_transfer(int ticket);
    wait (transfers_served > ticket);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int ticket;
    ticket = post_transfer(address, 1'b0, '0);
    wait_transfer(ticket);
    if (!transfer_done[ticket]) fail($sformatf("AHB read of %03h dropped", address));
    value = transfer_data[ticket];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    int ticket;
    ticket = post_transfer(address, 1'b1, value);
    wait_transfer(ticket);
    if (!transfer_done[ticket]) fail($sformatf("AHB write of %03h dropped", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  task automatic pending_expect(input logic expected, input string after, input int lag);
    logic [31:0] value;
    longint      start;
    start = h_edges;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[STATUS_INJ_PENDING] == expected) return;
      if (h_edges - start >= lag) break;
    end
    if (lag == 0)
      fail($sformatf("STATUS.INJ_PENDING reads %0b after %s, expected %0b", value[STATUS_INJ_PENDING], after, expected));
    else
      fail($sformatf("STATUS.INJ_PENDING reads %0b %0d hclk cycles after %s, expected %0b",
                             value[STATUS_INJ_PENDING], lag, after, expected));
  endtask

  // SEC-DED
  // Log syndrome of a mask XORed into a codeword: the XOR of the Hamming
  // positions of its bits, and the parity mismatch on top.
  function automatic logic [5:0] mask_syndrome(logic [31:0] mask);
    logic [4:0] syndrome;
    int         data_bit;
    syndrome = '0;
    data_bit = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (mask[data_bit]) syndrome ^= 5'(position);
        data_bit++;
      end
    end
    for (int check = 0; check < 5; check++) begin
      if (mask[26 + check]) syndrome ^= 5'(1 << check);
    end
    return {^mask, syndrome};
  endfunction

  function automatic logic [31:0] log_word(logic uncorrectable, int way, logic [9:0] set, logic [31:0] mask);
    return {10'd0, mask_syndrome(mask), set, 3'(way), 1'b0, uncorrectable, 1'b1};
  endfunction

  // CROSSING ASSERTIONS
  // Snapshot words: from the acknowledge edge in clk_ic until hclk takes the
  // words, aborts, or enters reset. An acknowledge while hclk is in reset,
  // or after hclk has given the access up, opens no window, because hclk has
  // no access waiting for it. Injection mask: at every hclk edge at which
  // clk_ic sees the request and has not taken it.
  logic         snap_window      = 1'b0;
  logic [191:0] snap_words;
  int           snap_windows     = 0;
  int           snap_changes     = 0;
  int           snap_ic_resets   = 0;
  int           snap_h_resets    = 0;
  int           mask_edges       = 0;
  int           mask_changes     = 0;
  int           mask_ic_resets   = 0;
  int           mask_h_resets    = 0;

  function automatic logic mask_loadable();
    return dut.u_status.inj_request && !dut.u_status.inj_armed_q && !dut.u_status.inj_done_q;
  endfunction

  function automatic void check_snapshot(string clock);
    if (snap_window && dut.u_status.snap_data_q != snap_words) begin
      snap_changes++;
      if (snap_changes <= 5)
        $display("ASSERT %0t ps  snapshot words changed at a %s edge before hclk took them: %048h to %048h",
                 $time, clock, snap_words, dut.u_status.snap_data_q);
      snap_window = 1'b0;
    end
  endfunction

  // The samples before the delay are the values at the edge, ahead of any
  // flop that the edge loads.
  always @(posedge clk_ic) begin
    logic ready_before;
    logic ack_before;
    ready_before = dut.u_status.ready_q;
    ack_before   = dut.u_status.snap_ack_q;
    #0.001;
    check_snapshot("clk_ic");
    if (dut.u_status.snap_ack_q != ack_before && ready_before && dut.u_status.ready_q && dut.h_rst_n
        && dut.u_regs.snap_wait_q) begin
      snap_window = 1'b1;
      snap_words  = dut.u_status.snap_data_q;
      snap_windows++;
    end
  end

  always @(posedge hclk) begin
    logic        taken;
    logic        loadable;
    logic [31:0] mask_before;
    taken       = dut.u_regs.snap_done || dut.u_regs.snap_abort;
    loadable    = mask_loadable();
    mask_before = dut.u_regs.inj_mask;
    #0.001;
    check_snapshot("hclk");
    if (taken || !dut.h_rst_n) snap_window = 1'b0;
    if (loadable) mask_edges++;
    if (loadable && dut.u_regs.inj_mask != mask_before) begin
      mask_changes++;
      if (mask_changes <= 5)
        $display("ASSERT %0t ps  injection mask changed from %08h to %08h while clk_ic could load it",
                 $time, mask_before, dut.u_regs.inj_mask);
    end
  end

  always @(negedge dut.h_rst_n) snap_window = 1'b0;

  // Resets that land in a window
  always @(negedge rst_ic_n) begin
    if (snap_window && snap_words != '0) snap_ic_resets++;
    if (mask_loadable()) mask_ic_resets++;
  end

  always @(negedge hresetn) begin
    if (snap_window && snap_words != '0) snap_h_resets++;
    if (mask_loadable()) mask_h_resets++;
  end

  // BRING-UP
  task automatic wait_ready();
    longint start;
    start = ic_edges;
    while (!dut.u_status.ready_q) begin
      ic_cycles(1);
      if (ic_edges - start > 2000) begin
        fail("clk_ic not initialized 2000 cycles after rst_ic_n");
        return;
      end
    end
  endtask

  // All three resets are asserted from time 0, which holds them together for
  // six clk_aon periods with clk_aon running.
  task automatic power_on();
    release_aon_then_hclk(6 * AON_PERIOD_NS + 20.0);
    #(period_ns / 4.0);
    rst_ic_n = 1'b1;

    wait_ready();
    h_cycles(6);
    wait_init_done("power-on");
  endtask

  // Boot clears SHADOW_LOST after the cold start and turns the filter on.
  task automatic boot();
    logic [31:0] value;
    logic [15:0] kept;
    wait_clear_idle(value);
    if (!value[STATUS_SHADOW_LOST]) fail("STATUS.SHADOW_LOST reads 0 after power-on");
    kept = value[31:16];
    for (int round = 0; round < 8; round++) begin
      reg_write(REG_STATUS, {kept, 14'd0, 1'b1, 1'b0});
      wait_clear_idle(value);
      if (!value[STATUS_SHADOW_LOST] && value[31:16] == kept) break;
      kept = value[31:16];
    end
    if (value[STATUS_SHADOW_LOST]) fail("STATUS.SHADOW_LOST stays 1 after eight clears");

    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    for (int attempt = 0; attempt < 30; attempt++) begin
      reg_read(REG_STATUS, value);
      if (value[STATUS_FILTER_ON]) break;
    end
    if (!value[STATUS_FILTER_ON]) fail("STATUS.FILTER_ON stays 0 after boot");
  endtask

  // CASE INJ_REWRITE
  task automatic case_inj_rewrite(output string figures);
    localparam logic [9:0]  FIRST_SET  = 10'h155;
    localparam logic [23:0] FIRST_TAG  = 24'hA5A5A5;
    localparam int          FIRST_WAY  = 5;
    localparam logic [9:0]  SECOND_SET = 10'h2A6;
    localparam logic [23:0] SECOND_TAG = 24'h3C3C3C;
    localparam int          SECOND_WAY = 2;

    power_on();
    boot();

    // Withdrawn mask
    reg_write(REG_ECC_INJ, 32'h0000_0010);
    reg_write(REG_ECC_INJ, 32'h0000_0000);
    read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after writes of 00000010 and 00000000");
    pending_expect(1'b0, "writes of 00000010 and 00000000 to ECC_INJ", PENDING_LAG);

    h_cycles(SETTLE_HCLK);
    update(FIRST_SET, FIRST_TAG, FIRST_WAY, UNIQUE, OP_FILL, "fill after the withdrawn mask");
    ic_cycles(10);
    lookup(FIRST_SET, FIRST_TAG ^ 24'h1, 8'h01, 1'b1);
    read_expect(REG_ECC_LOG, 32'h0, "ECC_LOG after a fill and lookup with the mask withdrawn");
    read_expect(REG_ECC_CE_CNT, 32'h0, "ECC_CE_CNT after a fill and lookup with the mask withdrawn");
    read_expect(REG_ECC_UE_CNT, 32'h0, "ECC_UE_CNT after a fill and lookup with the mask withdrawn");

    // Replaced mask
    reg_write(REG_ECC_INJ, 32'h0000_0010);
    reg_write(REG_ECC_INJ, 32'h0000_0300);
    read_expect(REG_ECC_INJ, 32'h0000_0300, "ECC_INJ after writes of 00000010 and 00000300");
    pending_expect(1'b1, "writes of 00000010 and 00000300 to ECC_INJ", PENDING_LAG);

    h_cycles(SETTLE_HCLK);
    update(SECOND_SET, SECOND_TAG, SECOND_WAY, UNIQUE, OP_FILL, "fill after the replaced mask");
    ic_cycles(10);
    lookup(SECOND_SET, SECOND_TAG ^ 24'h1, 8'h02, 1'b0);
    read_expect(REG_ECC_LOG, log_word(1'b1, SECOND_WAY, SECOND_SET, 32'h0000_0300),
                "ECC_LOG after a fill with mask 00000300 and a lookup");
    read_expect(REG_ECC_CE_CNT, 32'h0, "ECC_CE_CNT after a fill with mask 00000300 and a lookup");
    read_expect(REG_ECC_UE_CNT, 32'h1, "ECC_UE_CNT after a fill with mask 00000300 and a lookup");
    read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after the fill took the mask");
    pending_expect(1'b0, "the fill took the mask", PENDING_LAG);

    figures = "withdrawn mask not injected, replaced mask 00000300 injected as one uncorrectable error";
  endtask

  // CASE INJ_NO_WRITE
  task automatic case_inj_no_write(output string figures);
    localparam logic [9:0]  SET = 10'h0C7;
    localparam logic [23:0] TAG = 24'h5A3C96;
    localparam int          WAY = 6;

    power_on();
    boot();

    update(SET, TAG, WAY, UNIQUE, OP_FILL, "fill");
    ic_cycles(20);

    reg_write(REG_ECC_INJ, 32'h0000_0008);
    ic_cycles(40);
    update(SET, TAG ^ 24'h100, WAY, UNIQUE, OP_UPGRADE, "upgrade with another tag");
    ic_cycles(40);
    read_expect(REG_ECC_INJ, 32'h0000_0008, "ECC_INJ after an upgrade of the way whose tag does not match");
    update(SET, TAG ^ 24'h100, WAY, SHARED_CLEAN, OP_DOWNGRADE, "downgrade with another tag");
    ic_cycles(40);
    read_expect(REG_ECC_INJ, 32'h0000_0008, "ECC_INJ after a downgrade of the way whose tag does not match");
    update(SET, TAG ^ 24'h100, WAY, 2'd0, OP_EVICT, "eviction with another tag");
    ic_cycles(40);
    read_expect(REG_ECC_INJ, 32'h0000_0008, "ECC_INJ after an eviction of the way whose tag does not match");
    pending_expect(1'b1, "an upgrade, a downgrade and an eviction whose tag does not match", 0);

    update(SET, TAG, WAY, SHARED_CLEAN, OP_DOWNGRADE, "downgrade naming the tag");
    ic_cycles(40);
    lookup(SET, TAG ^ 24'h1, 8'h03, 1'b1);
    read_expect(REG_ECC_LOG, log_word(1'b0, WAY, SET, 32'h0000_0008), "ECC_LOG after the downgrade that writes the way and a lookup");
    read_expect(REG_ECC_CE_CNT, 32'h1, "ECC_CE_CNT after the downgrade that writes the way and a lookup");
    read_expect(REG_ECC_UE_CNT, 32'h0, "ECC_UE_CNT after the downgrade that writes the way and a lookup");
    read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after the downgrade took the mask");
    pending_expect(1'b0, "the downgrade took the mask", PENDING_LAG);

    figures = "mask 00000008 kept through three updates that do not write, taken by the downgrade, one corrected error logged";
  endtask

  // CASE CROSSING_HOLD
  // rst_ic_n clears the counters and the log, so after each one an injected
  // error is looked up to make the snapshot words nonzero. The filter is off,
  // so the lookup is queued for the cluster, which never wakes.
  task automatic words_up();
    wait_ready();
    reg_write(REG_ECC_INJ, 32'h0000_0001);
    ic_cycles(40);
    update(10'h011, 24'h00C0DE, 1, UNIQUE, OP_FILL, "fill for the snapshot words");
    ic_cycles(10);
    lookup(10'h011, 24'h00C0DF, 8'h40, 1'b0);
  endtask

  task automatic ic_reset_pulse();
    rst_ic_n = 1'b0;
    #6;
    @(negedge clk_ic);
    #(period_ns / 4.0);
    rst_ic_n = 1'b1;
  endtask

  task automatic h_reset_pulse();
    hresetn = 1'b0;
    #25;
    hresetn = 1'b1;
    h_cycles(6);
  endtask

  task automatic wait_snapshot_ack(output logic seen);
    int     windows;
    longint start;
    windows = snap_windows;
    start   = ic_edges;
    seen    = 1'b0;
    while (snap_windows == windows) begin
      @(posedge clk_ic);
      #0.002;
      if (ic_edges - start > 200) return;
    end
    seen = 1'b1;
  endtask

  task automatic case_crossing_hold(output string figures);
    int          ready_edges;
    int          ticket;
    logic        seen;
    logic [31:0] mask;

    power_on();
    words_up();

    // Edges from the release of rst_ic_n to the first ready cycle
    ic_reset_pulse();
    ready_edges = 0;
    while (!dut.u_status.ready_q && ready_edges < 2000) begin
      @(posedge clk_ic);
      #0.001;
      ready_edges++;
    end
    words_up();

    // Snapshot, rst_ic_n after the acknowledge
    for (int index = 0; index < SNAP_SWEEP; index++) begin
      ticket = post_transfer(REG_ECC_CE_CNT, 1'b0, '0);
      wait_snapshot_ack(seen);
      if (!seen) fail("no snapshot acknowledge within 200 cycles of an ECC_CE_CNT read");
      #(0.15 + 0.75 * index);
      $display("SWEEP snapshot rst_ic_n %0d at %0t ps: window %0b", index, $time, snap_window);
      ic_reset_pulse();
      wait_transfer(ticket);
      words_up();
    end

    // Snapshot, hresetn after the acknowledge
    for (int index = 0; index < SNAP_SWEEP; index++) begin
      ticket = post_transfer(REG_ECC_CE_CNT, 1'b0, '0);
      wait_snapshot_ack(seen);
      if (!seen) fail("no snapshot acknowledge within 200 cycles of an ECC_CE_CNT read");
      #(0.15 + 0.75 * index);
      $display("SWEEP snapshot hresetn %0d at %0t ps: window %0b", index, $time, snap_window);
      h_reset_pulse();
      wait_transfer(ticket);
    end

    // Mask, hresetn around the first ready cycle after rst_ic_n with a request pending
    for (int index = 0; index < MASK_SWEEP; index++) begin
      mask = 32'h0102_0408 << (index % 4) | 32'(index + 1);
      reg_write(REG_ECC_INJ, mask);
      ic_cycles(40);
      ic_reset_pulse();
      ic_cycles(ready_edges - 14);
      #(14 * period_ns - 12.0 + 0.95 * index);
      $display("SWEEP mask hresetn %0d at %0t ps: loadable %0b", index, $time, mask_loadable());
      h_reset_pulse();
      wait_ready();
      ic_cycles(40);
      read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after hresetn");
    end

    // Mask, rst_ic_n as clk_ic sees the request, then a new write while it initializes
    for (int index = 0; index < REQUEST_SWEEP; index++) begin
      mask = 32'h8040_2010 >> (index % 4) | 32'(index + 1);
      reg_write(REG_ECC_INJ, mask);
      #(0.1 + 0.3 * index);
      $display("SWEEP mask rst_ic_n %0d at %0t ps: loadable %0b", index, $time, mask_loadable());
      ic_reset_pulse();
      ic_cycles(60);
      reg_write(REG_ECC_INJ, index % 2 == 0 ? ~mask : 32'h0);
      wait_ready();
      ic_cycles(40);
      h_reset_pulse();
      read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after hresetn");
    end

    figures = $sformatf("%0d snapshot windows, %0d rst_ic_n and %0d hresetn inside, words held; %0d rst_ic_n and %0d hresetn with the mask loadable, mask held",
                        snap_windows, snap_ic_resets, snap_h_resets, mask_ic_resets, mask_h_resets);
  endtask

  // CASE SNAPSHOT_WAIT
  // A read of a clk_ic register returns the copy if it comes back within 13
  // wait states, and otherwise 0 after 13 (interface specification, section
  // Registers). With clk_ic stopped low and hclk running the copy can't come
  // back, so the read must end after exactly 13 wait states with 0. clk_ic
  // then starts again at a swept delay after the read's first wait state, so
  // that the copy comes back at each wait state up to the limit and later.
  localparam int  SNAP_WAIT_STATES = 13;
  localparam int  RESTART_SWEEP    = 64;
  localparam real RESTART_STEP_NS  = 1.25;

  // restart_ns below 0 keeps clk_ic stopped until the read has ended.
  task automatic stopped_read(input logic [11:0] address, input real restart_ns,
                              output int waits, output logic [31:0] value);
    int ticket;
    @(negedge clk_ic);
    clk_ic_stopped = 1'b1;
    #(period_ns);
    ticket = post_transfer(address, 1'b0, '0);
    @(negedge hreadyout);
    if (restart_ns >= 0.0) begin
      #(restart_ns);
      clk_ic_stopped = 1'b0;
    end
    wait_transfer(ticket);
    clk_ic_stopped = 1'b0;
    if (!transfer_done[ticket]) fail($sformatf("AHB read of %03h dropped", address));
    waits = transfer_waits[ticket];
    value = transfer_data[ticket];
    // The acknowledge of a read that gave up reaches hclk before the next read.
    ic_cycles(8);
    h_cycles(4);
  endtask

  task automatic case_snapshot_wait(output string figures);
    logic [31:0] expected;
    logic [31:0] value;
    int          waits;
    int          running_waits;
    int          returned     = 0;
    int          gave_up      = 0;
    int          latest_return = 0;
    int          write_waits;
    int          ticket;
    logic [31:0] log_before;

    power_on();
    words_up();
    ic_cycles(20);

    // Reference read with clk_ic running
    ticket_read(REG_ECC_CE_CNT, running_waits, expected);
    if (expected == '0) fail("ECC_CE_CNT reads 0 after an injected correctable error");

    // clk_ic stopped through the whole read
    stopped_read(REG_ECC_CE_CNT, -1.0, waits, value);
    if (waits != SNAP_WAIT_STATES || value != '0)
      fail($sformatf("a read of ECC_CE_CNT with clk_ic stopped took %0d wait states and returned %08h, expected %0d and 00000000",
                     waits, value, SNAP_WAIT_STATES));

    // clk_ic restarted during the read
    for (int index = 0; index < RESTART_SWEEP; index++) begin
      stopped_read(REG_ECC_CE_CNT, RESTART_STEP_NS * index, waits, value);
      $display("SWEEP restart %0.2f ns: %0d wait states, %08h", RESTART_STEP_NS * index, waits, value);
      if (waits > SNAP_WAIT_STATES)
        fail($sformatf("a read of ECC_CE_CNT with clk_ic restarted %0.2f ns into it took %0d wait states, more than %0d",
                       RESTART_STEP_NS * index, waits, SNAP_WAIT_STATES));
      else if (value == expected) begin
        returned++;
        if (waits > latest_return) latest_return = waits;
      end else if (value == '0 && waits == SNAP_WAIT_STATES)
        gave_up++;
      else
        fail($sformatf("a read of ECC_CE_CNT with clk_ic restarted %0.2f ns into it returned %08h after %0d wait states, expected %08h, or 00000000 after %0d",
                       RESTART_STEP_NS * index, value, waits, expected, SNAP_WAIT_STATES));
    end
    if (errors == 0 && latest_return != SNAP_WAIT_STATES)
      fail($sformatf("no read in the sweep returned its copy in wait state %0d (latest %0d)", SNAP_WAIT_STATES, latest_return));
    if (errors == 0 && gave_up == 0) fail("every read in the sweep returned its copy, none gave up");

    // After a read that got its copy, a write of ECC_LOG with clk_ic stopped
    // gives up the same way, and its request stays with clk_ic, which clears
    // the log when it runs again.
    ticket_read(REG_ECC_LOG, waits, log_before);
    if (!log_before[0]) fail($sformatf("ECC_LOG reads %08h after an injected correctable error, valid bit clear", log_before));
    @(negedge clk_ic);
    clk_ic_stopped = 1'b1;
    #(period_ns);
    ticket = post_transfer(REG_ECC_LOG, 1'b1, '0);
    wait_transfer(ticket);
    clk_ic_stopped = 1'b0;
    if (!transfer_done[ticket]) fail("AHB write of ECC_LOG dropped");
    write_waits = transfer_waits[ticket];
    if (write_waits != SNAP_WAIT_STATES)
      fail($sformatf("a write of ECC_LOG with clk_ic stopped took %0d wait states, expected %0d", write_waits, SNAP_WAIT_STATES));
    ic_cycles(8);
    h_cycles(4);
    ticket_read(REG_ECC_LOG, waits, value);
    if (value != '0)
      fail($sformatf("ECC_LOG reads %08h once clk_ic runs after a write that gave up, expected 00000000", value));

    figures = $sformatf("%0d wait states with clk_ic stopped, %0d with it running; of %0d restarts, %0d returned the copy (latest in wait state %0d) and %0d gave up after %0d; a write of ECC_LOG with clk_ic stopped took %0d and cleared the log once clk_ic ran",
                        SNAP_WAIT_STATES, running_waits, RESTART_SWEEP, returned, latest_return, gave_up, SNAP_WAIT_STATES, write_waits);
  endtask

  task automatic ticket_read(input logic [11:0] address, output int waits, output logic [31:0] value);
    int ticket;
    ticket = post_transfer(address, 1'b0, '0);
    wait_transfer(ticket);
    if (!transfer_done[ticket]) fail($sformatf("AHB read of %03h dropped", address));
    waits = transfer_waits[ticket];
    value = transfer_data[ticket];
  endtask

  // SEQUENCE
  initial begin
    string case_name;
    string figures;
    string reason;
    if (!$value$plusargs("case=%s", case_name)) case_name = "";

    case (case_name)
      "inj_rewrite":   case_inj_rewrite(figures);
      "inj_no_write":  case_inj_no_write(figures);
      "crossing_hold": case_crossing_hold(figures);
      "snapshot_wait": case_snapshot_wait(figures);
      default: begin
        $display("REGISTER_CASES FAIL unknown case '%s'", case_name);
        $finish;
      end
    endcase

    $display("WINDOWS %0d snapshot windows, %0d changed, %0d rst_ic_n and %0d hresetn inside; %0d hclk edges with the mask loadable, %0d changed, %0d rst_ic_n and %0d hresetn inside",
             snap_windows, snap_changes, snap_ic_resets, snap_h_resets, mask_edges, mask_changes, mask_ic_resets, mask_h_resets);
    reason = "";
    if (snap_changes > 0) reason = $sformatf("snapshot words changed before hclk took them (%0d windows)", snap_changes);
    if (mask_changes > 0) begin
      if (reason != "") reason = {reason, ", and "};
      reason = {reason, $sformatf("injection mask changed while clk_ic could load it (%0d edges)", mask_changes)};
    end
    if (errors > 0) $display("%0d errors, the first: %s", errors, first_error);
    if (reason == "" && errors > 0) reason = first_error;
    if (reason == "" && case_name == "crossing_hold") begin
      if (snap_ic_resets == 0) reason = "no rst_ic_n landed in a snapshot window";
      else if (snap_h_resets == 0) reason = "no hresetn landed in a snapshot window";
      else if (mask_h_resets == 0) reason = "no hresetn landed while clk_ic could load the mask";
      else if (mask_ic_resets == 0) reason = "no rst_ic_n landed while clk_ic could load the mask";
    end

    if (reason == "") $display("REGISTER_CASES PASS %s", figures);
    else $display("REGISTER_CASES FAIL %s", reason);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("REGISTER_CASES FAIL the sequence did not finish in 2 ms");
    $finish;
  end

endmodule
