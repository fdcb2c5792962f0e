`timescale 1ns/1ps

module cluster_cases_tb #(
  parameter int REPLAY_DEPTH = 16
);

  localparam real         DEFAULT_PERIOD_NS = 1.176;
  localparam logic [6:0]  OLD_SOURCE        = 7'h10;   // snoops sent before rst_ic_n
  localparam logic [6:0]  NEW_SOURCE        = 7'h11;   // snoops sent after it
  localparam logic [6:0]  PROBE_SOURCE      = 7'h12;
  localparam logic [6:0]  STREAM_SOURCE     = 7'h13;
  localparam logic [7:0]  CLUSTER_DBID      = 8'hC5;   // own responses carry DBID 0
  localparam int          INIT_CYCLES       = 256;
  localparam int          CLUSTER_BUFFER    = 15;
  localparam int          ANSWER_DELAY_MIN  = 4;
  localparam int          ANSWER_DELAY_MAX  = 8;
  localparam int          RESPONSE_CREDITS  = 15;
  localparam int          RSP_IN_PLACES     = 4;
  localparam longint      NEVER             = 64'h7fff_ffff_ffff_ffff;
  localparam int          EVENT_LIMIT       = 20_000;  // clk_ic cycles for any awaited event
  localparam real         AON_PERIOD_NS     = 52.083;

  `include "harness.svh"
  `include "ahb_master.svh"

  // VERDICT
  bit    finished    = 1'b0;
  string trial_label = "";

  function automatic void fail(string reason);
    if (!finished) $display("CLUSTER_CASES FAIL %s", reason);
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void pass(string figures);
    if (!finished) $display("CLUSTER_CASES PASS %s", figures);
    finished = 1'b1;
    $finish;
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // FLITS
  function automatic logic [95:0] snoop_flit(logic [4:0] opcode, logic [6:0] source, logic [7:0] txn,
                                             logic [33:0] line);
    snoop_flit = '0;
    snoop_flit[17:11] = source;
    snoop_flit[25:18] = txn;
    snoop_flit[30:26] = opcode;
    snoop_flit[66:33] = line;
  endfunction

  function automatic logic [47:0] update_word(logic [1:0] op, logic [33:0] line, logic [2:0] way);
    update_word = '0;
    update_word[33:0]  = line;
    update_word[36:34] = way;
    update_word[38:37] = SHARED_CLEAN;
    update_word[40:39] = op;
  endfunction

  function automatic logic [55:0] cluster_answer(logic [95:0] snoop);
    cluster_answer = '0;
    cluster_answer[3:0]   = snoop[3:0];
    cluster_answer[10:4]  = snoop[17:11];
    cluster_answer[17:11] = CLUSTER_NID;
    cluster_answer[25:18] = snoop[25:18];
    cluster_answer[30:26] = SNP_RESP;
    cluster_answer[35:33] = snoop[30:26] == SNP_MAKE_INVALID ? 3'b000 : 3'b001;
    cluster_answer[46:39] = CLUSTER_DBID;
  endfunction

  function automatic int key(logic [6:0] node, logic [7:0] txn);
    return int'({node, txn});
  endfunction

  // CROSSBAR, UPDATE SOURCE AND CLUSTER PORT
  longint cycle         = 0;
  real    posedge_time  = 0.0;

  // crossbar
  int          snoop_credits        = 0;
  int          response_credits_out = 0;
  int          response_budget      = -1;    // -1 grants freely
  bit          block_ready          = 1'b0;  // SNP-in credit seen since the release
  logic [95:0] snoop_tx [$];
  int          snoops_sent          = 0;
  bit          stream_on            = 1'b0;
  logic [1:0]  stream_bank          = '0;
  logic [33:0] stream_avoid         = '0;
  logic [7:0]  stream_txn           = '0;
  bit          timed_pending        = 1'b0;
  longint      timed_cycle          = 0;
  logic [95:0] timed_flit           = '0;

  // update source
  logic [47:0] update_tx [$];
  int          updates_accepted     = 0;

  // cluster
  bit          session_open         = 1'b0;
  int          session_index        = 0;
  int          cluster_snoop_credits = 0;    // SNP-out credits granted and not used
  int          cluster_response_credits = 0; // RSP-in credits held
  logic [95:0] held_flit [$];
  longint      held_due  [$];
  int          answers_sent         = 0;
  bit          answers_held         = 1'b0;  // answers wait until the sequence sets their due cycle

  always @(posedge clk_ic) begin
    logic [95:0] flit;
    logic [9:0]  set;

    cycle++;
    posedge_time = $realtime;

    // crossbar side, reset with rst_ic_n
    if (!rst_ic_n) begin
      snoop_credits        = 0;
      response_credits_out = 0;
      block_ready          = 1'b0;
      snp_in_flitv  <= 1'b0;
      rsp_out_lcrdv <= 1'b0;
      upd_valid     <= 1'b0;
    end else begin
      if (snp_in_lcrdv) begin
        snoop_credits++;
        block_ready = 1'b1;
      end

      snp_in_flitv <= 1'b0;
      if (timed_pending && cycle == timed_cycle) begin
        if (snoop_credits == 0) fail("setup: no SNP-in credit for the timed snoop");
        snp_in_flitv <= 1'b1;
        snp_in_flit  <= timed_flit;
        snoop_credits--;
        snoops_sent++;
        timed_pending = 1'b0;
      end else if (snoop_credits > 0 && (snoop_tx.size() > 0 || stream_on)) begin
        if (snoop_tx.size() > 0) begin
          flit = snoop_tx.pop_front();
        end else begin
          set  = {8'(random32()), stream_bank};
          flit = snoop_flit(SNP_SHARED, STREAM_SOURCE, stream_txn, {24'(random32()), set});
          if (flit[66:33] == stream_avoid) flit[66:43] = ~flit[66:43];
          stream_txn++;
        end
        snp_in_flitv <= 1'b1;
        snp_in_flit  <= flit;
        snoop_credits--;
        snoops_sent++;
      end

      if (rsp_out_flitv) begin
        if (response_credits_out == 0) fail("RSP-out flit sent without a credit");
        response_credits_out--;
      end
      rsp_out_lcrdv <= 1'b0;
      if (block_ready && response_credits_out < RESPONSE_CREDITS && response_budget != 0) begin
        rsp_out_lcrdv <= 1'b1;
        response_credits_out++;
        if (response_budget > 0) response_budget--;
      end

      if (upd_valid && upd_ready) begin
        void'(update_tx.pop_front());
        updates_accepted++;
      end
      upd_valid <= block_ready && update_tx.size() > 0;
      if (update_tx.size() > 0) upd_data <= update_tx[0];
    end

    // The cluster port does not see rst_ic_n. It takes snoops only on credits
    // it granted and answers in order, each on an RSP-in credit it holds.
    if (snp_out_flitv) begin
      if (!session_open || cluster_snoop_credits == 0) fail("SNP-out flit sent without a credit");
      cluster_snoop_credits--;
      held_flit.push_back(snp_out_flit);
      held_due.push_back(cycle + ANSWER_DELAY_MIN + below(ANSWER_DELAY_MAX - ANSWER_DELAY_MIN + 1));
      if (answers_held) held_due[held_due.size() - 1] = NEVER;
    end
    // Credits granted outside a session are dropped
    if (rsp_in_lcrdv && session_open) cluster_response_credits++;
    if (cluster_response_credits > RSP_IN_PLACES)
      fail($sformatf("the cluster held %0d RSP-in credits, more than the %0d places of RSP in, at clk_ic cycle %0d of session %0d%s",
                     cluster_response_credits, RSP_IN_PLACES, cycle, session_index, trial_label == "" ? "" : {", ", trial_label}));

    rsp_in_flitv <= 1'b0;
    if (session_open && held_flit.size() > 0 && held_due[0] <= cycle && cluster_response_credits > 0) begin
      rsp_in_flitv <= 1'b1;
      rsp_in_flit  <= cluster_answer(held_flit.pop_front());
      void'(held_due.pop_front());
      cluster_response_credits--;
      answers_sent++;
    end

    snp_out_lcrdv <= 1'b0;
    if (session_open && wake_ack && held_flit.size() + cluster_snoop_credits < CLUSTER_BUFFER) begin
      snp_out_lcrdv <= 1'b1;
      cluster_snoop_credits++;
    end
  end

  // POWER CONTROLLER
  // A wake powers the cluster, opens a session with no credits and raises
  // wake_ack. wake_ack falls only with wake_req low and every accepted snoop
  // answered, and the session ends with it.
  localparam int PC_ASLEEP    = 0;
  localparam int PC_POWERING  = 1;
  localparam int PC_GRANTED   = 2;
  localparam int PC_RELEASING = 3;

  int     pc_state       = PC_ASLEEP;
  int     pc_timer       = 0;
  real    ack_fell_at    = 0.0;
  longint aon_edges      = 0;
  longint pc_ack_edge    = 0;     // wake_ack rises no earlier than this clk_aon edge

  always @(posedge clk_aon) begin
    aon_edges++;
    case (pc_state)
      PC_ASLEEP: begin
        if (wake_req) begin
          cluster_live <= 1'b1;
          pc_timer = 2;
          pc_state = PC_POWERING;
        end
      end
      PC_POWERING: begin
        if (pc_timer > 0) begin
          pc_timer--;
        end else if (aon_edges >= pc_ack_edge) begin
          session_open             = 1'b1;
          session_index++;
          cluster_snoop_credits    = 0;
          cluster_response_credits = 0;
          wake_ack <= 1'b1;
          pc_state = PC_GRANTED;
        end
      end
      PC_GRANTED: begin
        if (!wake_req) pc_state = PC_RELEASING;
      end
      default: begin
        if (!wake_req && held_flit.size() == 0) begin
          session_open             = 1'b0;
          cluster_snoop_credits    = 0;
          cluster_response_credits = 0;
          wake_ack <= 1'b0;
          ack_fell_at = $realtime;
          pc_state = PC_ASLEEP;
        end
      end
    endcase
  end

  function automatic bit handshake_idle();
    return pc_state == PC_ASLEEP && !wake_req && !wake_ack;
  endfunction

  // MONITORS
  // Responses on RSP out are told apart by DBID, which is 0 in the block's own.
  longint own_cycle [int];
  longint passed_cycle [int];
  longint forward_cycle [int];
  int     forward_session [int];
  int     old_passed          = 0;   // answers to OLD_SOURCE on RSP out
  int     reset_snoops        = 0;   // SNP-out flits after rst_ic_n in the session open across it
  bit     watch_reset_session = 1'b0;
  int     reset_session_index = 0;

  // logged invalidation of the watched line, and the drained_race window
  bit          window_open      = 1'b0;
  bit          watch_on         = 1'b0;
  logic [7:0]  watch_txn        = '0;
  logic [33:0] watch_line       = '0;
  bit          watch_inval_seen = 1'b0;
  logic [7:0]  watch_inval_txn  = '0;
  bit          watch_inval_taken = 1'b0;

  always @(posedge clk_ic) begin
    logic [55:0] flit;

    if (rsp_out_flitv) begin
      flit = rsp_out_flit;
      if (flit[46:39] == 8'h00) begin
        own_cycle[key(flit[10:4], flit[25:18])] = cycle;
        if (watch_on && flit[10:4] == PROBE_SOURCE && flit[25:18] == watch_txn) begin
          window_open = 1'b1;
          if (wake_drained) fail($sformatf("wake_drained rose before the logged invalidation was answered: high at the answer, %s",
                                           trial_label));
        end
      end else begin
        if (flit[10:4] == PROXY_NID) fail("a response to an own invalidation reached RSP out");
        passed_cycle[key(flit[10:4], flit[25:18])] = cycle;
        if (flit[10:4] == OLD_SOURCE) old_passed++;
      end
    end

    if (snp_out_flitv) begin
      forward_cycle[key(snp_out_flit[17:11], snp_out_flit[25:18])]   = cycle;
      forward_session[key(snp_out_flit[17:11], snp_out_flit[25:18])] = session_index;
      if (watch_reset_session && session_index == reset_session_index) reset_snoops++;
      if (snp_out_flit[30:26] == SNP_MAKE_INVALID && snp_out_flit[66:33] == watch_line) begin
        if (snp_out_flit[17:11] != PROXY_NID || snp_out_flit[32:31] != 2'b00)
          fail("the logged invalidation left with wrong fields");
        watch_inval_seen = 1'b1;
        watch_inval_txn  = snp_out_flit[25:18];
      end
    end

    if (rsp_in_flitv && rsp_in_flit[10:4] == PROXY_NID && watch_inval_seen && rsp_in_flit[25:18] == watch_inval_txn) begin
      window_open       = 1'b0;
      watch_inval_taken = 1'b1;
    end
  end

  always @(posedge wake_drained) begin
    if (window_open) fail($sformatf("wake_drained rose before the logged invalidation was answered, %s", trial_label));
  end

  // ANSWERS ACROSS RST_IC_N
  // A flit on RSP in that the block samples while rst_ic_n is asserted, or
  // at the first two clk_ic edges after the release, is lost. Every later
  // answer must reach RSP out unchanged and in the order sent. Answers that
  // the block held when rst_ic_n asserted are lost with it.
  bit          check_answers  = 1'b0;
  int          release_edges  = 0;      // clk_ic edges since the release of rst_ic_n
  logic [55:0] answer_due [$];
  int          answers_lost   = 0;
  int          answers_edge_3 = 0;      // accepted at the third edge after a release

  always @(posedge clk_ic) begin
    if (!rst_ic_n) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end

    if (check_answers && rsp_in_flitv && rsp_in_flit[10:4] != PROXY_NID) begin
      if (!rst_ic_n || release_edges <= 2) begin
        answers_lost++;
      end else begin
        answer_due.push_back(rsp_in_flit);
        if (release_edges == 3) answers_edge_3++;
      end
    end

    if (check_answers && rsp_out_flitv && rsp_out_flit[46:39] != 8'h00) begin
      if (answer_due.size() == 0)
        fail($sformatf("answer %014h on RSP out that the cluster did not send after the reset, %s", rsp_out_flit, trial_label));
      else if (rsp_out_flit != answer_due[0])
        fail($sformatf("answer to TxnID %02h reached RSP out as %014h, expected %014h (TxnID %02h), %s",
                       rsp_out_flit[25:18], rsp_out_flit, answer_due[0], answer_due[0][25:18], trial_label));
      else
        void'(answer_due.pop_front());
    end
  end

  always @(negedge rst_ic_n) answer_due.delete();

  // SESSION WINDOW
  // RSP-in credits may go out while wake_ack is high, and after it falls
  // until clk_ic has seen the session end. The block sees the fall at the
  // third clk_aon edge after it, or the fourth where a synchronizer resolves
  // late, and a credit granted on the second clk_ic edge after that is
  // sampled on the third.
  localparam int SEEN_AON_EDGES = 4;
  localparam int LAST_IC_EDGE   = 3;

  bit  check_window   = 1'b0;
  int  aon_since_fall = SEEN_AON_EDGES;
  int  ic_since_seen  = LAST_IC_EDGE + 1;
  real fall_seen_at   = 0.0;

  always @(negedge wake_ack) begin
    aon_since_fall = 0;
    ic_since_seen  = 0;
  end

  always @(posedge clk_aon) begin
    if (aon_since_fall < SEEN_AON_EDGES) begin
      aon_since_fall++;
      if (aon_since_fall == SEEN_AON_EDGES) fall_seen_at = $realtime;
    end
  end

  always @(posedge clk_ic) begin
    real now;
    now = $realtime;
    if (aon_since_fall == SEEN_AON_EDGES && ic_since_seen <= LAST_IC_EDGE && now > fall_seen_at) ic_since_seen++;
    if (check_window && rsp_in_lcrdv && !wake_ack && aon_since_fall == SEEN_AON_EDGES && ic_since_seen > LAST_IC_EDGE)
      fail($sformatf("RSP-in credit granted outside a session: rsp_in_lcrdv high at clk_ic cycle %0d with wake_ack low%s, %s",
                     cycle, session_index == 0 ? " and no session since power-on" : $sformatf(" after session %0d ended", session_index),
                     trial_label));
  end

  // COMMON STEPS
  function automatic void forget(logic [7:0] txn);
    own_cycle.delete(key(PROBE_SOURCE, txn));
    passed_cycle.delete(key(PROBE_SOURCE, txn));
    forward_cycle.delete(key(PROBE_SOURCE, txn));
    forward_session.delete(key(PROBE_SOURCE, txn));
  endfunction

  // All three resets together for 400 ns, over seven clk_aon periods, so
  // that power-on is recognized.
  task automatic power_on();
    #400;
    hresetn   = 1'b1;
    rst_aon_n = 1'b1;
    #3.1;
    rst_ic_n  = 1'b1;
    for (int waited = 0; !block_ready; waited++) begin
      if (waited > INIT_CYCLES + 64) fail("setup: no SNP-in credit after power-on");
      @(posedge clk_ic);
    end
  endtask

  // SHADOW_LOST is cleared with the LOSS_SEQ read before, then FILTER_EN is
  // written 0 and 1.
  task automatic filter_on();
    logic [31:0] status;
    int          attempts;

    attempts = 0;
    forever begin
      do reg_read(REG_STATUS, status); while (status[STATUS_CLEAR_BUSY]);
      if (!status[STATUS_SHADOW_LOST] || attempts == 8) break;
      reg_write(REG_STATUS, {status[31:16], 16'h0002});
      attempts++;
    end
    if (status[STATUS_SHADOW_LOST]) fail("setup: SHADOW_LOST did not clear");

    attempts = 0;
    do begin
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      h_cycles(40);
      reg_read(REG_STATUS, status);
      attempts++;
    end while (!status[STATUS_FILTER_ON] && attempts < 4);
    if (!status[STATUS_FILTER_ON]) fail("setup: FILTER_ON did not rise");
  endtask

  task automatic send_update(input logic [47:0] word);
    int target;
    target = updates_accepted + update_tx.size() + 1;
    update_tx.push_back(word);
    for (int waited = 0; updates_accepted < target; waited++) begin
      if (waited > EVENT_LIMIT) fail("setup: an update was not accepted");
      @(posedge clk_ic);
    end
  endtask

  // Ends a trial: the handshake returns to rest, the cluster powers down and
  // wake_drained is seen low before cluster_live may rise again.
  task automatic power_down();
    for (int waited = 0; !handshake_idle(); waited++) begin
      if (waited > EVENT_LIMIT) fail("the wake handshake did not return to rest");
      @(posedge clk_ic);
    end
    cluster_live = 1'b0;
    for (int waited = 0; wake_drained; waited++) begin
      if (waited > EVENT_LIMIT) fail("wake_drained stayed high with the cluster offline");
      @(posedge clk_ic);
    end
    ic_cycles(100);
  endtask

  // RESET_SESSION
  // The old session must end within BOUND_CYCLES of clk_ic and two clk_aon
  // periods after the release of rst_ic_n. The cycles cover the reset
  // synchronizer and initialization, then at most CLUSTER_BUFFER answers
  // through four RSP-in places, a round of four taking at most the answer
  // delay and a credit loop of 12 cycles. The clk_aon periods let the power
  // controller see the idle port and lower wake_ack.
  localparam int OLD_SNOOPS   = 30;
  localparam int NEW_SNOOPS   = 8;
  localparam int CREDIT_LOOP  = 12;
  localparam int BOUND_CYCLES = 3 + INIT_CYCLES + (CLUSTER_BUFFER + 3) / 4 * (ANSWER_DELAY_MAX + CREDIT_LOOP);

  task automatic run_reset_session();
    int  quiet;
    int  unanswered;
    int  sent_before;
    int  passed_before;
    int  answers_after;
    int  new_session;
    real released_at;
    real bound_ns;
    real ended_ns;

    // Two RSP-out credits, then none, so that answers fill the RSP-in places
    response_budget = 2;
    power_on();

    for (int index = 0; index < OLD_SNOOPS; index++) begin
      snoop_tx.push_back(snoop_flit(SNP_SHARED, OLD_SOURCE, 8'(index), {24'(random32()), 10'(random32())}));
    end

    // Settled once the session is open and no flit has moved for 300 cycles
    quiet = 0;
    for (int waited = 0; quiet < 300; waited++) begin
      if (waited > EVENT_LIMIT) fail("setup: traffic before rst_ic_n did not settle");
      @(posedge clk_ic);
      quiet = (!wake_ack || snp_out_flitv || rsp_in_flitv || snp_in_flitv) ? 0 : quiet + 1;
    end
    unanswered = held_flit.size();
    if (!wake_ack || unanswered <= cluster_response_credits || unanswered < 5)
      fail($sformatf("setup: before rst_ic_n the cluster holds %0d unanswered snoops and %0d RSP-in credits",
                     unanswered, cluster_response_credits));
    $display("SETUP %0d snoops sent, %0d forwarded, %0d answered (%0d on RSP out), %0d unanswered, %0d RSP-in credits held",
             snoops_sent, answers_sent + unanswered, answers_sent, old_passed, unanswered, cluster_response_credits);

    // rst_ic_n alone for 50 ns, at a random point of the cycle
    reset_session_index = session_index;
    @(negedge clk_ic);
    #(period_ns * below(1000) / 2000.0);
    rst_ic_n            = 1'b0;
    watch_reset_session = 1'b1;
    sent_before         = answers_sent;
    passed_before       = old_passed;
    #50;
    rst_ic_n    = 1'b1;
    released_at = $realtime;
    response_budget = -1;

    for (int waited = 0; !block_ready; waited++) begin
      if (waited > INIT_CYCLES + 64) fail("no SNP-in credit after rst_ic_n");
      @(posedge clk_ic);
    end
    for (int index = 0; index < NEW_SNOOPS; index++) begin
      snoop_tx.push_back(snoop_flit(SNP_SHARED, NEW_SOURCE, 8'(8'h40 + index), {24'(random32()), 10'(random32())}));
    end

    // The old session must end
    bound_ns = BOUND_CYCLES * period_ns + 2.0 * AON_PERIOD_NS;
    for (int waited = 0; wake_ack; waited++) begin
      if (waited > 5 * EVENT_LIMIT)
        fail($sformatf("session open across rst_ic_n never ended: wake_ack high %0d cycles after the release, %0d snoops unanswered, %0d RSP-in credits held",
                       waited, held_flit.size(), cluster_response_credits));
      @(posedge clk_ic);
    end
    ended_ns = ack_fell_at - released_at;
    watch_reset_session = 1'b0;
    if (ended_ns > bound_ns)
      fail($sformatf("session open across rst_ic_n ended late, %.1f ns after the release against a bound of %.1f ns",
                     ended_ns, bound_ns));
    if (reset_snoops != 0)
      fail($sformatf("%0d snoops sent in the session open across rst_ic_n", reset_snoops));
    answers_after = answers_sent - sent_before;

    // Snoops sent after the reset go to the cluster in a new session
    for (int waited = 0; ; waited++) begin
      int answered;
      answered = 0;
      for (int index = 0; index < NEW_SNOOPS; index++) begin
        answered += passed_cycle.exists(key(NEW_SOURCE, 8'(8'h40 + index)));
      end
      if (answered == NEW_SNOOPS) break;
      if (waited > EVENT_LIMIT)
        fail($sformatf("snoops sent after rst_ic_n not answered: %0d of %0d on RSP out", answered, NEW_SNOOPS));
      @(posedge clk_ic);
    end
    new_session = 0;
    for (int index = 0; index < NEW_SNOOPS; index++) begin
      if (forward_session[key(NEW_SOURCE, 8'(8'h40 + index))] <= reset_session_index)
        fail("a snoop sent after rst_ic_n was forwarded in the session open across it");
      new_session = forward_session[key(NEW_SOURCE, 8'(8'h40 + index))];
    end

    // Every answer sent on a credit granted after the reset reaches RSP out
    ic_cycles(200);
    if (old_passed - passed_before != answers_after)
      fail($sformatf("answers lost after rst_ic_n: %0d sent on credits granted after the reset, %0d on RSP out",
                     answers_after, old_passed - passed_before));

    pass($sformatf("old session ended %.1f ns after the release (bound %.1f ns), %0d old answers and %0d new snoops of session %0d on RSP out",
                   ended_ns, bound_ns, answers_after, NEW_SNOOPS, new_session));
  endtask

  // CLEAR_WAIT
  localparam int CLEAR_TRIALS = 8;

  int longest_stream = 0;
  int lowest_rate    = 1000;   // snoops per 1000 cycles of a stream

  task automatic clear_wait_trial(input int trial, input bit evict);
    logic [9:0]  set;
    logic [23:0] tag;
    logic [2:0]  way;
    logic [33:0] line;
    logic [7:0]  first_txn;
    logic [7:0]  last_txn;
    longint      stream_start;
    int          stream_cycles;
    int          stream_snoops;
    int          rate;
    string       label;
    string       updates;

    updates   = evict ? "eviction and fill" : "fill";
    set       = {8'(random32()), 2'(trial)};
    tag       = 24'(random32());
    way       = 3'(random32());
    line      = {tag, set};
    first_txn = 8'(2 * trial);
    last_txn  = 8'(2 * trial + 1);
    forget(first_txn);
    forget(last_txn);
    watch_line        = line;
    watch_inval_seen  = 1'b0;
    watch_inval_taken = 1'b0;

    // Fill, then a snoop to the bank in every cycle
    send_update(update_word(OP_FILL, line, way));
    stream_bank   = set[1:0];
    stream_avoid  = line;
    stream_on     = 1'b1;
    stream_start  = cycle;
    stream_snoops = snoops_sent;

    // SnpShared to the line, answered offline with a logged invalidation
    ic_cycles(5 + below(30));
    snoop_tx.push_back(snoop_flit(SNP_SHARED, PROBE_SOURCE, first_txn, line));
    for (int waited = 0; !own_cycle.exists(key(PROBE_SOURCE, first_txn)); waited++) begin
      if (waited > 100 || forward_cycle.exists(key(PROBE_SOURCE, first_txn)))
        fail("setup: the first SnpShared was not answered offline");
      @(posedge clk_ic);
    end

    // The cluster comes online, the invalidation is replayed and answered
    ic_cycles(20 + below(80));
    cluster_live = 1'b1;
    for (int waited = 0; !wake_drained; waited++) begin
      if (waited > EVENT_LIMIT) fail("wake_drained did not rise after the cluster came online");
      @(posedge clk_ic);
    end
    if (!watch_inval_taken) fail("setup: wake_drained rose before the logged invalidation was replayed and answered");

    // Eviction and refill of the same line, then the stream stops
    ic_cycles(below(30));
    if (evict) send_update(update_word(OP_EVICT, line, way));
    send_update(update_word(OP_FILL, line, way));
    ic_cycles(3 + below(8));
    stream_on     = 1'b0;
    stream_cycles = int'(cycle - stream_start);
    rate          = (snoops_sent - stream_snoops) * 1000 / stream_cycles;
    if (stream_cycles > longest_stream) longest_stream = stream_cycles;
    if (rate < lowest_rate) lowest_rate = rate;

    // SnpShared to the line with the cluster online
    ic_cycles(40 + below(40));
    label = $sformatf("trial %0d, set %03h, way %0d, %0s, stream %0d cycles", trial, set, way, updates, stream_cycles);
    snoop_tx.push_back(snoop_flit(SNP_SHARED, PROBE_SOURCE, last_txn, line));
    for (int waited = 0; !forward_cycle.exists(key(PROBE_SOURCE, last_txn)); waited++) begin
      if (own_cycle.exists(key(PROBE_SOURCE, last_txn)))
        fail($sformatf("SnpShared to the refilled line was answered by the block with the cluster online (%s)", label));
      if (waited > EVENT_LIMIT) fail($sformatf("SnpShared to the refilled line was neither answered nor forwarded (%s)", label));
      @(posedge clk_ic);
    end
    for (int waited = 0; !passed_cycle.exists(key(PROBE_SOURCE, last_txn)); waited++) begin
      if (own_cycle.exists(key(PROBE_SOURCE, last_txn)))
        fail($sformatf("SnpShared to the refilled line was answered by the block with the cluster online (%s)", label));
      if (waited > EVENT_LIMIT) fail($sformatf("the cluster's answer to the last SnpShared did not reach RSP out (%s)", label));
      @(posedge clk_ic);
    end
    $display("TRIAL %s: forwarded, answered by the cluster", label);

    power_down();
  endtask

  task automatic run_clear_wait();
    power_on();
    filter_on();
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      clear_wait_trial(trial, trial % 2 == 1);
    end
    pass($sformatf("%0d trials (%0d with eviction), streams up to %0d cycles at %0d per mille or more, every last SnpShared forwarded",
                   CLEAR_TRIALS, CLEAR_TRIALS / 2, longest_stream, lowest_rate));
  endtask

  // DRAINED_RACE
  // cluster_live rises `delay` cycles after the cycle of the snoop's flit and
  // `phase` ns before a clk_aon edge.
  localparam int DELAY_FIRST = 1;
  localparam int DELAY_LAST  = 6;
  localparam int PHASE_STEPS = 48;   // 0.3 to 5.0 ns in 0.1 ns steps

  int race_trials  = 0;
  int race_offline = 0;

  task automatic drained_race_trial(input int delay, input real phase, input logic [7:0] txn);
    logic [9:0]  set;
    logic [33:0] line;
    real         now_ns;
    real         aon_last;
    real         aon_edge;
    real         live_at;
    longint      steps;

    set  = 10'(random32());
    line = {24'(random32()), set};
    forget(txn);
    send_update(update_word(OP_FILL, line, 3'(random32())));
    ic_cycles(10);

    // The clk_ic edge that starts cycle 0, found from the last edge's time.
    // $realtime is copied before any arithmetic, because Verilator 5.046
    // reads it as whole nanoseconds inside a product.
    @(posedge clk_aon);
    aon_last = $realtime;
    @(posedge clk_aon);
    aon_edge = $realtime;
    aon_edge = aon_edge + (aon_edge - aon_last);
    live_at  = aon_edge - phase;
    @(negedge clk_ic);
    steps = longint'($floor((live_at - delay * period_ns - posedge_time) / period_ns + 1.0e-6));
    watch_on          = 1'b1;
    watch_txn         = txn;
    watch_line        = line;
    watch_inval_seen  = 1'b0;
    watch_inval_taken = 1'b0;
    trial_label       = $sformatf("delay %0d cycles, cluster_live %.1f ns before a clk_aon edge, set %03h", delay, phase, set);
    timed_flit        = snoop_flit(SNP_SHARED, PROBE_SOURCE, txn, line);
    timed_cycle       = cycle + steps;
    timed_pending     = 1'b1;
    now_ns            = $realtime;
    #(live_at - now_ns);
    cluster_live = 1'b1;

    for (int waited = 0; ; waited++) begin
      if (own_cycle.exists(key(PROBE_SOURCE, txn))) begin
        race_offline++;
        for (int more = 0; !watch_inval_taken; more++) begin
          if (more > EVENT_LIMIT) fail($sformatf("the logged invalidation was not answered, %s", trial_label));
          @(posedge clk_ic);
        end
        break;
      end
      if (forward_cycle.exists(key(PROBE_SOURCE, txn))) break;
      if (waited > EVENT_LIMIT) fail($sformatf("setup: the snoop was neither answered nor forwarded, %s", trial_label));
      @(posedge clk_ic);
    end

    for (int waited = 0; !wake_drained; waited++) begin
      if (waited > EVENT_LIMIT) fail($sformatf("wake_drained did not rise with the cluster online, %s", trial_label));
      @(posedge clk_ic);
    end
    watch_on = 1'b0;
    race_trials++;
    power_down();
  endtask

  task automatic run_drained_race();
    power_on();
    filter_on();
    for (int delay = DELAY_FIRST; delay <= DELAY_LAST; delay++) begin
      int offline_before;
      offline_before = race_offline;
      for (int step = 0; step < PHASE_STEPS; step++) begin
        drained_race_trial(delay, 0.3 + 0.1 * step, 8'(race_trials));
      end
      $display("TRIAL delay %0d cycles: %0d phases, %0d answered offline, %0d queued", delay, PHASE_STEPS,
               race_offline - offline_before, PHASE_STEPS - (race_offline - offline_before));
    end
    if (race_offline == 0) fail("setup: no trial answered the snoop offline");
    pass($sformatf("%0d trials (delays %0d to %0d cycles, phases 0.3 to 5.0 ns), %0d answered offline, wake_drained low in every window",
                   race_trials, DELAY_FIRST, DELAY_LAST, race_offline));
  endtask

  // RST_IC_N AT A RANDOM POINT OF THE CYCLE
  // The caller stands on a falling edge of clk_ic. Both ends of the pulse
  // keep EDGE_MARGIN_NS from every rising edge, so that the bench and the
  // block agree on the first edge that sees each. Edges are numbered from
  // the last rising edge: first_edge is the first that samples rst_ic_n low
  // and last_edge the last one before the release.
  localparam real RESET_NS       = 50.0;
  localparam real EDGE_MARGIN_NS = 0.02;

  function automatic bit clear_of_edges(real from_edge);
    real phase;
    phase = from_edge - period_ns * $floor(from_edge / period_ns);
    return phase >= EDGE_MARGIN_NS && phase <= period_ns - EDGE_MARGIN_NS;
  endfunction

  task automatic choose_reset_point(input real limit, output real delay, output int first_edge, output int last_edge);
    do delay = limit * below(1000) / 1000.0;
    while (!clear_of_edges(period_ns / 2.0 + delay) || !clear_of_edges(period_ns / 2.0 + delay + RESET_NS));
    first_edge = int'($floor((period_ns / 2.0 + delay) / period_ns)) + 1;
    last_edge  = int'($floor((period_ns / 2.0 + delay + RESET_NS) / period_ns));
  endtask

  task automatic pulse_rst_ic(input real delay, output longint aon_at_assertion);
    #(delay);
    rst_ic_n         = 1'b0;
    aon_at_assertion = aon_edges;
    #(RESET_NS);
    rst_ic_n = 1'b1;
  endtask

  task automatic wait_block_ready(input string after);
    for (int waited = 0; !block_ready; waited++) begin
      if (waited > INIT_CYCLES + 64) fail($sformatf("no SNP-in credit after %s, %s", after, trial_label));
      @(posedge clk_ic);
    end
  endtask

  // Snoops sent once the reset is over must be answered by the cluster in a
  // session later than the one that the reset found.
  task automatic serve_snoops(input logic [7:0] first_txn, input int count, input int after_session);
    int answered;

    for (int index = 0; index < count; index++) begin
      snoop_tx.push_back(snoop_flit(SNP_SHARED, NEW_SOURCE, first_txn + 8'(index), {24'(random32()), 10'(random32())}));
    end
    for (int waited = 0; ; waited++) begin
      answered = 0;
      for (int index = 0; index < count; index++) begin
        answered += passed_cycle.exists(key(NEW_SOURCE, first_txn + 8'(index)));
      end
      if (answered == count) break;
      if (waited > EVENT_LIMIT)
        fail($sformatf("snoops sent after rst_ic_n not answered: %0d of %0d on RSP out, %s", answered, count, trial_label));
      @(posedge clk_ic);
    end
    for (int index = 0; index < count; index++) begin
      if (forward_session[key(NEW_SOURCE, first_txn + 8'(index))] <= after_session)
        fail($sformatf("a snoop sent after rst_ic_n was forwarded in session %0d, which was open or pending at the reset, %s",
                       forward_session[key(NEW_SOURCE, first_txn + 8'(index))], trial_label));
    end
  endtask

  // RESET_CREDITS
  // The cluster holds all four RSP-in credits and owes ten answers when
  // rst_ic_n asserts alone. The answers on those four credits are sent at
  // planned points: IN_RESET while rst_ic_n is asserted, 1 to 4 at that
  // edge after the release, LATE with the rest, ANSWER_WAIT cycles after the
  // end of initialization. RSP out gets no credit for a while after the
  // reset, so the answers fill the four places.
  localparam int TRIAL_SNOOPS     = 10;
  localparam int ANSWER_WAIT      = 20;
  localparam int RSP_OUT_WAIT_MIN = 200;
  localparam int RSP_OUT_WAIT_MAX = 400;
  localparam int CREDIT_TRIALS    = 8;
  localparam int LATER_SNOOPS     = 4;
  localparam int IN_RESET         = 0;
  localparam int LATE             = 5;
  localparam int PLANNED_TRIALS   = 5;
  localparam int PLANS [PLANNED_TRIALS][RSP_IN_PLACES] = '{
    '{LATE, LATE, LATE, LATE},
    '{LATE, LATE, LATE, LATE},
    '{IN_RESET, IN_RESET, 1, 2},
    '{IN_RESET, 2, 3, LATE},
    '{1, 3, 4, LATE}
  };

  localparam int CUT_TRIALS       = 8;
  localparam int CUT_CHECK_WAIT   = ANSWER_WAIT - 4;

  int answers_after_reset = 0;
  int cuts_refilled       = 0;

  // Later trials draw each point at random. The cluster answers in order,
  // so the points are sorted.
  task automatic plan_answers(input int trial, input bit cut_pulse, output int plan [$]);
    plan = {};
    for (int index = 0; index < RSP_IN_PLACES; index++) begin
      if (cut_pulse) plan.push_back(LATE);
      else plan.push_back(trial < PLANNED_TRIALS ? PLANS[trial][index] : below(LATE + 1));
    end
    plan.sort();
  endtask

  function automatic string plan_text(input int plan [$]);
    plan_text = "";
    for (int index = 0; index < plan.size(); index++) begin
      plan_text = {plan_text, index == 0 ? "" : " ",
                   plan[index] == IN_RESET ? "reset" : (plan[index] == LATE ? "late" : $sformatf("edge%0d", plan[index]))};
    end
  endfunction

  task automatic reset_credits_trial(input int trial, input bit cut_pulse);
    int     plan [$];
    real    delay;
    int     first_edge;
    int     last_edge;
    int     reset_edge;
    longint base;
    longint init_end;
    longint aon_at_reset;
    int     out_wait;
    int     sent_before;
    int     session_at_reset;

    plan_answers(trial, cut_pulse, plan);
    trial_label = cut_pulse ? $sformatf("trial %0d, credit pulse cut", trial)
                            : $sformatf("trial %0d, held credits answer %s", trial, plan_text(plan));

    // Ten snoops forwarded, four credits held, no answer ready
    answers_held    = 1'b1;
    response_budget = -1;
    for (int index = 0; index < TRIAL_SNOOPS; index++) begin
      snoop_tx.push_back(snoop_flit(SNP_SHARED, OLD_SOURCE, 8'(16 * trial + index), {24'(random32()), 10'(random32())}));
    end
    for (int waited = 0; !(wake_ack && held_flit.size() == TRIAL_SNOOPS && cluster_response_credits == RSP_IN_PLACES); waited++) begin
      if (waited > EVENT_LIMIT)
        fail($sformatf("setup: the cluster holds %0d snoops and %0d RSP-in credits, expected %0d and %0d, %s",
                       held_flit.size(), cluster_response_credits, TRIAL_SNOOPS, RSP_IN_PLACES, trial_label));
      @(posedge clk_ic);
    end
    ic_cycles(below(30));

    // rst_ic_n alone, with the planned answers placed around it
    response_budget     = 0;
    session_at_reset    = session_index;
    reset_session_index = session_index;
    reset_snoops        = 0;
    watch_reset_session = 1'b1;
    sent_before         = answers_sent;
    if (cut_pulse) begin
      held_due[0] = cycle;
      for (int waited = 0; !rsp_in_lcrdv; waited++) begin
        if (waited > 200) fail($sformatf("setup: no RSP-in credit for the place of the answer sent, %s", trial_label));
        @(negedge clk_ic);
      end
    end else begin
      @(negedge clk_ic);
    end
    choose_reset_point(cut_pulse ? period_ns / 2.0 : period_ns, delay, first_edge, last_edge);
    base       = cycle;
    reset_edge = (first_edge > 2 ? first_edge : 2) + below(8);
    for (int index = 0; index < RSP_IN_PLACES; index++) begin
      if (plan[index] == IN_RESET) held_due[index] = base + reset_edge - 1;
      else if (plan[index] != LATE) held_due[index] = base + last_edge + plan[index] - 1;
    end
    pulse_rst_ic(delay, aon_at_reset);
    answers_held = 1'b0;
    if (cut_pulse && cluster_response_credits != RSP_IN_PLACES - 1)
      fail($sformatf("setup: the cluster holds %0d RSP-in credits after the reset that cut a credit pulse, expected %0d, %s",
                     cluster_response_credits, RSP_IN_PLACES - 1, trial_label));

    // Answers ready after initialization, RSP out credits later still
    wait_block_ready("rst_ic_n");
    init_end = cycle;
    for (int index = 0; index < held_due.size(); index++) begin
      if (held_due[index] == NEVER) held_due[index] = init_end + ANSWER_WAIT;
    end
    if (cut_pulse) begin
      ic_cycles(CUT_CHECK_WAIT);
      if (cluster_response_credits != RSP_IN_PLACES)
        fail($sformatf("the cluster holds %0d RSP-in credits %0d cycles after initialization, expected %0d, since a credit pulse that the reset cuts is not counted, %s",
                       cluster_response_credits, CUT_CHECK_WAIT, RSP_IN_PLACES, trial_label));
      cuts_refilled++;
    end
    out_wait = RSP_OUT_WAIT_MIN + below(RSP_OUT_WAIT_MAX - RSP_OUT_WAIT_MIN + 1);
    trial_label = $sformatf("%s, RSP out credits %0d cycles after initialization", trial_label, out_wait);
    ic_cycles(out_wait);
    response_budget = -1;

    // The session open at the reset ends, with no snoop sent in it
    for (int waited = 0; wake_ack; waited++) begin
      if (waited > EVENT_LIMIT)
        fail($sformatf("session open across rst_ic_n never ended: wake_ack high %0d cycles after RSP out got credits, %0d answers unsent, %0d RSP-in credits held, %s",
                       waited, held_flit.size(), cluster_response_credits, trial_label));
      @(posedge clk_ic);
    end
    watch_reset_session = 1'b0;
    if (reset_snoops != 0)
      fail($sformatf("%0d snoops sent in the session open across rst_ic_n, %s", reset_snoops, trial_label));

    // Every answer sent from the third edge after the release reaches RSP out
    for (int waited = 0; answer_due.size() > 0; waited++) begin
      if (waited > 200)
        fail($sformatf("answer to TxnID %02h sent after the reset never reached RSP out (%0d missing), %s",
                       answer_due[0][25:18], answer_due.size(), trial_label));
      @(posedge clk_ic);
    end
    answers_after_reset += answers_sent - sent_before;

    serve_snoops(8'(16 * trial), LATER_SNOOPS, session_at_reset);
    $display("TRIAL %s: session %0d ended, later snoops served in session %0d",
             trial_label, session_at_reset, session_index);
    power_down();
  endtask

  // CUT_CREDIT trials hold four RSP-in credits, send one answer, and
  // assert rst_ic_n within the cycle of the credit pulse that refills its
  // place, before the cluster samples it. The block must not count that
  // credit, so the session open at the reset gets it again after
  // initialization, before any held answer is sent.
  task automatic run_reset_credits(input bit cut_pulse);
    check_answers = 1'b1;
    power_on();
    for (int trial = 0; trial < (cut_pulse ? CUT_TRIALS : CREDIT_TRIALS); trial++) begin
      reset_credits_trial(trial, cut_pulse);
    end
    if (cut_pulse)
      pass($sformatf("%0d trials with rst_ic_n asserted inside a credit pulse, the place given again after initialization in %0d, %0d answers sent across the resets, the rest on RSP out in order",
                     CUT_TRIALS, cuts_refilled, answers_after_reset));
    else
      pass($sformatf("%0d trials at random reset points, %0d answers sent across the resets, %0d lost at a reset, %0d taken at the third edge after the release, the rest on RSP out in order, every session open at a reset ended",
                     CREDIT_TRIALS, answers_after_reset, answers_lost, answers_edge_3));
  endtask

  // SESSION_CREDITS
  // Power-on with rst_aon_n released after rst_ic_n, then rst_ic_n alone
  // while wake_req is high and wake_ack has not risen. The power controller
  // raises wake_ack ACK_EDGES_MIN to ACK_EDGES_MAX clk_aon edges after the
  // reset asserts, so initialization is over before it.
  localparam int PENDING_TRIALS = 4;
  localparam int PENDING_SNOOPS = 3;
  localparam int ACK_EDGES_MIN  = 12;
  localparam int ACK_EDGES_MAX  = 20;

  int credits_taken  = 0;    // RSP-in credits that the cluster counted
  int since_ack_rose = -1;   // clk_ic edges since wake_ack rose
  int first_credit   = -1;   // the edge of those that first sampled rsp_in_lcrdv high

  always @(posedge wake_ack) begin
    since_ack_rose = 0;
    first_credit   = -1;
  end

  always @(posedge clk_ic) begin
    if (since_ack_rose >= 0 && since_ack_rose < 1000) since_ack_rose++;
    if (rsp_in_lcrdv && first_credit < 0) first_credit = since_ack_rose;
    if (rsp_in_lcrdv && session_open) credits_taken++;
  end

  task automatic power_on_late_aon(input real aon_delay);
    #400;
    hresetn  = 1'b1;
    rst_ic_n = 1'b1;
    #(aon_delay);
    rst_aon_n = 1'b1;
    wait_block_ready("power-on");
  endtask

  task automatic pending_session_trial(input int trial);
    int     ack_edges;
    int     pending_index;
    int     taken_before;
    real    delay;
    int     first_edge;
    int     last_edge;
    longint aon_at_reset;

    ack_edges   = ACK_EDGES_MIN + below(ACK_EDGES_MAX - ACK_EDGES_MIN + 1);
    trial_label = $sformatf("pending trial %0d, wake_ack %0d clk_aon edges after rst_ic_n asserts", trial, ack_edges);

    // Snoops raise wake_req, and the power controller holds wake_ack
    pc_ack_edge = NEVER;
    for (int index = 0; index < PENDING_SNOOPS; index++) begin
      snoop_tx.push_back(snoop_flit(SNP_SHARED, OLD_SOURCE, 8'(16 * trial + index), {24'(random32()), 10'(random32())}));
    end
    for (int waited = 0; !(wake_req && pc_state == PC_POWERING); waited++) begin
      if (waited > EVENT_LIMIT) fail($sformatf("setup: wake_req did not rise, %s", trial_label));
      @(posedge clk_ic);
    end
    repeat (below(4)) @(posedge clk_aon);

    // rst_ic_n alone, and wake_ack ack_edges clk_aon edges after it asserts
    pending_index       = session_index + 1;
    reset_session_index = pending_index;
    reset_snoops        = 0;
    watch_reset_session = 1'b1;
    @(negedge clk_ic);
    choose_reset_point(period_ns, delay, first_edge, last_edge);
    pulse_rst_ic(delay, aon_at_reset);
    pc_ack_edge = aon_at_reset + ack_edges;

    for (int waited = 0; !wake_ack; waited++) begin
      if (waited > EVENT_LIMIT) fail($sformatf("setup: wake_ack did not rise, %s", trial_label));
      @(posedge clk_ic);
    end
    taken_before = credits_taken;
    pc_ack_edge  = 0;

    // The first credit is driven from the fourth clk_ic edge after the rise,
    // or the fifth where the synchronizer resolves late, so the cluster
    // samples it at the fifth or sixth.
    for (int waited = 0; first_credit < 0 && waited < 20; waited++) @(posedge clk_ic);
    if (first_credit != 5 && first_credit != 6)
      fail($sformatf("first RSP-in credit of the session pending across rst_ic_n sampled at clk_ic edge %0d after wake_ack rose, expected the fifth or sixth, %s",
                     first_credit, trial_label));

    // The pending session must end
    for (int waited = 0; wake_ack; waited++) begin
      if (waited > EVENT_LIMIT)
        fail($sformatf("session pending across rst_ic_n never ended: wake_ack high %0d cycles, %0d RSP-in credits held, %s",
                       waited, cluster_response_credits, trial_label));
      @(posedge clk_ic);
    end
    watch_reset_session = 1'b0;
    if (reset_snoops != 0)
      fail($sformatf("%0d snoops sent in the session pending across rst_ic_n, %s", reset_snoops, trial_label));
    $display("TRIAL %s: session %0d took %0d RSP-in credits, the first at clk_ic edge %0d after wake_ack rose, and ended",
             trial_label, pending_index, credits_taken - taken_before, first_credit);
    power_down();

    serve_snoops(8'(16 * trial), LATER_SNOOPS, pending_index);
    power_down();
  endtask

  task automatic run_session_credits();
    real aon_delay;

    check_window  = 1'b1;
    check_answers = 1'b1;
    aon_delay     = AON_PERIOD_NS * (2 + below(4)) + AON_PERIOD_NS * below(1000) / 1000.0;
    trial_label   = $sformatf("power-on with rst_aon_n released %.1f ns after rst_ic_n", aon_delay);
    power_on_late_aon(aon_delay);
    serve_snoops(8'hf0, LATER_SNOOPS, 0);
    $display("TRIAL %s: snoops served in session %0d", trial_label, session_index);
    power_down();

    for (int trial = 0; trial < PENDING_TRIALS; trial++) begin
      pending_session_trial(trial);
    end
    pass($sformatf("power-on with rst_aon_n %.1f ns late and %0d resets with the wake pending, %0d sessions, no RSP-in credit outside a session",
                   aon_delay, PENDING_TRIALS, session_index));
  endtask

  // SEQUENCE
  initial begin
    string case_name;
    int    seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("case=%s", case_name)) fail("no +case given");

    case (case_name)
      "reset_session":   run_reset_session();
      "clear_wait":      run_clear_wait();
      "drained_race":    run_drained_race();
      "reset_credits":   run_reset_credits(1'b0);
      "session_credits": run_session_credits();
      "cut_credit":      run_reset_credits(1'b1);
      default:           fail($sformatf("unknown case %s", case_name));
    endcase
  end

  initial begin
    #(5_000_000);
    fail("the sequence did not finish in 5 ms");
  end

endmodule
