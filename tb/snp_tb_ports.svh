  // TRACE
  logic trace = 1'b0;

  initial trace = $test$plusargs("trace");

  function automatic void note(string text);
    if (trace) $display("  [%0d] %s", now, text);
  endfunction

  // CROSSBAR
  int     crossbar_snoop_credits   = 0;
  int     block_response_credits   = 0;
  int     crossbar_response_limit  = 15;
  int     crossbar_grant_budget    = -1;   // -1 grants freely
  int     tx_in_flight             = -1;
  longint first_credit_at          = -1;
  longint snoops_answered_by_block = 0;

  // UPDATE SOURCE
  int     update_current  = -1;
  longint first_ready_at  = -1;

  // CLUSTER PORT
  localparam int SESSION_CLOSED    = 0;
  localparam int SESSION_OPEN      = 1;

  int     session_state          = SESSION_CLOSED;
  logic   session_outlived_reset = 1'b0;   // rst_ic_n came after wake_ack rose in this session
  logic   session_releasing      = 1'b0;
  logic   session_open_request   = 1'b0;
  logic   session_close_request  = 1'b0;
  int     cluster_credits_out    = 0;    // SNP-out credits granted and not used, as the cluster counts them
  int     block_snoop_credits    = 0;    // those granted since the block last left reset
  int     cluster_response_credits = 0;  // RSP-in credits the cluster holds
  int     cluster_buffer         = 15;
  int     cluster_grant_budget   = -1;
  int     cluster_delay_min      = 4;
  int     cluster_delay_max      = 40;
  int     cluster_data_percent   = 0;
  int     cluster_responses_sent = 0;
  int     credits_outside_session = 0;   // RSP-in credits granted while no session was open
  int     response_serial        = 0;

  // entries are a record index for a forwarded snoop, or -(1 + index) for a logged invalidation
  int          pending_entry [$];
  longint      pending_due   [$];
  logic        pending_data  [$];
  logic [95:0] pending_flit  [$];

  // RESET TRACKING
  logic   ic_in_reset     = 1'b1;
  longint ic_asserted_at  = 0;
  longint ic_released_at  = -1;
  logic   ic_initialized  = 1'b0;
  logic   quiet_reported  = 1'b0;
  logic   shadow_lost_expected = 1'b1;
  longint shadow_lost_changed_at = 0;
  logic   filter_allowed       = 1'b0;   // clk_ic has seen SHADOW_LOST set and cleared since rst_ic_n
  logic   drained_blocked      = 1'b0;   // rst_ic_n came while wake_ack was high

  // WORKLOAD MEASUREMENT
  logic   measuring         = 1'b0;
  longint measured_snoops   = 0;
  longint measured_updates  = 0;

  // GENERATOR HOOKS
  logic   stream_on       = 1'b0;
  logic [3:0] stream_banks = 4'b0000;
  int     stream_period   = 1;
  logic   workload_on     = 1'b0;
  logic   random_on       = 1'b0;

  function automatic void ic_reset_seen();
    ic_asserted_at         = now;
    ic_initialized         = 1'b0;
    quiet_reported         = 1'b0;
    crossbar_snoop_credits = 0;
    block_response_credits = 0;
    first_credit_at        = -1;
    first_ready_at         = -1;
    shadow_lost_expected   = 1'b1;
    shadow_lost_changed_at = now;
    filter_expected        = 1'b0;
    filter_allowed         = 1'b0;
    close_filter_window(open_filter_window(), 1'b0, 2);
    scoreboard_reset();
  endfunction

  // The cluster port knows nothing of rst_ic_n and goes on answering with the credits it holds. Credits
  // are granted only while wake_ack is high, so a reset before wake_ack leaves the session clean.
  function automatic void ic_reset_cycle();
    if (session_state == SESSION_OPEN && wake_ack) session_outlived_reset = 1'b1;
    if (wake_ack) drained_blocked = 1'b1;
    block_snoop_credits = 0;
    if (snp_out_lcrdv) cluster_credits_out++;
  endfunction

  function automatic bit tx_ready(int r);
    int u;
    if (now + 1 < longint'(rec[r].not_before)) return 0;
    if (rec[r].after_update == 0) return 1;
    u = int'(rec[r].after_update) - 1;
    if (update_accepted_at[u] < 0) return 0;
    return now + 1 >= update_accepted_at[u] + longint'(rec[r].after_gap);
  endfunction

  function automatic bit cluster_idle();
    return session_state != SESSION_OPEN || pending_entry.size() == 0;
  endfunction

  function automatic logic [55:0] cluster_response(logic [6:0] target, logic [7:0] transaction, logic [3:0] qos);
    logic [55:0] flit;
    flit = '0;
    flit[3:0]   = qos;
    flit[10:4]  = target;
    flit[17:11] = CLUSTER_NID;
    flit[25:18] = transaction;
    flit[30:26] = SNP_RESP;
    flit[35:33] = 3'(below(2));
    flit[46:39] = {1'b1, 7'(response_serial)};
    flit[51]    = random32() % 2 == 0;
    response_serial++;
    return flit;
  endfunction

  function automatic void cluster_accept(int entry, logic [95:0] flit);
    int delay;
    delay = cluster_delay_min + below(cluster_delay_max - cluster_delay_min + 1);
    pending_entry.push_back(entry);
    pending_due.push_back(now + delay);
    pending_data.push_back(entry >= 0 && below(100) < cluster_data_percent);
    pending_flit.push_back(flit);
  endfunction

  // SAMPLED SIDE OF CLK_IC
  function automatic void ic_monitor();
    int accepted;
    int r;

    // session changes asked for by the power controller
    if (session_open_request) begin
      session_state            = SESSION_OPEN;
      session_outlived_reset   = 1'b0;
      session_releasing        = 1'b0;
      cluster_credits_out      = 0;
      block_snoop_credits      = 0;
      cluster_response_credits = 0;
      session_open_request     = 1'b0;
      note("link session opened");
    end
    if (session_close_request) begin
      if (pending_entry.size() != 0) report_error("link session closed with snoops unanswered");
      session_state            = SESSION_CLOSED;
      session_outlived_reset   = 1'b0;
      session_releasing        = 1'b0;
      cluster_credits_out      = 0;
      block_snoop_credits      = 0;
      cluster_response_credits = 0;
      session_close_request    = 1'b0;
      note("link session closed");
    end

    // reset and initialization
    if (!rst_ic_n) begin
      if (!ic_in_reset) ic_reset_seen();
      ic_reset_cycle();
      if (snp_in_flitv && tx_in_flight >= 0) begin
        rec[tx_in_flight].stale = 1'b1;
        rec[tx_in_flight].sent  = 1'b1;
        finish_record(tx_in_flight);
      end
      ic_in_reset = 1'b1;
      if (now > ic_asserted_at + 1 && !quiet_reported &&
          (snp_in_lcrdv || upd_ready || rsp_in_lcrdv || rsp_out_flitv || snp_out_flitv)) begin
        report_error("a clk_ic port is active while rst_ic_n is asserted");
        quiet_reported = 1'b1;
      end
      return;
    end
    if (ic_in_reset) begin
      ic_in_reset    = 1'b0;
      ic_released_at = now;
    end
    if (now - ic_released_at < INIT_CYCLES && !quiet_reported && (snp_in_lcrdv || upd_ready || rsp_in_lcrdv)) begin
      report_error($sformatf("credit or upd_ready %0d cycles after rst_ic_n release, before initialization ends",
                             now - ic_released_at));
      quiet_reported = 1'b1;
    end
    if (!ic_initialized) begin
      if (snp_in_lcrdv) begin
        ic_initialized = 1'b1;
        first_credit_at = now;
      end else if (now - ic_released_at > INIT_CYCLES + 64) begin
        give_up($sformatf("no SNP-in credit %0d cycles after rst_ic_n release", now - ic_released_at));
      end
    end
    if (upd_ready && first_ready_at < 0) first_ready_at = now;

    // update port
    accepted = -1;
    if (upd_valid && upd_ready) begin
      accepted = update_current;
      note($sformatf("update op %0d way %0d line %09h", update_data[accepted][40:39], update_data[accepted][36:34],
                     update_data[accepted][33:0]));
      update_accepted_at[accepted] = now;
      update_current = -1;
      last_event_at = now;
      if (measuring) measured_updates++;
    end

    // snoop port, with the order rule for an update of the same cycle
    r = -1;
    if (snp_in_flitv && tx_in_flight >= 0) begin
      r = tx_in_flight;
      note($sformatf("SNP in src %02h txn %02h line %09h", rec[r].flit[17:11], rec[r].flit[25:18], flit_line(rec[r].flit)));
      snoop_arrived(r);
      if (measuring) measured_snoops++;
    end
    if (accepted >= 0) begin
      apply_update(accepted);
      if (r >= 0 && update_data[accepted][9:0] == rec[r].flit[42:33]) snoop_also_sees(r);
    end

    // RSP out
    if (rsp_out_flitv) begin
      int owner;
      note($sformatf("RSP out tgt %02h txn %02h src %02h", rsp_out_flit[10:4], rsp_out_flit[25:18], rsp_out_flit[17:11]));
      last_event_at = now;
      if (block_response_credits == 0) report_error("RSP out flit without a credit");
      else block_response_credits--;
      owner = key_owner[response_key(rsp_out_flit)];
      if (owner < 0 || !rec[owner].sent) begin
        report_error($sformatf("response %014h matches no outstanding snoop", rsp_out_flit));
      end else if (rec[owner].cluster_answered && !rec[owner].passed && rsp_out_flit == rec[owner].cluster_flit) begin
        rec[owner].passed  = 1'b1;
        rec[owner].done_at = now;
        finish_record(owner);
      end else if (rec[owner].forwarded) begin
        report_error($sformatf("response %014h differs from the cluster's %014h or comes twice: %s",
                               rsp_out_flit, rec[owner].cluster_flit, describe(owner)));
      end else begin
        if (trace && rec[owner].classes[CLASS_CLEAN]) note($sformatf("clean hit answered: %s", describe(owner)));
        own_response_seen(owner, rsp_out_flit);
        snoops_answered_by_block++;
      end
    end
    if (rsp_out_lcrdv) block_response_credits++;

    // SNP-in credits
    if (snp_in_lcrdv) begin
      crossbar_snoop_credits++;
      if (crossbar_snoop_credits > 4) report_error("more than 4 SNP-in credits outstanding");
    end

    // SNP out
    if (snp_out_flitv) begin
      note($sformatf("SNP out src %02h txn %02h line %09h", snp_out_flit[17:11], snp_out_flit[25:18], flit_line(snp_out_flit)));
      last_event_at = now;
      if (session_state != SESSION_OPEN) report_error("snoop to the cluster outside a link session");
      else if (session_outlived_reset) report_error("snoop to the cluster in a link session begun before rst_ic_n");
      else if (session_releasing) report_error("snoop to the cluster after wake_req fell");
      else if (block_snoop_credits == 0) report_error("snoop to the cluster without an SNP-out credit of this session");
      else begin
        block_snoop_credits--;
        cluster_credits_out--;
      end
      if (snp_out_flit[17:11] == PROXY_NID) begin
        int found;
        found = invalidation_seen(snp_out_flit);
        if (found >= 0 && session_state == SESSION_OPEN) cluster_accept(-1 - found, snp_out_flit);
      end else begin
        int owner;
        owner = key_owner[snoop_key(snp_out_flit)];
        if (owner < 0 || !rec[owner].sent) begin
          report_error($sformatf("SNP out %024h matches no outstanding snoop", snp_out_flit));
        end else begin
          forwarded_seen(owner, snp_out_flit);
          if (session_state == SESSION_OPEN) cluster_accept(owner, snp_out_flit);
        end
      end
    end
    if (snp_out_lcrdv) begin
      cluster_credits_out++;
      block_snoop_credits++;
    end

    // RSP-in credits count only inside a session
    if (rsp_in_lcrdv && (session_state != SESSION_OPEN || session_outlived_reset)) begin
      credits_outside_session++;
      note($sformatf("RSP-in credit outside a link session (state %0d)", session_state));
    end
    if (rsp_in_lcrdv && session_state == SESSION_OPEN && !session_outlived_reset) begin
      cluster_response_credits++;
      if (cluster_response_credits > 4) report_error("more than 4 RSP-in credits outstanding");
    end

    if (now % 256 == 0) prune_records();
  endfunction

  // DRIVEN SIDE OF CLK_IC
  logic        next_snp_in_flitv;
  logic [95:0] next_snp_in_flit;
  logic        next_rsp_out_lcrdv;
  logic        next_upd_valid;
  logic [47:0] next_upd_data;
  logic        next_snp_out_lcrdv;
  logic        next_rsp_in_flitv;
  logic [55:0] next_rsp_in_flit;

  function automatic void ic_drive();
    build_records();
    next_snp_in_flitv  = 1'b0;
    next_snp_in_flit   = snp_in_flit;
    next_rsp_out_lcrdv = 1'b0;
    next_upd_valid     = upd_valid;
    next_upd_data      = upd_data;
    next_snp_out_lcrdv = 1'b0;
    next_rsp_in_flitv  = 1'b0;
    next_rsp_in_flit   = rsp_in_flit;
    tx_in_flight       = -1;

    // snoops: the main queue keeps one credit back for timed snoops
    if (measuring && crossbar_snoop_credits == 0 && tx_queue.size() > 0) note("snoop waits for an SNP-in credit");
    if (rst_ic_n && crossbar_snoop_credits > 0) begin
      int r;
      r = -1;
      if (tx_queue.size() > 0 && tx_ready(tx_queue[0])) r = tx_queue.pop_front();
      else if (tx_background.size() > 0 && (tx_queue.size() == 0 || crossbar_snoop_credits > 1))
        r = tx_background.pop_front();
      if (r >= 0) begin
        next_snp_in_flitv = 1'b1;
        next_snp_in_flit  = rec[r].flit;
        tx_in_flight      = r;
        crossbar_snoop_credits--;
      end
    end

    // The block leaves reset on the second edge after rst_ic_n rises, and its response path works from
    // then on, before the store is initialized. The crossbar grants from the fourth edge.
    if (rst_ic_n && !ic_in_reset && now >= ic_released_at + 4 && block_response_credits < crossbar_response_limit &&
        crossbar_grant_budget != 0) begin
      next_rsp_out_lcrdv = 1'b1;
      if (crossbar_grant_budget > 0) crossbar_grant_budget--;
    end

    // updates: data is held while upd_ready is low, and a directed update that waits for its time keeps
    // the background back, so that it finds the port free
    if (update_current < 0) begin
      next_upd_valid = 1'b0;
      if (update_queue.size() > 0 && now + 1 >= update_not_before[update_queue[0]])
        update_current = update_queue.pop_front();
      else if (update_queue.size() == 0 && update_background.size() > 0 && now + 1 >= update_not_before[update_background[0]])
        update_current = update_background.pop_front();
      if (update_current >= 0) begin
        next_upd_valid = 1'b1;
        next_upd_data  = update_data[update_current];
      end
    end

    // cluster port
    if (session_state == SESSION_OPEN) begin
      int best;
      if (wake_ack && cluster_grant_budget != 0 && cluster_credits_out + pending_entry.size() < cluster_buffer &&
          cluster_credits_out < 15) begin
        next_snp_out_lcrdv = 1'b1;
        if (cluster_grant_budget > 0) cluster_grant_budget--;
      end

      // answers on the data channel need no credit
      for (int i = pending_entry.size() - 1; i >= 0; i--) begin
        if (pending_data[i] && pending_due[i] <= now + 1) begin
          rec[pending_entry[i]].cluster_answered = 1'b1;
          rec[pending_entry[i]].done_at = now + 1;
          finish_record(pending_entry[i]);
          pending_entry.delete(i);
          pending_due.delete(i);
          pending_data.delete(i);
          pending_flit.delete(i);
        end
      end

      best = -1;
      foreach (pending_entry[i]) begin
        if (pending_due[i] <= now + 1 && (best < 0 || pending_due[i] < pending_due[best])) best = i;
      end
      if (best >= 0 && cluster_response_credits > 0) begin
        int entry;
        entry = pending_entry[best];
        next_rsp_in_flit = cluster_response(pending_flit[best][17:11], pending_flit[best][25:18], pending_flit[best][3:0]);
        if (entry >= 0) begin
          rec[entry].cluster_answered = 1'b1;
          rec[entry].cluster_flit     = next_rsp_in_flit;

          // An answer that reaches the block in reset is lost with its transaction, one on the first two
          // edges after the release may be, and a later one must pass to RSP out.
          if (rec[entry].stale && ic_in_reset) finish_record(entry);
          else if (rec[entry].stale && now + 1 >= ic_released_at + 2) rec[entry].must_pass = 1'b1;
        end else begin
          rec[-1 - entry].inval_answered    = 1'b1;
          rec[-1 - entry].inval_answered_at = now + 1;
        end
        next_rsp_in_flitv = 1'b1;
        cluster_response_credits--;
        cluster_responses_sent++;
        pending_entry.delete(best);
        pending_due.delete(best);
        pending_data.delete(best);
        pending_flit.delete(best);
      end
    end
  endfunction

  always @(posedge clk_ic) begin
    ic_monitor();
    ic_generate();
    ic_drive();
    snp_in_flitv  <= next_snp_in_flitv;
    snp_in_flit   <= next_snp_in_flit;
    rsp_out_lcrdv <= next_rsp_out_lcrdv;
    upd_valid     <= next_upd_valid;
    upd_data      <= next_upd_data;
    snp_out_lcrdv <= next_snp_out_lcrdv;
    rsp_in_flitv  <= next_rsp_in_flitv;
    rsp_in_flit   <= next_rsp_in_flit;
    now = now + 1;
  end

  // POWER CONTROLLER (CLK_AON)
  localparam int PC_ASLEEP    = 0;
  localparam int PC_POWERING  = 1;
  localparam int PC_OPENING   = 2;
  localparam int PC_GRANTED   = 3;
  localparam int PC_RELEASING = 4;
  localparam int PC_CLOSING   = 5;

  int     pc_state        = PC_ASLEEP;
  int     pc_timer        = 0;
  int     pc_power_delay  = 2;
  int     pc_off_delay    = 2;
  int     pc_off_timer    = 0;
  logic   pc_hold         = 1'b0;    // leave wake_req unanswered
  logic   pc_ack_hold     = 1'b0;    // open the session but keep wake_ack low
  logic   pc_release_hold = 1'b0;    // keep wake_ack high after wake_req falls
  logic   pc_live_fell    = 1'b0;    // cluster_live fell and wake_drained has not been seen low since
  logic   pc_own_wake     = 1'b0;    // a wake of the power controller's own
  logic   pc_cores_running = 1'b0;
  logic   pc_req_seen     = 1'b0;
  int     pc_requests     = 0;       // rising edges of wake_req
  int     pc_sessions     = 0;
  int     aon_reset_edges = 0;
  int     aon_running_edges = 0;
  logic   aon_recent_reset = 1'b0;
  logic   aon_quiet_reported = 1'b0;
  longint drained_rose_at = -1;
  logic   pc_drained_seen = 1'b0;
  int     pc_live_edges   = 0;       // clk_aon edges since cluster_live rose
  int     drained_watch   = -1;      // a record whose invalidation must be answered before wake_drained rises
  int     watch_from_live = -1;      // becomes drained_watch when cluster_live next rises
  logic   drained_reported = 1'b0;   // one complaint for each period of wake_drained high
  logic   next_wake_ack;
  logic   next_cluster_live;

  function automatic void complain_drained(string text);
    if (!drained_reported) report_error(text);
    drained_reported = 1'b1;
  endfunction

  // No logged line may still be held by the cluster once wake_drained is high. The margin of 300 cycles
  // covers the synchronizers from clk_ic to clk_aon and the controller's own sampling.
  function automatic void check_drained(string when);
    if (shadow_lost_expected && now - shadow_lost_changed_at > 300)
      complain_drained($sformatf("%s while SHADOW_LOST is set", when));
    if (!cluster_live && live_changed_at.size() > 0 && now - live_changed_at[live_changed_at.size() - 1] > 300)
      complain_drained($sformatf("%s while the cluster is offline", when));
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (rec[e].stale || rec[e].reported || rec[e].log != LOG_DEFINITE || rec[e].inval_answered) continue;
      if (longint'(rec[e].done_at) + 300 > now) continue;
      report_error($sformatf("%s while the invalidation logged for line %09h is unanswered",
                             when, flit_line(rec[e].flit)));
      rec[e].reported = 1'b1;
    end
  endfunction

  function automatic void set_live(logic value);
    if (value != cluster_live) note($sformatf("cluster_live %0b", value));
    if (value != cluster_live) begin
      live_changed_at.push_back(now);
      live_changed_to.push_back(value);
      if (!value) pc_live_fell = 1'b1;
      if (value && watch_from_live >= 0) begin
        drained_watch   = watch_from_live;
        watch_from_live = -1;
      end
    end
    next_cluster_live = value;
  endfunction

  function automatic void pc_step();
    logic request;
    logic drained;
    request = wake_req;
    drained = wake_drained;
    next_wake_ack     = wake_ack;
    next_cluster_live = cluster_live;

    // the handshake outputs restart low
    if (!rst_aon_n) begin
      aon_reset_edges++;
      if (aon_reset_edges > 1 && (request || drained) && !aon_quiet_reported) begin
        report_error("wake_req or wake_drained high while rst_aon_n is asserted");
        aon_quiet_reported = 1'b1;
      end
    end else begin
      aon_recent_reset = aon_reset_edges > 0;
      aon_reset_edges = 0;
      aon_quiet_reported = 1'b0;
    end
    aon_running_edges = rst_aon_n ? aon_running_edges + 1 : 0;

    // four-phase rules: wake_req rises only while wake_ack is low and falls only after wake_ack has risen.
    // The first edges after rst_aon_n rises are not judged, because the block's flops hold whatever they
    // powered up with until its reset synchronizer has released.
    if (request != pc_req_seen) note($sformatf("wake_req %0b", request));
    if (!request && pc_req_seen && !wake_ack && rst_aon_n && aon_reset_edges == 0 && !aon_recent_reset
        && aon_running_edges > 4)
      report_error("wake_req fell before wake_ack rose");
    if (drained != pc_drained_seen) note($sformatf("wake_drained %0b", drained));
    // After rst_aon_n the block's copy of wake_ack restarts at 0, so wake_req may rise once inside a session.
    if (request && !pc_req_seen) begin
      pc_requests++;
      if (wake_ack && aon_running_edges > 4) report_error("wake_req rose while wake_ack was high");
    end
    pc_req_seen = request;

    // A wake_drained that was high before rst_ic_n falls through the same synchronizers, so it may stay high
    // for the same margin. Rising before wake_ack has been seen low is an error at once.
    if (drained) begin
      if (!pc_drained_seen) drained_rose_at = now;
      check_drained("wake_drained high");
      if (drained_blocked && (!pc_drained_seen || now - ic_asserted_at > 300))
        complain_drained("wake_drained high after rst_ic_n before wake_ack was seen low");
      if (drained_watch >= 0 && !rec[drained_watch].inval_answered)
        complain_drained($sformatf("wake_drained high before the invalidation logged for line %09h was answered",
                                   flit_line(rec[drained_watch].flit)));
    end
    pc_drained_seen = drained;
    if (!drained) begin
      pc_live_fell     = 1'b0;
      drained_reported = 1'b0;
    end
    if (rst_ic_n && !wake_ack) drained_blocked = 1'b0;

    case (pc_state)
      PC_ASLEEP: begin
        if (request && !pc_hold && (cluster_live || !pc_live_fell)) begin
          set_live(1'b1);
          pc_timer = pc_power_delay;
          pc_state = PC_POWERING;
        end
      end
      PC_POWERING: begin
        if (pc_timer > 0) begin
          pc_timer--;
        end else begin
          session_open_request = 1'b1;
          pc_state = PC_OPENING;
        end
      end
      PC_OPENING: begin
        if (!session_open_request && session_state == SESSION_OPEN && !pc_ack_hold) begin
          next_wake_ack = 1'b1;
          pc_sessions++;
          pc_state = PC_GRANTED;
        end
      end
      PC_GRANTED: begin
        if (!request) begin
          session_releasing = 1'b1;
          pc_state = PC_RELEASING;
        end
      end
      PC_RELEASING: begin
        if (cluster_idle() && !pc_release_hold) begin
          note("wake_ack falls");
          next_wake_ack = 1'b0;
          session_close_request = 1'b1;
          pc_state = PC_CLOSING;
        end
      end
      default: begin
        if (!session_close_request) begin
          pc_state = PC_ASLEEP;
          pc_off_timer = pc_off_delay;
        end
      end
    endcase

    // The block sees cluster_live through synchronizers at both ends, so wake_drained can still show the
    // previous wake for a few clk_aon cycles. The cores are released only after four, and cluster_live
    // rises again only after wake_drained has been seen low.
    pc_live_edges = cluster_live ? pc_live_edges + 1 : 0;
    if (pc_own_wake && !cluster_live && !pc_live_fell) set_live(1'b1);
    if (pc_own_wake && cluster_live && !pc_cores_running && drained && pc_live_edges > 4) begin
      check_drained("cores released");
      pc_cores_running = 1'b1;
    end
    if (!pc_own_wake) pc_cores_running = 1'b0;

    // cluster_live falls after the cores have stopped and the session is over
    if (!pc_own_wake && pc_state == PC_ASLEEP && cluster_live && next_cluster_live) begin
      if (pc_off_timer > 0) pc_off_timer--;
      else set_live(1'b0);
    end
  endfunction

  always @(posedge clk_aon) begin
    pc_step();
    wake_ack     <= next_wake_ack;
    cluster_live <= next_cluster_live;
  end

  // AHB-LITE MASTER
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_ECC_INJ    = 12'h008;
  localparam logic [11:0] REG_ECC_LOG    = 12'h010;
  localparam logic [11:0] REG_ECC_CE_CNT = 12'h014;
  localparam logic [11:0] REG_ECC_UE_CNT = 12'h018;
  localparam logic [11:0] REG_FILT_CNT   = 12'h01C;
  localparam logic [11:0] REG_WAKE_CNT   = 12'h020;
  localparam logic [11:0] REG_SCRUB_DROP = 12'h024;

  localparam int STATUS_FILTER_ON    = 0;
  localparam int STATUS_SHADOW_LOST  = 1;
  localparam int STATUS_INIT_DONE    = 2;
  localparam int STATUS_WAKE_REQ     = 3;
  localparam int STATUS_WAKE_ACK     = 4;
  localparam int STATUS_CLUSTER_LIVE = 5;
  localparam int STATUS_INJ_PENDING  = 6;
  localparam int STATUS_CLEAR_BUSY   = 7;
  localparam int STATUS_LOSS_SEQ     = 16;   // 16 bits, Gray

  int   ahb_wait_limit = 200;
  logic ahb_busy       = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && hresp) report_error("hresp is not OKAY");
  end

  task automatic ahb_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  // one transfer, dropped if hresetn is asserted on the way
  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, input logic at_once, output logic [31:0] rdata, output logic done);
    int waits;
    done  = 1'b0;
    rdata = '0;
    ahb_busy = 1'b1;
    if (!at_once) @(posedge hclk);
    if (!hresetn) begin
      ahb_busy = 1'b0;
      return;
    end
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize  <= size;

    // address phase
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        ahb_busy = 1'b0;
        return;
      end
      if (hreadyout) break;
      waits++;
      if (waits > ahb_wait_limit) give_up($sformatf("AHB address phase at %03h waits over %0d cycles", address, ahb_wait_limit));
    end
    ahb_idle();
    if (write) hwdata <= wdata;

    // data phase, which a register of clk_ic ends within 12 wait states
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_busy = 1'b0;
        return;
      end
      if (hreadyout) break;
      waits++;
      if (waits == 13) report_error($sformatf("AHB transfer at %03h takes more than 12 wait states", address));
      if (waits > ahb_wait_limit) give_up($sformatf("AHB data phase at %03h waits over %0d cycles", address, ahb_wait_limit));
    end
    rdata = hrdata;
    done = 1'b1;
    note($sformatf("AHB %03h data phase after %0d wait states", address, waits));
    ahb_busy = 1'b0;
  endtask

  // Register accesses are served by one process. Verilator expands every call of a waiting task in place,
  // and the C++ compiler takes many minutes over a run that expands the whole handshake at each access.
  logic [48:0] request [$];            // {at once, size, write, address, data}
  logic [31:0] result_data [$];
  logic        result_done [$];
  int          requests_served = 0;

  initial begin
    logic [31:0] rdata;
    logic        done;
    forever begin
      wait (request.size() > requests_served);
      ahb_access(request[requests_served][43:32], request[requests_served][44], request[requests_served][31:0],
                 request[requests_served][47:45], request[requests_served][48], rdata, done);
      note($sformatf("AHB %s %03h %08h%s", request[requests_served][44] ? "write" : "read", request[requests_served][43:32],
                     request[requests_served][44] ? request[requests_served][31:0] : rdata, done ? "" : " dropped"));
      result_data.push_back(rdata);
      result_done.push_back(done);
      requests_served++;
    end
  end

  // at_once drives the address phase now instead of on the next edge
  function automatic int post_transfer(logic [11:0] address, logic write, logic [31:0] wdata, logic [2:0] size,
                                       logic at_once = 1'b0);
    request.push_back({at_once, size, write, address, wdata});
    return request.size() - 1;
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int ticket;
    ticket = post_transfer(address, 1'b0, '0, 3'd2);
    wait (requests_served > ticket);
    if (!result_done[ticket]) give_up($sformatf("AHB read of %03h dropped", address));
    value = result_data[ticket];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    int ticket;
    ticket = post_transfer(address, 1'b1, value, size);
    wait (requests_served > ticket);
    if (!result_done[ticket]) give_up($sformatf("AHB write of %03h dropped", address));
  endtask
