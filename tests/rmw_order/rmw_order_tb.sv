`timescale 1ns/1ps

module rmw_order_tb;

  localparam real        DEFAULT_PERIOD_NS = 1.176;
  localparam int         REPLAY_DEPTH      = 16;
  localparam logic [7:0] CLUSTER_DBID      = 8'hc1;    // marks responses that the cluster model gave
  localparam int         POOL_LINES        = 3072;     // SharedClean lines in banks 1 to 3
  localparam int         WARM_CYCLES       = 2048;
  localparam int         WINDOW            = 16384;
  localparam int         WAITING_WINDOW    = 8192;
  localparam int         WAITING_ROW       = 37;       // row of the one bank 0 set that the waiting stream fills
  localparam int         START_LOSS        = 4;        // updates the waiting stream may miss while its window opens
  localparam int         MIN_CLEARS        = 200;      // logged invalidations the window must replay
  localparam int         SPARSE_MIN_CLEARS = 120;      // the same with one hit in eight snoops

  `include "harness.svh"
  `include "ahb_master.svh"
  `include "bring_up.svh"

  string case_name = "";

  // VERDICT
  string failure = "";
  string figures = "";
  string phase   = "power-on";

  function automatic void fail(string reason);
    if (failure == "") failure = reason;
  endfunction

  // LINES AND FLITS
  function automatic logic [47:0] fill_of(logic [33:0] line, int way, logic [1:0] state);
    return {7'd0, OP_FILL, state, 3'(way), line};
  endfunction

  function automatic logic [95:0] snoop_flit(logic [33:0] line, logic [7:0] txn);
    logic [95:0] flit;
    flit        = '0;
    flit[17:11] = HOME_NID;
    flit[25:18] = txn;
    flit[30:26] = SNP_SHARED;
    flit[66:31] = {line, 2'b00};
    return flit;
  endfunction

  // Pool lines take banks 1 to 3 in turn, then the two macros, then the
  // rows, with one way of each macro per pass.
  function automatic logic [33:0] pool_line(int index);
    return line_of({8'((index / 6) % 256), 2'(1 + index % 3)}, 24'h5c0000 + 24'(index));
  endfunction

  function automatic int pool_way(int index);
    return 4 * ((index / 3) % 2) + index / 1536;
  endfunction

  // CYCLE COUNT AND WINDOW
  // Every clk_ic process reads the count before the edge updates it, so
  // they all agree on which edges fall inside the window.
  longint cycle         = 0;
  longint window_from   = -1;
  int     window_length = WINDOW;

  always @(posedge clk_ic) cycle <= cycle + 1;

  function automatic bit in_window();
    return window_from >= 0 && cycle >= window_from && cycle < window_from + window_length;
  endfunction

  // POWER CONTROLLER
  // wake_ack falls only once the cluster has answered every snoop it took,
  // and cluster_live rises again only after wake_drained has been seen low.
  localparam int PC_ASLEEP   = 0;
  localparam int PC_POWERING = 1;
  localparam int PC_GRANTED  = 2;
  localparam int PC_CLOSING  = 3;
  localparam int PC_SETTLING = 4;

  int pc_state = PC_ASLEEP;
  int wakes    = 0;

  always @(posedge clk_aon) begin
    case (pc_state)
      PC_ASLEEP: begin
        if (rst_aon_n && wake_req) begin
          cluster_live <= 1'b1;
          pc_state = PC_POWERING;
        end
      end
      PC_POWERING: begin
        wake_ack <= 1'b1;
        if (in_window()) wakes++;
        pc_state = PC_GRANTED;
      end
      PC_GRANTED: begin
        if (!wake_req && answer_txn.size() == 0) begin
          wake_ack <= 1'b0;
          pc_state = PC_CLOSING;
        end
      end
      PC_CLOSING: begin
        cluster_live <= 1'b0;
        pc_state = PC_SETTLING;
      end
      default: begin
        if (!wake_drained) pc_state = PC_ASLEEP;
      end
    endcase
  end

  // CLUSTER PORT
  int          cluster_credits = 0;
  int          answer_credits  = 0;
  logic [6:0]  answer_target [$];
  logic [7:0]  answer_txn    [$];
  longint      answer_due    [$];
  int          replayed      = 0;    // logged invalidations sent to the cluster in the window
  int          forwarded     = 0;

  always @(posedge clk_ic) begin
    if (!wake_ack) begin
      cluster_credits = 0;
      answer_credits  = 0;
    end else begin
      if (snp_out_lcrdv) cluster_credits++;
      if (rsp_in_lcrdv) answer_credits++;
    end
    if (snp_out_flitv) begin
      if (!wake_ack || cluster_credits == 0) fail("SNP out flit outside a session or without a credit");
      cluster_credits--;
      if (snp_out_flit[17:11] == PROXY_NID && in_window()) replayed++;
      if (snp_out_flit[17:11] != PROXY_NID) forwarded++;
      answer_target.push_back(snp_out_flit[17:11]);
      answer_txn.push_back(snp_out_flit[25:18]);
      answer_due.push_back(cycle + 4);
    end

    snp_out_lcrdv <= wake_ack && cluster_credits < 15;

    rsp_in_flitv <= 1'b0;
    if (wake_ack && answer_credits > 0 && answer_txn.size() > 0 && answer_due[0] <= cycle) begin
      rsp_in_flitv       <= 1'b1;
      rsp_in_flit        <= '0;
      rsp_in_flit[10:4]  <= answer_target.pop_front();
      rsp_in_flit[17:11] <= CLUSTER_NID;
      rsp_in_flit[25:18] <= answer_txn.pop_front();
      rsp_in_flit[30:26] <= SNP_RESP;
      rsp_in_flit[46:39] <= CLUSTER_DBID;
      void'(answer_due.pop_front());
      answer_credits--;
    end
  end

  // CROSSBAR
  // The stream sends SharedClean pool lines while cluster_live is low and
  // misses while it is high. Each offline burst then fills the queue with
  // logged invalidations, and the wake that follows drains it.
  localparam int SNOOP_IDLE   = 0;
  localparam int SNOOP_STREAM = 1;

  int          snoop_mode       = SNOOP_IDLE;
  int          snoop_credits    = 0;
  int          response_credits = 0;
  logic [95:0] directed [$];
  int          pool_next        = 0;
  int          miss_next        = 0;
  int          hit_every        = 1;      // one pool line in this many stream snoops
  int          stream_count     = 0;
  logic [7:0]  txn_next         = 8'd0;
  int          own_answers      = 0;
  logic        ic_ready         = 1'b0;

  always @(posedge clk_ic) begin
    if (snp_in_lcrdv) begin
      ic_ready = 1'b1;
      snoop_credits++;
    end
    if (rsp_out_lcrdv) response_credits++;
    if (rsp_out_flitv) begin
      if (response_credits == 0) fail("RSP out flit without a credit");
      response_credits--;
      if (rsp_out_flit[17:11] != CLUSTER_NID || rsp_out_flit[30:26] != SNP_RESP || rsp_out_flit[35:33] != 3'b000)
        fail($sformatf("RSP out flit %014h is not a SnpResp_I from the cluster's node", rsp_out_flit));
      else if (rsp_out_flit[46:39] != CLUSTER_DBID) own_answers++;
    end

    rsp_out_lcrdv <= ic_ready && response_credits < 15;

    snp_in_flitv <= 1'b0;
    if (ic_ready && snoop_credits > 0) begin
      if (directed.size() > 0) begin
        snp_in_flitv <= 1'b1;
        snp_in_flit  <= directed.pop_front();
        snoop_credits--;
      end else if (snoop_mode == SNOOP_STREAM) begin
        logic [33:0] line;
        if (!cluster_live && pool_next < POOL_LINES && stream_count % hit_every == 0) begin
          line = pool_line(pool_next);
          pool_next++;
        end else begin
          line = line_of({8'(miss_next % 256), 2'(1 + miss_next % 3)}, 24'hff0000 + 24'(miss_next));
          miss_next++;
        end
        snp_in_flitv <= 1'b1;
        snp_in_flit  <= snoop_flit(line, txn_next);
        txn_next++;
        stream_count++;
        snoop_credits--;
      end
    end
  end

  // UPDATE SOURCE
  // The next update is offered update_gap cycles after the last acceptance,
  // never sooner, so a refused cycle is not made up later. With a gap of 1
  // an update always waits on the port.
  logic [47:0] update_queue [$];
  int          update_gap     = 1;
  logic        update_stream  = 1'b0;
  int          stream_row     = -1;      // -1 walks the rows of bank 0
  int          stream_next    = 0;
  longint      last_accept    = -8;
  int          window_updates = 0;
  int          window_refused = 0;

  always @(posedge clk_ic) begin
    if (upd_valid && upd_ready) begin
      last_accept = cycle;
      if (in_window()) window_updates++;
      upd_valid <= 1'b0;
    end else if (upd_valid && in_window()) begin
      window_refused++;
    end
    if (!(upd_valid && !upd_ready) && cycle + 1 >= last_accept + update_gap) begin
      if (update_queue.size() > 0) begin
        upd_valid <= 1'b1;
        upd_data  <= update_queue.pop_front();
      end else if (update_stream && stream_row < 0) begin
        upd_valid <= 1'b1;
        upd_data  <= fill_of(line_of({8'(stream_next % 256), 2'd0}, 24'ha00000 + 24'(stream_next)),
                             (stream_next / 256) % 4, UNIQUE);
        stream_next++;
      end else if (update_stream) begin
        upd_valid <= 1'b1;
        upd_data  <= fill_of(line_of({8'(stream_row), 2'd0}, 24'ha00000 + 24'(stream_next)), stream_next % 4, UNIQUE);
        stream_next++;
      end
    end
  end

  // BRING-UP
  // Power-on holds all three resets for six running clk_aon periods, one
  // more than the minimum width.
  task automatic boot();
    logic [31:0] status;
    logic [15:0] kept;
    logic        cleared;

    release_aon_then_hclk(7.3 + 6 * 52.084);
    #0.3;
    rst_ic_n = 1'b1;

    phase = "initialization";
    wait (ic_ready);
    wait_init_done("the first SNP-in credit");

    // SHADOW_LOST clear in four steps, the L2 being empty at a cold start
    phase = "SHADOW_LOST clear";
    wait_clear_idle(status);
    kept    = status[31:16];
    cleared = !status[STATUS_SHADOW_LOST];
    for (int round = 0; round < 64 && !cleared; round++) begin
      reg_write(REG_STATUS, {kept, 14'd0, 1'b1, 1'b0});
      wait_clear_idle(status);
      if (!status[STATUS_SHADOW_LOST] && status[31:16] == kept) cleared = 1'b1;
      else if (status[31:16] != kept) begin
        kept    = status[31:16];
        cleared = !status[STATUS_SHADOW_LOST];
      end
    end
    if (!cleared) fail("SHADOW_LOST stays set after 64 clears");

    phase = "filter enable";
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    for (int attempt = 0; attempt < 50 && !status[STATUS_FILTER_ON]; attempt++) reg_read(REG_STATUS, status);
    if (!status[STATUS_FILTER_ON]) fail("STATUS.FILTER_ON stays 0 after FILTER_EN 0 then 1");
  endtask

  task automatic wait_updates_done(int limit);
    longint start;
    start = cycle;
    while ((update_queue.size() > 0 || upd_valid) && cycle - start < limit) ic_cycles(1);
    if (update_queue.size() > 0 || upd_valid) fail($sformatf("%0d updates still waiting after %0d cycles", update_queue.size(), limit));
  endtask

  // UPDATE RATE
  // The clears of the offline SharedClean hits in banks 1 to 3 compete with
  // a fill stream of bank 0, macro 0 for the scheduler's read-modify-write
  // slot. One macro gives the stream no slack, so a slot it loses is never
  // made up. The full case first keeps a fill of one set always waiting on
  // the port, from the end of the pool fill on, and then paces the fills
  // over the rows of the macro.
  task automatic open_window(longint from, int length);
    window_updates = 0;
    window_refused = 0;
    replayed       = 0;
    wakes          = 0;
    window_length  = length;
    window_from    = from;
  endtask

  task automatic run_update_rate(int every, int min_clears, bit waiting);
    int    permille;
    string waiting_figures;

    phase = "pool fill";
    for (int index = 0; index < POOL_LINES; index++) update_queue.push_back(fill_of(pool_line(index), pool_way(index), SHARED_CLEAN));
    wait_updates_done(4 * POOL_LINES);
    ic_cycles(64);

    hit_every  = every;
    snoop_mode = SNOOP_STREAM;

    if (waiting) begin
      phase         = "waiting stream";
      update_gap    = 1;
      stream_row    = WAITING_ROW;
      update_stream = 1'b1;
      open_window(cycle + 1, WAITING_WINDOW);
      wait (cycle >= window_from + WAITING_WINDOW);
      if (replayed < min_clears * WAITING_WINDOW / WINDOW)
        fail($sformatf("only %0d logged invalidations replayed beside the waiting stream, at least %0d needed",
                       replayed, min_clears * WAITING_WINDOW / WINDOW));
      if (window_updates < WAITING_WINDOW / 2 - START_LOSS)
        fail($sformatf("update stream starved: %0d updates accepted over %0d cycles with one always waiting, at least %0d expected (%0d clears)",
                       window_updates, WAITING_WINDOW, WAITING_WINDOW / 2 - START_LOSS, replayed));
      waiting_figures = $sformatf("; waiting stream %0d updates over %0d cycles (%0d clears, %0d wakes)",
                                  window_updates, WAITING_WINDOW, replayed, wakes);
      update_stream = 1'b0;
      wait (!upd_valid);
    end

    phase         = "warm-up";
    update_gap    = 2;
    stream_row    = -1;
    update_stream = 1'b1;
    open_window(cycle + WARM_CYCLES, WINDOW);
    wait (cycle >= window_from);

    phase = "measurement";
    wait (cycle >= window_from + WINDOW);
    snoop_mode    = SNOOP_IDLE;
    update_stream = 1'b0;

    permille = window_updates * 1000 / WINDOW;
    if (pool_next >= POOL_LINES) fail($sformatf("the %0d SharedClean pool lines ran out", POOL_LINES));
    if (replayed < min_clears)
      fail($sformatf("only %0d logged invalidations replayed in the window, at least %0d needed", replayed, min_clears));
    if (permille != 500)
      fail($sformatf("update stream starved: %0d per mille over %0d cycles (%0d of %0d accepted, %0d cycles refused, %0d clears)",
                     permille, WINDOW, window_updates, WINDOW / 2, window_refused, replayed));
    figures = $sformatf("%0d per mille over %0d cycles (%0d of %0d accepted, %0d cycles refused, %0d clears, %0d wakes)%s",
                      permille, WINDOW, window_updates, WINDOW / 2, window_refused, replayed, wakes, waiting_figures);
  endtask

  // CLEAR AND INJECTION
  // A clear in bank 0 must leave an armed mask to the next fill, and a
  // lookup of the filled set then logs the error.
  localparam logic [31:0] MASK          = 32'h0000_0010;
  localparam logic [5:0]  MASK_SYNDROME = 6'h29;      // tag bit 4 is data bit 4, Hamming position 9
  localparam logic [9:0]  CLEAR_SET     = {8'd20, 2'd0};
  localparam logic [9:0]  FILL_SET      = {8'd21, 2'd0};
  localparam int          CLEAR_WAY     = 1;
  localparam int          FILL_WAY      = 2;

  task automatic expect_own_answer(int earlier, string what);
    longint start;
    start = cycle;
    while (own_answers == earlier && cycle - start < 100) ic_cycles(1);
    if (own_answers == earlier) fail($sformatf("%s not answered by the block within 100 cycles", what));
  endtask

  task automatic run_clear_inject();
    logic [31:0] value;
    logic [31:0] expected;
    int          answers;

    phase = "SharedClean fill";
    update_queue.push_back(fill_of(line_of(CLEAR_SET, 24'h3a0001), CLEAR_WAY, SHARED_CLEAN));
    wait_updates_done(200);
    ic_cycles(40);

    phase = "arming";
    reg_write(REG_ECC_INJ, MASK);
    reg_read(REG_ECC_INJ, value);
    if (value != MASK) fail($sformatf("ECC_INJ reads %08h after arming, expected %08h", value, MASK));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_INJ_PENDING]) fail("STATUS.INJ_PENDING is 0 after arming");
    ic_cycles(100);

    phase = "offline clear";
    answers = own_answers;
    directed.push_back(snoop_flit(line_of(CLEAR_SET, 24'h3a0001), 8'h40));
    expect_own_answer(answers, "the SharedClean hit in bank 0");
    ic_cycles(200);
    if (forwarded != 0 || wake_req) fail("the SharedClean hit went to the cluster");
    reg_read(REG_ECC_INJ, value);
    if (value != MASK) fail($sformatf("a clear took the armed mask: ECC_INJ reads %08h after the clear, expected %08h", value, MASK));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_INJ_PENDING]) fail("a clear took the armed mask: STATUS.INJ_PENDING is 0 after the clear");

    phase = "fill";
    update_queue.push_back(fill_of(line_of(FILL_SET, 24'h3a0002), FILL_WAY, SHARED_CLEAN));
    wait_updates_done(200);
    ic_cycles(200);
    reg_read(REG_ECC_INJ, value);
    if (value != 32'd0) fail($sformatf("the fill left the mask: ECC_INJ reads %08h", value));
    reg_read(REG_STATUS, value);
    if (value[STATUS_INJ_PENDING]) fail("the fill left the mask: STATUS.INJ_PENDING is 1");

    phase = "lookup";
    answers = own_answers;
    directed.push_back(snoop_flit(line_of(FILL_SET, 24'h3a00ff), 8'h41));
    expect_own_answer(answers, "the miss in the filled set");
    ic_cycles(40);
    expected = {10'd0, MASK_SYNDROME, FILL_SET, 3'(FILL_WAY), 3'b001};
    reg_read(REG_ECC_LOG, value);
    if (value != expected) fail($sformatf("ECC_LOG reads %08h after the lookup, expected %08h", value, expected));
    reg_read(REG_ECC_CE_CNT, value);
    if (value != 32'd1) fail($sformatf("ECC_CE_CNT reads %0d after the lookup, expected 1", value));
    figures = $sformatf("mask %08h kept through the clear, taken by the fill, logged as %08h", MASK, expected);
  endtask

  // CLOCK GATES
  // A gate opens only for work: the north gate for a valid ingress, a
  // non-empty queue or FIFO or an operation in flight, a bank's gate for
  // an operation on that bank (plan, section Clock plan). The case runs
  // hits, misses and fills through every bank and one wake of the cluster,
  // waits until the session has ended and the block is idle, and then
  // counts the edges of each gated clock over a window with no input.
  localparam int GATE_LINES  = 12;        // pool lines filled and hit, four in each of banks 1 to 3
  localparam int GATE_SETTLE = 64;
  localparam int GATE_WINDOW = 1024;

  int north_edges = 0;
  int bank_edges [4];

  always @(posedge dut.north_clk) north_edges++;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_edges
    initial bank_edges[bank] = 0;
    always @(posedge dut.bank_clk[bank]) bank_edges[bank]++;
  end

  task automatic run_gate_idle();
    int     north_busy;
    int     north_from;
    int     bank_busy [4];
    int     bank_from [4];
    int     answers;
    longint start;
    string  idle;

    phase      = "gate traffic";
    open_window(cycle, 1 << 30);
    north_busy = north_edges;
    for (int bank = 0; bank < 4; bank++) bank_busy[bank] = bank_edges[bank];
    for (int index = 0; index < GATE_LINES; index++) update_queue.push_back(fill_of(pool_line(index), pool_way(index), SHARED_CLEAN));
    for (int index = 0; index < 4; index++)
      update_queue.push_back(fill_of(line_of({8'(60 + index), 2'd0}, 24'h6a0000 + 24'(index)), index, UNIQUE));
    wait_updates_done(400);
    answers = own_answers;
    for (int index = 0; index < GATE_LINES; index++) directed.push_back(snoop_flit(pool_line(index), 8'(8'h80 + index)));
    for (int index = 0; index < 4; index++)
      directed.push_back(snoop_flit(line_of({8'(60 + index), 2'd0}, 24'h6a0000 + 24'(index)), 8'(8'h90 + index)));
    start = cycle;
    while ((directed.size() > 0 || own_answers < answers + GATE_LINES) && cycle - start < 400) ic_cycles(1);
    if (own_answers < answers + GATE_LINES)
      fail($sformatf("%0d of %0d SharedClean hits answered by the block", own_answers - answers, GATE_LINES));

    phase = "gate settle";
    start = cycle;
    wait (wakes > 0 || cycle - start >= 20000);
    if (wakes == 0) fail("no wake of the cluster for the queued invalidations and the Unique lines");
    while (!(pc_state == PC_ASLEEP && !wake_req && answer_txn.size() == 0) && cycle - start < 20000) ic_cycles(1);
    if (pc_state != PC_ASLEEP || wake_req) fail("the cluster's session did not end within 20000 cycles");
    if (north_edges == north_busy) fail("the north gate never opened for the traffic");
    for (int bank = 0; bank < 4; bank++)
      if (bank_edges[bank] == bank_busy[bank]) fail($sformatf("bank %0d's gate never opened for the traffic", bank));
    ic_cycles(GATE_SETTLE);

    phase      = "gate window";
    north_from = north_edges;
    for (int bank = 0; bank < 4; bank++) bank_from[bank] = bank_edges[bank];
    ic_cycles(GATE_WINDOW);
    idle = $sformatf("north %0d", north_edges - north_from);
    for (int bank = 0; bank < 4; bank++) idle = {idle, $sformatf(", bank %0d %0d", bank, bank_edges[bank] - bank_from[bank])};
    if (north_edges != north_from) fail($sformatf("a gate open while the block is idle: %s edges of %0d cycles", idle, GATE_WINDOW));
    for (int bank = 0; bank < 4; bank++)
      if (bank_edges[bank] != bank_from[bank]) fail($sformatf("a gate open while the block is idle: %s edges of %0d cycles", idle, GATE_WINDOW));
    figures = $sformatf("gated clock edges over %0d idle cycles: %s (north %0d edges in the traffic, %0d wakes)",
                        GATE_WINDOW, idle, north_from - north_busy, wakes);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    boot();
    if (failure == "") begin
      case (case_name)
        "update_rate":        run_update_rate(1, MIN_CLEARS, 1'b1);
        "update_rate_sparse": run_update_rate(8, SPARSE_MIN_CLEARS, 1'b0);
        "clear_inject": run_clear_inject();
        "gate_idle":    run_gate_idle();
        default:        fail($sformatf("unknown case '%s'", case_name));
      endcase
    end
    if (failure == "") $display("RMW_ORDER PASS %s", figures);
    else $display("RMW_ORDER FAIL %s", failure);
    $finish;
  end

  initial begin
    #(200_000);
    $display("RMW_ORDER FAIL time-out in %s", phase);
    $finish;
  end

endmodule
