  // RUN SUPPORT
  string  subtest_name   = "";
  int     subtest_errors = 0;
  logic   ctrl_expected   = 1'b0;
  logic   filter_expected = 1'b0;

  function automatic void subtest(string name);
    subtest_name   = name;
    subtest_errors = errors;
    $display("%s: %s", test_name, name);
  endfunction

  function automatic void subtest_done(string detail = "");
    string verdict;
    verdict = (errors == subtest_errors) ? "ok" : $sformatf("FAILED (%0d errors)", errors - subtest_errors);
    if (detail != "") $display("%s: %s (%s): %s", test_name, subtest_name, detail, verdict);
    else $display("%s: %s: %s", test_name, subtest_name, verdict);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk_ic);
  endtask

  task automatic aon_cycles(int count);
    repeat (count) @(posedge clk_aon);
    @(negedge clk_ic);
  endtask

  task automatic wait_update(int u, int limit = 3000);
    longint start;
    start = now;
    while (update_accepted_at[u] < 0) begin
      cycles(1);
      if (now - start > limit) give_up($sformatf("update %0d not accepted within %0d cycles", u, limit));
    end
  endtask

  task automatic wait_stimulus(int limit = 20000);
    longint start;
    start = now;
    while (tx_queue.size() > 0 || tx_background.size() > 0 || tx_in_flight >= 0 || update_queue.size() > 0 ||
           update_background.size() > 0 || update_current >= 0) begin
      cycles(1);
      if (now - start > limit) begin
        list_leftovers();
        give_up($sformatf("stimulus not taken within %0d cycles (%0d snoops, %0d updates waiting, %0d SNP-in credits held, upd_ready %0b)",
                          limit, tx_queue.size() + tx_background.size(), update_queue.size() + (update_current >= 0),
                          crossbar_snoop_credits, upd_ready));
      end
    end
  endtask

  // until the snoop is answered or has reached the cluster
  task automatic wait_observed(int r, int limit = 3000);
    longint start;
    start = now;
    while (!rec[r].answered && !rec[r].forwarded && !rec[r].stale) begin
      cycles(1);
      if (now - start > limit) give_up($sformatf("no outcome within %0d cycles for %s", limit, describe(r)));
    end
  endtask

  task automatic wait_complete(int r, int limit = 20000);
    longint start;
    start = now;
    while (!rec[r].complete) begin
      cycles(1);
      if (now - start > limit) give_up($sformatf("not completed within %0d cycles: %s", limit, describe(r)));
    end
  endtask

  task automatic wait_quiet(int quiet, int limit = 20000);
    longint start;
    wait_stimulus(limit);
    start = now;
    while (now - last_event_at < quiet) begin
      cycles(1);
      if (now - start > limit) give_up("traffic did not settle");
    end
  endtask

  task automatic wait_rest(int limit = 20000);
    longint start;
    start = now;
    while (wake_req || wake_ack || cluster_live || wake_drained || pc_state != PC_ASLEEP || session_state != SESSION_CLOSED) begin
      cycles(8);
      if (now - start > limit)
        give_up($sformatf("wake handshake not back at rest (wake_req %0b wake_ack %0b cluster_live %0b wake_drained %0b)",
                          wake_req, wake_ack, cluster_live, wake_drained));
    end
  endtask

  function automatic void list_leftovers();
    int shown;
    shown = 0;
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (rec[e].stale || shown >= 6) continue;
      if (!rec[e].complete) begin
        $display("  waiting: %s answered %0b forwarded %0b cluster answered %0b", describe(e),
                 rec[e].answered, rec[e].forwarded, rec[e].cluster_answered);
        shown++;
      end else if (rec[e].log == LOG_DEFINITE && !rec[e].inval_answered) begin
        $display("  logged invalidation sent %0b answered %0b: %s", rec[e].inval_sent, rec[e].inval_answered, describe(e));
        shown++;
      end
    end
  endfunction

  // Whatever is left needs the cluster, so an own wake of the power controller brings it up.
  task automatic drain_work(int limit);
    longint start;
    crossbar_grant_budget = -1;
    cluster_grant_budget  = -1;
    pc_hold               = 1'b0;
    wait_quiet(60, limit);
    start = now;
    if (work_left() > 0) begin
      pc_own_wake = 1'b1;
      while (work_left() > 0) begin
        cycles(16);
        if (now - start > limit) begin
          list_leftovers();
          give_up($sformatf("%0d snoops or logged invalidations still outstanding after a wake (the cluster holds %0d RSP-in credits for %0d answers)",
                            work_left(), cluster_response_credits, pending_entry.size()));
        end
      end
      if (!shadow_lost_expected) begin
        while (!pc_cores_running) begin
          cycles(16);
          if (now - start > limit) give_up("wake_drained did not rise after every logged invalidation was answered");
        end
      end
      pc_own_wake = 1'b0;
    end
    wait_rest(limit);
    settle_maybe_logs();
  endtask

  int drains_requested = 0;
  int drains_served    = 0;
  int drain_limit      = 20000;

  initial begin
    forever begin
      wait (drains_requested > drains_served);
      drain_work(drain_limit);
      drains_served++;
    end
  end

  task automatic drain_all(int limit = 20000);
    drain_limit = limit;
    drains_requested++;
    wait (drains_served == drains_requested);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) report_error($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  task automatic read_status_bit(int bit_index, logic expected, string what, int tries = 30);
    logic [31:0] value;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(REG_STATUS, value);
      if (value[bit_index] == expected) return;
    end
    report_error($sformatf("STATUS.%s stays %0b, expected %0b", what, value[bit_index], expected));
  endtask

  task automatic set_filter(logic enable);
    int          window;
    logic        accepted;
    logic [31:0] value;
    window   = open_filter_window();
    accepted = enable && !shadow_lost_expected;
    reg_write(REG_CTRL, {31'b0, enable});
    if (accepted && !ctrl_expected && filter_allowed) filter_expected = 1'b1;
    if (!accepted) filter_expected = 1'b0;
    ctrl_expected = accepted;
    reg_read(REG_CTRL, value);
    if (value[0] != ctrl_expected)
      report_error($sformatf("CTRL.FILTER_EN reads %0b after writing %0b, expected %0b", value[0], enable, ctrl_expected));
    read_status_bit(STATUS_FILTER_ON, filter_expected, "FILTER_ON");
    repeat (10) @(posedge hclk);
    read_status_bit(STATUS_FILTER_ON, filter_expected, "FILTER_ON", 1);
    close_filter_window(window, filter_expected, 4);
  endtask

  function automatic logic [31:0] lost_clear_word(logic [15:0] loss_seq);
    logic [31:0] word;
    word = '0;
    word[STATUS_SHADOW_LOST] = 1'b1;
    word[STATUS_LOSS_SEQ +: 16] = loss_seq;
    return word;
  endfunction

  task automatic wait_clear_idle(output logic [31:0] value);
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_STATUS, value);
      if (!value[STATUS_CLEAR_BUSY]) return;
    end
    give_up("STATUS.CLEAR_BUSY stays 1 for 200 reads");
  endtask

  // Software clears SHADOW_LOST only once it reads as set, because the bit is set through synchronizers
  // some cycles after the reset. clk_ic must also have seen it set for filtering to be allowed again.
  // A write that starts no clear is repeated, and a new loss is read again before its clear.
  task automatic clear_shadow_lost();
    logic [31:0] value;
    logic [15:0] kept;
    logic        seen_set;
    int          rounds;
    value = '0;
    for (int attempt = 0; attempt < 30 && !value[STATUS_SHADOW_LOST]; attempt++) reg_read(REG_STATUS, value);
    if (!value[STATUS_SHADOW_LOST]) report_error("STATUS.SHADOW_LOST stays 0 before the clear, expected 1");
    kept     = value[STATUS_LOSS_SEQ +: 16];
    seen_set = !ic_in_reset && now - ic_released_at > 8;
    shadow_lost_expected   = 1'b0;
    shadow_lost_changed_at = now;

    for (rounds = 1; rounds <= 64; rounds++) begin
      reg_write(REG_STATUS, lost_clear_word(kept));
      wait_clear_idle(value);
      if (value[STATUS_LOSS_SEQ +: 16] == kept && !value[STATUS_SHADOW_LOST]) break;
      if (value[STATUS_LOSS_SEQ +: 16] != kept) begin
        note("a new loss came before the clear");
        kept = value[STATUS_LOSS_SEQ +: 16];
        if (!value[STATUS_SHADOW_LOST]) break;
      end
    end
    if (value[STATUS_SHADOW_LOST]) begin
      report_error($sformatf("STATUS.SHADOW_LOST stays 1 after %0d clears", rounds - 1));
      shadow_lost_expected = 1'b1;
    end
    if (seen_set) filter_allowed = 1'b1;
  endtask

  task automatic restore_filter();
    clear_shadow_lost();
    set_filter(1'b0);
    set_filter(1'b1);
  endtask

  task automatic pulse_ic_reset(int length = 4);
    #0.3;
    rst_ic_n = 1'b0;
    cycles(length);
    #0.3;
    rst_ic_n = 1'b1;
  endtask

  task automatic pulse_aon_reset();
    @(posedge clk_aon);
    #3;
    rst_aon_n = 1'b0;
    shadow_lost_expected   = 1'b1;
    shadow_lost_changed_at = now;
    aon_cycles(2);
    @(posedge clk_aon);
    #1;
    rst_aon_n = 1'b1;
    shadow_lost_changed_at = now;
    note("rst_aon_n released");
  endtask

  task automatic wait_initialized(int limit = 2000);
    longint start;
    start = now;
    while (!ic_initialized || ic_in_reset) begin
      cycles(1);
      if (now - start > limit) give_up("store not initialized after rst_ic_n");
    end
  endtask

  task automatic wait_cores_running(int limit, string what);
    longint start;
    start = now;
    while (!pc_cores_running) begin
      cycles(4);
      if (now - start > limit) give_up($sformatf("cores never released: %s", what));
    end
  endtask

  task automatic wait_live(logic value, int limit = 4000);
    longint start;
    start = now;
    while (cluster_live != value) begin
      cycles(1);
      if (now - start > limit) give_up($sformatf("cluster_live never went to %0b", value));
    end
  endtask

  function automatic void check_latency(longint latency, string what);
    if (latency > 8)
      report_error($sformatf("%s answered after %0d cycles, over the 8-cycle requirement", what, latency));
    else if (latency != 7)
      report_error($sformatf("%s answered after %0d cycles, the interface specification (Lookups) gives 7", what, latency));
  endfunction

  function automatic logic [31:0] log_word(logic uncorrectable, int way, logic [9:0] set, logic [5:0] syndrome);
    return {10'b0, syndrome, set, 3'(way), 1'b0, uncorrectable, 1'b1};
  endfunction

  // BRING-UP
  localparam realtime AON_PERIOD_NS = 52.084;   // the half period of 26.0415 ns rounds up at 1 ps

  // The three resets assert 20 ns before a clk_aon edge, so that 2.5 periods span three edges, the most
  // that an overlap of that width can. They are released in the bring-up order. hresetn drops a transfer
  // in flight, so the caller has none waiting.
  task automatic overlap_resets(real periods);
    @(negedge clk_aon);
    #6;
    rst_ic_n  = 1'b0;
    hresetn   = 1'b0;
    rst_aon_n = 1'b0;
    ctrl_expected          = 1'b0;
    filter_expected        = 1'b0;
    shadow_lost_expected   = 1'b1;
    shadow_lost_changed_at = now;
    #(periods * AON_PERIOD_NS);
    rst_aon_n = 1'b1;
    shadow_lost_changed_at = now;
    note("rst_aon_n released");
    #30;
    hresetn = 1'b1;
    cycles(8);
    #0.3;
    rst_ic_n = 1'b1;
  endtask

  // Bring-up holds the resets one clk_aon period longer than the minimum power-on width.
  task automatic power_on(real periods = 6.0, string name = "reset release and store initialization");
    logic [31:0] value;
    clear_shadow();
    overlap_resets(periods);

    subtest(name);
    while (!ic_initialized) cycles(1);
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(REG_STATUS, value);
      if (value[STATUS_INIT_DONE]) break;
    end
    if (!value[STATUS_INIT_DONE]) report_error("STATUS.INIT_DONE stays 0 after initialization");
    if (!value[STATUS_SHADOW_LOST]) report_error("STATUS.SHADOW_LOST is clear after power-on");

    // LOSS_SEQ is defined once CLEAR_BUSY has fallen after hresetn
    wait_clear_idle(value);
    if (value[STATUS_LOSS_SEQ +: 16] != 16'h0001)
      report_error($sformatf("LOSS_SEQ reads %04h after power-on, expected 0001", value[STATUS_LOSS_SEQ +: 16]));
    ctrl_expected   = 1'b0;
    filter_expected = 1'b0;
    subtest_done($sformatf("resets held %0.1f clk_aon periods, LOSS_SEQ %04h, first SNP-in credit %0d cycles after release",
                           periods, value[STATUS_LOSS_SEQ +: 16], first_credit_at - ic_released_at));
  endtask

  // the L2 is empty after a cold start, so boot clears SHADOW_LOST before it enables the filter
  task automatic bring_up(logic enable_filter);
    power_on();
    clear_shadow_lost();
    if (enable_filter) set_filter(1'b1);
  endtask

  task automatic finish_run();
    logic [31:0] value;
    int          left;
    int          forwarded;
    int          logged;
    drain_all(30000);

    subtest("end of run");
    reg_read(REG_FILT_CNT, value);
    if (value != 32'(filtered_expected))
      report_error($sformatf("FILT_CNT reads %0d, the block answered %0d snoops since rst_ic_n", value, filtered_expected));
    left = 0;
    forwarded = 0;
    logged = 0;
    for (int r = 0; r < record_count; r++) begin
      if (rec[r].forwarded) forwarded++;
      if (rec[r].log == LOG_DEFINITE) logged++;
      if (!rec[r].sent || rec[r].stale) continue;
      if (!rec[r].complete && left < 5) begin
        report_error($sformatf("never answered: %s", describe(r)));
        left++;
      end
      if (rec[r].log == LOG_DEFINITE && !(rec[r].inval_sent && rec[r].inval_answered))
        report_error($sformatf("logged invalidation never answered: %s", describe(r)));
    end
    for (int r = 0; r < record_count; r++) begin
      if (rec[r].stale && rec[r].must_pass && !rec[r].passed)
        report_error($sformatf("answer sent after rst_ic_n never reached RSP out: %s", describe(r)));
    end
    if (tx_queue.size() + tx_background.size() != 0) report_error("snoops never sent");
    subtest_done($sformatf("%0d snoops, %0d answered by the block, %0d forwarded, %0d logged, %0d left open, %0d updates",
                           arrival_count, snoops_answered_by_block, forwarded, logged, open_outcomes, update_count));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // GENERATORS
  localparam int WORKLOAD_CYCLES = 4352;
  localparam int MEASURE_FROM    = 128;
  localparam int MEASURE_CYCLES  = 4096;

  // The cluster stays offline, so nothing drains the queue during the workload. Five periods of two
  // SharedClean hits log ten invalidations, one below the usable depth at the smallest REPLAY_DEPTH.
  localparam int HIT_PERIODS = 5;

  longint      workload_start   = 0;
  real         measure_from_ns  = 0.0;
  real         measure_to_ns    = 0.0;
  logic [33:0] workload_hits [8][2];
  logic [33:0] workload_lines [4][$];
  logic [2:0]  workload_ways  [4][$];

  function automatic void stream_step();
    int bank;
    if (now % stream_period != 0 || tx_background.size() >= 2 || stream_banks == 4'b0000) return;
    do bank = below(4); while (!stream_banks[bank]);
    void'(background_snoop(miss_line(set_in(bank, below(256))), 5'(1 + below(12))));
  endfunction

  // fills of one macro into a band of rows that the directed lines of a test keep clear of
  logic fill_stream_on     = 1'b0;
  int   fill_stream_bank   = 0;
  int   fill_stream_macro  = 0;
  int   fill_stream_row    = 128;
  int   fill_stream_rows   = 64;
  int   fill_stream_period = 2;
  int   fill_stream_updates [$];

  function automatic void fill_stream_step();
    int u;
    if (now % fill_stream_period != 0 || update_background.size() >= 2) return;
    u = make_update(fresh_line(set_in(fill_stream_bank, fill_stream_row + below(fill_stream_rows))),
                    fill_stream_macro * 4 + below(4), ST_UQ, OP_FILL, 0);
    update_background.push_back(u);
    fill_stream_updates.push_back(u);
  endfunction

  // One snoop every cycle to one pair of banks and one update every two cycles to the other pair.
  function automatic void workload_step();
    longint      k;
    int          period;
    int          snoop_base;
    int          update_base;
    int          bank;
    logic [33:0] line;
    int          r;
    k = now + 1 - workload_start;
    if (k < 0) return;
    if (k == MEASURE_FROM) begin
      measuring = 1'b1;
      measure_from_ns = $realtime;
    end
    if (k == MEASURE_FROM + MEASURE_CYCLES) begin
      measuring = 1'b0;
      measure_to_ns = $realtime;
    end
    if (k >= WORKLOAD_CYCLES) begin
      workload_on = 1'b0;
      return;
    end
    period      = int'(k / 512);
    snoop_base  = (period % 2 == 0) ? 0 : 2;
    update_base = 2 - snoop_base;

    // snoop: mostly misses, two SharedClean hits per period
    bank = snoop_base + int'(k % 2);
    if (period >= 1 && period <= HIT_PERIODS && (k % 512) >= 200 && (k % 512) <= 201)
      line = workload_hits[period][int'(k % 2)];
    else
      line = miss_line(set_in(bank, below(256)));
    r = new_snoop(line, 5'(1 + below(12)));
    rec[r].not_before = 64'(now + 1);

    // update: fills, with evictions and upgrades of earlier fills
    if (k % 2 == 0) begin
      int roll;
      bank = update_base + int'((k / 2) % 2);
      roll = below(10);
      if (roll < 2 && workload_lines[bank].size() > 8) begin
        line = workload_lines[bank].pop_front();
        void'(new_update(line, int'(workload_ways[bank].pop_front()), ST_I, OP_EVICT, now + 1));
      end else if (roll < 3 && workload_lines[bank].size() > 0) begin
        void'(new_update(workload_lines[bank][0], int'(workload_ways[bank][0]), ST_UQ, OP_UPGRADE, now + 1));
      end else begin
        int way;
        way  = 1 + below(7);
        line = fresh_line(set_in(bank, below(256)));
        void'(new_update(line, way, (below(4) == 0) ? ST_UQ : ST_SC, OP_FILL, now + 1));
        workload_lines[bank].push_back(line);
        workload_ways[bank].push_back(3'(way));
      end
    end
  endfunction

  // Snoops on every cycle to banks 0 and 1 and an update every two cycles to macro 0 of bank 3. Each update
  // reads and writes that macro, so it is busy on every edge and any write that misses its free edge
  // costs an update slot.
  localparam int BURST_CYCLES = 512;

  logic   burst_on        = 1'b0;
  longint burst_start     = 0;
  int     burst_miss_bank = -1;    // -1 alternates banks 0 and 1

  // SharedClean lines that a burst hits, each at its burst cycle, in the bank snooped on that cycle
  logic [33:0] burst_hit_lines  [$];
  longint      burst_hit_cycles [$];

  function automatic logic [33:0] burst_line(longint k);
    if (burst_hit_cycles.size() > 0 && burst_hit_cycles[0] == k) begin
      void'(burst_hit_cycles.pop_front());
      return burst_hit_lines.pop_front();
    end
    return miss_line(set_in((burst_miss_bank >= 0) ? burst_miss_bank : int'(k % 2), below(256)));
  endfunction

  function automatic void burst_step();
    longint k;
    int     r;
    k = now + 1 - burst_start;
    if (k < 0) return;
    if (k == 64) measuring = 1'b1;
    if (k == 64 + BURST_CYCLES) measuring = 1'b0;
    if (k >= 128 + BURST_CYCLES) begin
      burst_on = 1'b0;
      return;
    end
    r = new_snoop(burst_line(k), 5'(1 + below(12)));
    rec[r].not_before = 64'(now + 1);
    if (k % 2 == 0) void'(new_update(fresh_line(set_in(3, below(256))), below(4), ST_SC, OP_FILL, now + 1));
  endfunction

  // Snoops on every cycle to banks 0 and 1, or misses to burst_miss_bank alone, while an update is offered
  // on every cycle to the four macros of banks 2 and 3, so that an update is ready for the RMW slot in every
  // cycle.
  int steady_snoop_count  = 96;
  int steady_update_count = 640;

  logic   steady_on    = 1'b0;
  longint steady_start = 0;
  int     steady_snoops [$];

  function automatic void steady_step();
    longint k;
    int     bank;
    int     r;
    k = now + 1 - steady_start;
    if (k < 0) return;
    if (k >= steady_update_count) begin
      steady_on = 1'b0;
      return;
    end
    if (k < steady_snoop_count) begin
      r = new_snoop(burst_line(k), 5'(1 + below(12)));
      rec[r].not_before = 64'(now + 1);
      steady_snoops.push_back(r);
    end
    bank = 2 + int'(k % 2);
    void'(new_update(fresh_line(set_in(bank, below(256))), int'((k / 2) % 2) * 4 + below(4), ST_SC, OP_FILL, now + 1));
  endfunction

  // RANDOM TRAFFIC
  int          random_snoop_permille  = 600;
  int          random_update_permille = 300;
  logic [9:0]  random_sets [24];
  logic [23:0] random_tags [24][6];

  // Snoops to the line still sending or unobserved, or answered with a logged invalidation that is still out
  // or a clear that may still be landing. The cores are held until such an invalidation is answered.
  function automatic bit update_would_race(logic [33:0] line);
    foreach (tx_queue[i]) if (flit_line(rec[tx_queue[i]].flit) == line) return 1;
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (rec[e].stale || flit_line(rec[e].flit) != line) continue;
      if (!rec[e].answered && !rec[e].forwarded) return 1;
      if (rec[e].log != LOG_NONE && (!rec[e].inval_answered || longint'(rec[e].done_at) + 64 > now)) return 1;
    end
    return 0;
  endfunction

  // An evicted way keeps its tag, and the bench does not judge whether an upgrade behind the eviction revives it.
  function automatic bit eviction_waits(logic [9:0] set, int way);
    if (update_current >= 0 && update_data[update_current][40:39] == OP_EVICT &&
        update_data[update_current][9:0] == set && int'(update_data[update_current][36:34]) == way) return 1;
    foreach (update_queue[i]) begin
      if (update_data[update_queue[i]][40:39] == OP_EVICT && update_data[update_queue[i]][9:0] == set &&
          int'(update_data[update_queue[i]][36:34]) == way) return 1;
    end
    return 0;
  endfunction

  // a fill, upgrade or downgrade of the line not yet accepted
  function automatic bit snoop_would_race(logic [33:0] line);
    if (update_current >= 0 && update_data[update_current][33:0] == line && update_data[update_current][40:39] != OP_EVICT)
      return 1;
    foreach (update_queue[i]) begin
      if (update_data[update_queue[i]][33:0] == line && update_data[update_queue[i]][40:39] != OP_EVICT) return 1;
    end
    return 0;
  endfunction

  function automatic void random_setup(int seed);
    prng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < 10; i++) void'(random32());
    for (int k = 0; k < 24; k++) begin
      // more sets in bank 0, so that bank conflicts are common
      random_sets[k] = set_in((k < 8) ? 0 : k % 4, below(256));
      for (int t = 0; t < 6; t++) random_tags[k][t] = fresh_line(10'h0)[33:10];
    end
  endfunction

  function automatic void random_step();
    // snoop
    if (tx_queue.size() < 3 && below(1000) < random_snoop_permille) begin
      logic [33:0] line;
      logic [4:0]  opcode;
      int          roll;
      int          k;
      k = below(24);
      if (below(4) == 0) line = miss_line(random_sets[k]);
      else line = line_of(random_sets[k], random_tags[k][below(6)]);
      roll = below(100);
      if (roll < 88) opcode = 5'(1 + below(12));
      else if (roll < 96) opcode = SNP_DVM_OP;
      else opcode = 5'(14 + below(18));
      if (!snoop_would_race(line)) void'(new_snoop(line, opcode, below(100) < 8));
    end

    // update
    if (update_queue.size() < 2 && below(1000) < random_update_permille) begin
      int          k;
      int          way;
      int          roll;
      logic [9:0]  set;
      logic [33:0] line;
      k    = below(24);
      set  = random_sets[k];
      way  = below(8);
      roll = below(100);
      if (roll >= 50 && shadow[set][way].state != ST_I && !way_unsure[set][way] && way_error[set][way] == ERR_NONE) begin
        logic [23:0] tag;
        tag  = (below(5) != 0) ? shadow[set][way].tag : random_tags[k][below(6)];
        line = line_of(set, tag);
        if (roll < 65) begin
          if (!update_would_race(line) && !eviction_waits(set, way)) void'(new_update(line, way, ST_UQ, OP_UPGRADE));
        end else if (roll < 80) begin
          if (!update_would_race(line) && !eviction_waits(set, way)) void'(new_update(line, way, ST_SC, OP_DOWNGRADE));
        end else begin
          void'(new_update(line, way, ST_I, OP_EVICT));
        end
      end else begin
        logic [1:0] state;
        roll  = below(100);
        state = (roll < 60) ? ST_SC : (roll < 75) ? ST_SD : ST_UQ;
        line  = line_of(set, random_tags[k][below(6)]);
        if (!update_would_race(line)) void'(new_update(line, way, state, OP_FILL));
      end
    end
  endfunction

  function automatic void ic_generate();
    if (stream_on) stream_step();
    if (fill_stream_on) fill_stream_step();
    if (workload_on) workload_step();
    if (burst_on) burst_step();
    if (steady_on) steady_step();
    if (random_on) random_step();
  endfunction

  // TESTS
  task automatic test_workload();
    int requests;
    int logged;
    bring_up(1'b1);

    // SharedClean lines for the hits, in the banks that are snooped in their period
    for (int period = 1; period <= HIT_PERIODS; period++) begin
      for (int j = 0; j < 2; j++) begin
        int bank;
        bank = ((period % 2 == 0) ? 0 : 2) + j;
        workload_hits[period][j] = line_of(set_in(bank, 10 + period), 24'h0e0000 + 24'(period * 2 + j));
        void'(new_update(workload_hits[period][j], 0, ST_SC, OP_FILL));
      end
    end
    wait_quiet(20);

    subtest("sustained workload, filter on, cluster offline");
    requests = pc_requests;
    workload_start = now + 2;
    workload_on = 1'b1;
    while (workload_on) cycles(16);
    wait_quiet(40);
    if (measured_snoops != MEASURE_CYCLES || measured_updates != MEASURE_CYCLES / 2)
      report_error($sformatf("workload took %0d snoops and %0d updates in %0d cycles, the targets are one and one half per cycle",
                             measured_snoops, measured_updates, MEASURE_CYCLES));
    logged = 0;
    for (int r = 0; r < record_count; r++) if (rec[r].log == LOG_DEFINITE) logged++;
    if (logged != 2 * HIT_PERIODS)
      report_error($sformatf("workload logged %0d invalidations for %0d SharedClean hits", logged, 2 * HIT_PERIODS));
    if (pc_requests != requests) report_error("wake requested during the offline workload");
    subtest_done($sformatf("%0d snoops and %0d updates in %0d cycles", measured_snoops, measured_updates, MEASURE_CYCLES));
    $display("FIGURE snoop_rate_permille %0d", measured_snoops * 1000 / MEASURE_CYCLES);
    $display("FIGURE update_rate_permille %0d", measured_updates * 1000 / MEASURE_CYCLES);
    $display("FIGURE workload_from_ns %0d", longint'(measure_from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(measure_to_ns));
    finish_run();
  endtask

  task automatic test_latency();
    int          r;
    int          u;
    int          fill_snoops [8];
    int          first_hit;
    int          hits;
    int          waiting;
    longint      worst;
    longint      last_answer;
    logic [33:0] line;
    bring_up(1'b1);
    worst = 0;

    // DR9: every region starts from a long idle, with its clock gate closed
    subtest("miss and SharedClean hit latency in every bank after idle (DR9)");
    for (int bank = 0; bank < 4; bank++) begin
      cycles(300);
      r = new_snoop(miss_line(set_in(bank, 17 + bank)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
      wait_observed(r, 200);
      check_latency(longint'(rec[r].done_at - rec[r].arrival), $sformatf("miss in bank %0d", bank));
      if (longint'(rec[r].done_at - rec[r].arrival) > worst) worst = longint'(rec[r].done_at - rec[r].arrival);

      for (int macro = 0; macro < 2; macro++) begin
        line = line_of(set_in(bank, 40 + 2 * bank + macro), 24'h0a2000 + 24'(bank * 2 + macro));
        u = new_update(line, macro * 4 + bank, ST_SC, OP_FILL);
        wait_update(u);
        cycles(300);
        r = new_snoop(line, SNP_SHARED, 1'b0, EXPECT_ANSWER);
        wait_observed(r, 200);
        check_latency(longint'(rec[r].done_at - rec[r].arrival),
                      $sformatf("SharedClean hit in bank %0d macro %0d", bank, macro));
        if (longint'(rec[r].done_at - rec[r].arrival) > worst) worst = longint'(rec[r].done_at - rec[r].arrival);
        if (rec[r].log != LOG_DEFINITE) report_error("offline SharedClean hit not taken as a logged invalidation");
      end
    end
    subtest_done($sformatf("worst %0d cycles", worst));
    $display("FIGURE snoop_latency_cycles %0d", worst);

    // DR8: nothing is in flight when the update arrives
    subtest("snoop one cycle after an update on an idle block (DR8)");
    cycles(300);
    line = line_of(set_in(2, 99), 24'h0a3000);
    u = new_update(line, 6, ST_UQ, OP_FILL);
    r = snoop_after(u, 1, line, SNP_SHARED, EXPECT_FORWARD);
    wait_observed(r, 5000);
    if (rec[r].arrival != update_accepted_at[u] + 1) report_error("bench could not place the snoop one cycle after the update");
    subtest_done();

    // M1: a SharedClean fill seen by the next cycle's snoop leaves a logged invalidation behind
    subtest("fill_then_snoop");
    drain_all();
    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < 2; macro++) begin
        line = line_of(set_in(bank, 120 + 2 * bank + macro), 24'h0a4000 + 24'(bank * 2 + macro));
        u = new_update(line, macro * 4 + 3 - bank, ST_SC, OP_FILL);
        fill_snoops[bank * 2 + macro] = snoop_after(u, 1, line, SNP_SHARED, EXPECT_ANSWER);
        wait_observed(fill_snoops[bank * 2 + macro], 400);
        if (rec[fill_snoops[bank * 2 + macro]].arrival != update_accepted_at[u] + 1)
          report_error("bench could not place the snoop one cycle after the fill");
        cycles(20);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      line = line_of(set_in(bank, 130 + bank), 24'h0a5000 + 24'(bank));
      u = new_update(line, 2 * bank, ST_UQ, OP_FILL);
      r = snoop_after(u, 1, line, SNP_UNIQUE, EXPECT_FORWARD);
      wait_update(u);
      cycles(4);
      if (rec[r].arrival != update_accepted_at[u] + 1) report_error("bench could not place the snoop one cycle after the fill");
    end
    drain_all();
    for (int i = 0; i < 8; i++) begin
      if (!rec[fill_snoops[i]].inval_answered)
        report_error($sformatf("no logged invalidation for the SharedClean fill one cycle ahead of %s", describe(fill_snoops[i])));
    end
    subtest_done();

    subtest("full rate with every update to one macro");
    measured_snoops  = 0;
    measured_updates = 0;
    burst_start = now + 2;
    burst_on    = 1'b1;
    while (burst_on) cycles(16);
    wait_quiet(40);
    if (measured_snoops != BURST_CYCLES || measured_updates != BURST_CYCLES / 2)
      report_error($sformatf("took %0d snoops and %0d updates in %0d cycles, the targets are one and one half per cycle",
                             measured_snoops, measured_updates, BURST_CYCLES));
    subtest_done($sformatf("%0d snoops and %0d updates in %0d cycles", measured_snoops, measured_updates, BURST_CYCLES));

    // Each hit is answered offline and issues a clear in the snooped bank. Updates leave the RMW slot free
    // in the cycles that snoop bank 1, so clears of bank 0 must cost neither stream a cycle.
    for (int bank = 0; bank < 2; bank++) begin
      subtest($sformatf("full update rate to one macro while snoops hit SharedClean lines in bank %0d", bank));
      drain_all();
      cycles(50);
      for (int i = 0; i < 10; i++) begin
        line = line_of(set_in(bank, 150 + i), 24'h0b6000 + 24'(16 * bank + i));
        void'(new_update(line, i % 8, ST_SC, OP_FILL));
        burst_hit_lines.push_back(line);
        burst_hit_cycles.push_back(longint'(100 + 36 * i + bank));
      end
      wait_quiet(20);
      first_hit = record_count;
      measured_snoops  = 0;
      measured_updates = 0;
      burst_start = now + 2;
      burst_on    = 1'b1;
      while (burst_on) cycles(16);
      wait_quiet(40);
      hits = 0;
      for (r = first_hit; r < record_count; r++) if (rec[r].log == LOG_DEFINITE) hits++;
      if (measured_updates != BURST_CYCLES / 2)
        report_error($sformatf("took %0d updates in %0d cycles, the target is one every two cycles", measured_updates,
                               BURST_CYCLES));

      // A clear of bank 1 has no cycle that neither a snoop of its bank nor an update takes, so it may
      // cost the snoops one cycle.
      if (bank == 0 && measured_snoops != BURST_CYCLES)
        report_error($sformatf("took %0d snoops in %0d cycles, the target is one per cycle", measured_snoops, BURST_CYCLES));
      if (bank == 1 && measured_snoops < BURST_CYCLES - hits)
        report_error($sformatf("took %0d snoops in %0d cycles with %0d clears", measured_snoops, BURST_CYCLES, hits));
      if (hits != 10) report_error($sformatf("%0d of 10 SharedClean hits answered with a logged invalidation", hits));
      subtest_done($sformatf("%0d snoops and %0d updates in %0d cycles, %0d clears", measured_snoops, measured_updates,
                             BURST_CYCLES, hits));
    end

    // Nine hits in a row queue nine clears of bank 1 against an update on every cycle. Once four clears wait,
    // updates must give up every other slot, so the snoops behind the clears are answered while updates
    // still arrive.
    subtest("clears are not starved by an update on every cycle");
    drain_all();
    cycles(50);
    for (int i = 0; i < 9; i++) begin
      line = line_of(set_in(1, 170 + i), 24'h0b7000 + 24'(i));
      void'(new_update(line, i % 8, ST_SC, OP_FILL));
      burst_hit_lines.push_back(line);
      burst_hit_cycles.push_back(longint'(1 + 2 * i));
    end
    wait_quiet(20);
    steady_snoops.delete();
    steady_start = now + 2;
    steady_on    = 1'b1;
    while (steady_on) cycles(1);
    waiting = 0;
    foreach (steady_snoops[i]) if (!rec[steady_snoops[i]].complete) waiting++;
    if (waiting > 0)
      report_error($sformatf("%0d of %0d snoops still unanswered after %0d cycles of updates", waiting,
                             steady_snoop_count, steady_update_count));
    subtest_done($sformatf("%0d of %0d snoops unanswered at the end of the update stream", waiting, steady_snoop_count));

    // Six hits in bank 1 go back to back and every later snoop misses in bank 0, so from the first clear on
    // every cycle offers both an update and a clear. The first of them goes to the update, with fewer than
    // four clears waiting. Once four wait the two must alternate, so the clears work down to three while
    // updates still come on every cycle. S1 then has five free clear places and may keep four snoops in
    // flight, and 160 misses take about 200 cycles. Updates that kept the slot would leave six clears
    // waiting and let two snoops into flight.
    subtest("clears and updates alternate once four clears wait");
    drain_all();
    cycles(50);
    for (int i = 0; i < 6; i++) begin
      line = line_of(set_in(1, 190 + i), 24'h0b8000 + 24'(i));
      void'(new_update(line, i, ST_SC, OP_FILL));
      burst_hit_lines.push_back(line);
      burst_hit_cycles.push_back(longint'(1 + i));
    end
    wait_quiet(20);
    steady_snoops.delete();
    burst_miss_bank     = 0;
    steady_snoop_count  = 160;
    steady_update_count = 320;
    steady_start = now + 2;
    steady_on    = 1'b1;
    while (steady_on) cycles(1);
    waiting     = 0;
    last_answer = 0;
    foreach (steady_snoops[i]) begin
      r = steady_snoops[i];
      if (!rec[r].complete) waiting++;
      else if (longint'(rec[r].done_at) - steady_start > last_answer) last_answer = longint'(rec[r].done_at) - steady_start;
    end
    if (waiting > 0)
      report_error($sformatf("%0d of %0d snoops still unanswered after %0d cycles of updates", waiting,
                             steady_snoop_count, steady_update_count));
    subtest_done($sformatf("%0d of %0d snoops unanswered at the end of the update stream, the last answered in cycle %0d",
                           waiting, steady_snoop_count, last_answer));
    burst_miss_bank     = -1;
    steady_snoop_count  = 96;
    steady_update_count = 640;
    finish_run();
  endtask

  task automatic test_ordering();
    logic [9:0]  set;
    logic [33:0] line_unique;
    logic [33:0] line_clean;
    logic [33:0] line_a [2][5];
    logic [33:0] line_b [2][5];
    int          update_a [2][5];
    int          snoop_a [2][5];
    int          r [8];
    int          u;
    int          u0;
    logic [33:0] held_lines [16];
    int          held_ways [16];
    int          held_snoops [16];
    int          next_cycle;
    longint      gap_min;
    longint      gap_max;
    longint      start;
    bring_up(1'b1);

    subtest("same-line order behind a queued snoop and a logged invalidation");
    set         = set_in(0, 5);
    line_unique = line_of(set, 24'h0b0001);
    line_clean  = line_of(set, 24'h0b0002);
    void'(new_update(line_unique, 0, ST_UQ, OP_FILL));
    void'(new_update(line_clean, 5, ST_SC, OP_FILL));
    wait_quiet(20);
    pc_hold = 1'b1;
    r[0] = new_snoop(line_clean, SNP_SHARED, 1'b0, EXPECT_ANSWER);
    r[1] = new_snoop(line_clean, SNP_CLEAN, 1'b0, EXPECT_FORWARD);
    r[2] = new_snoop(line_unique, SNP_SHARED, 1'b0, EXPECT_FORWARD);
    r[3] = new_snoop(line_unique, SNP_ONCE, 1'b0, EXPECT_FORWARD);
    r[4] = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    r[5] = new_snoop(line_unique, SNP_UNIQUE, 1'b0, EXPECT_FORWARD);
    r[6] = new_snoop(line_clean, SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_observed(r[4], 400);
    cycles(200);
    if (rec[r[1]].arrival != rec[r[0]].arrival + 1) report_error("bench could not send the two snoops to one line back to back");
    for (int i = 0; i < 7; i++) begin
      if (i != 0 && i != 4 && rec[r[i]].forwarded)
        report_error($sformatf("queued snoop left while the cluster was held off: %s", describe(r[i])));
    end
    drain_all();
    r[7] = new_snoop(line_clean, SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[7]);
    if (rec[r[7]].log != LOG_NONE) report_error("the line answered and logged earlier still hits after its clear");
    subtest_done();

    // DR3: the first update waits for bank 2, which snoops keep busy, and holds the fill of a line
    // in idle bank 1 behind it, so a snoop to that line finds its own bank free
    subtest("update stalled behind another, snoop one cycle after its acceptance (DR3)");
    for (int offset = 0; offset < 3; offset++) begin
      start = now + 20;
      for (int i = 0; i < 2; i++) begin
        r[i] = new_snoop(miss_line(set_in(2, 40 + i)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
        rec[r[i]].not_before = 64'(start + offset + i);
      end
      line_unique = line_of(set_in(1, 32 + offset), 24'h0b1010 + 24'(offset));
      u0 = new_update(line_of(set_in(2, 32 + offset), 24'h0b1020 + 24'(offset)), 3, ST_UQ, OP_FILL, start + 2);
      u  = new_update(line_unique, 5, ST_UQ, OP_FILL, start + 2);
      r[2] = snoop_after(u, 1, line_unique, SNP_SHARED, EXPECT_FORWARD);
      wait_update(u);
      cycles(20);
      if (rec[r[2]].arrival != update_accepted_at[u] + 1)
        report_error($sformatf("bench placed the snoop %0d cycles after the update", longint'(rec[r[2]].arrival) - update_accepted_at[u]));
    end
    drain_all();
    subtest_done();

    subtest("snoops one cycle before, in and after an update's acceptance");
    start = now + 30;
    line_unique = line_of(set_in(2, 31), 24'h0b1001);
    u  = new_update(line_unique, 5, ST_UQ, OP_FILL, start);
    r[0] = new_snoop(line_unique, SNP_SHARED);
    rec[r[0]].not_before = 64'(start - 1);
    r[1] = new_snoop(line_unique, SNP_SHARED);
    rec[r[1]].not_before = 64'(start);
    r[2] = snoop_after(u, 1, line_unique, SNP_SHARED, EXPECT_FORWARD);
    wait_update(u);
    wait_observed(r[2], 6000);
    if (rec[r[0]].arrival >= update_accepted_at[u]) report_error("bench could not send a snoop before the update's acceptance");
    if (rec[r[2]].arrival != update_accepted_at[u] + 1) report_error("bench could not place the snoop one cycle after acceptance");
    subtest_done($sformatf("snoops at %0d, %0d and %0d from the acceptance",
                           longint'(rec[r[0]].arrival) - update_accepted_at[u],
                           longint'(rec[r[1]].arrival) - update_accepted_at[u],
                           longint'(rec[r[2]].arrival) - update_accepted_at[u]));
    drain_all();

    // DR1: the lookup reads the row while the fill still waits to be written
    // Every gap leaves a logged invalidation and a queued snoop per macro, so the queue is drained after
    // each gap to keep it below the usable depth while the cluster is held off.
    subtest("fills followed by lookups of the same set at gaps of 1 to 4 cycles (DR1)");
    stream_banks  = 4'b0010;
    stream_period = 2;
    for (int gap = 1; gap <= 4; gap++) begin
      pc_hold   = 1'b1;
      stream_on = 1'b1;
      for (int macro = 0; macro < 2; macro++) begin
        set = set_in(1, 60 + gap * 2 + macro);
        line_a[macro][gap] = line_of(set, 24'h0b2000 + 24'(gap * 16 + macro * 2));
        line_b[macro][gap] = line_of(set, 24'h0b2001 + 24'(gap * 16 + macro * 2));
        update_a[macro][gap] = new_update(line_a[macro][gap], macro * 4 + 1, ST_SC, OP_FILL);
        u = new_update(line_b[macro][gap], macro * 4 + 2, ST_UQ, OP_FILL);
        snoop_a[macro][gap] = snoop_after(update_a[macro][gap], gap, line_a[macro][gap], SNP_SHARED, EXPECT_ANSWER);
        void'(snoop_after(u, gap, line_b[macro][gap], SNP_SHARED, EXPECT_FORWARD));
        wait_observed(snoop_a[macro][gap], 400);
        cycles(20);
      end
      stream_on = 1'b0;
      drain_all();
    end
    for (int gap = 1; gap <= 4; gap++) begin
      for (int macro = 0; macro < 2; macro++) begin
        if (longint'(rec[snoop_a[macro][gap]].arrival) != update_accepted_at[update_a[macro][gap]] + gap)
          report_error($sformatf("bench placed the gap-%0d lookup at %0d", gap,
                                 longint'(rec[snoop_a[macro][gap]].arrival) - update_accepted_at[update_a[macro][gap]]));
      end
    end

    // the clear of line A rewrote the row that holds line B
    for (int gap = 1; gap <= 4; gap++) begin
      for (int macro = 0; macro < 2; macro++) begin
        void'(new_snoop(line_a[macro][gap], SNP_SHARED, 1'b0, EXPECT_ANSWER));
        void'(new_snoop(line_b[macro][gap], SNP_SHARED, 1'b0, EXPECT_FORWARD));
      end
    end
    drain_all();
    subtest_done();

    // DR2: every snoop reads the macro that every update writes
    subtest("snoops and updates aimed at one macro are slowed, never lost (DR2)");
    stream_banks  = 4'b1000;
    stream_period = 1;
    stream_on     = 1'b1;
    cycles(20);
    measured_snoops  = 0;
    measured_updates = 0;
    start = now;
    for (int i = 0; i < 60; i++) u = new_update(line_of(set_in(3, i * 4 + 1), 24'h0b3000 + 24'(i)), i % 4, ST_UQ, OP_FILL,
                                                 now + 2 * i + 4);
    measuring = 1'b1;
    wait_update(u, 6000);
    measuring = 1'b0;
    stream_on = 1'b0;
    wait_quiet(40);
    for (int i = 0; i < 60; i++) void'(new_snoop(line_of(set_in(3, i * 4 + 1), 24'h0b3000 + 24'(i)), SNP_SHARED, 1'b0,
                                                 EXPECT_FORWARD));
    drain_all();
    subtest_done($sformatf("%0d snoops and %0d updates taken in %0d cycles", measured_snoops, measured_updates, now - start));
    measured_snoops  = 0;
    measured_updates = 0;

    // P1: snoops and fills keep the write buffer of macro 0 full, so lookups of bank 2 are held at S1 while
    // the eviction of the held snoop's line is accepted behind it. The fills pause while the eviction waits
    // and the snoop goes a few cycles later, so that the port is free for the eviction in the next cycle.
    subtest("evict_behind_held_snoop");
    for (int i = 0; i < 16; i++) begin
      held_lines[i] = line_of(set_in(2, 100 + i), 24'h0b4000 + 24'(i));
      held_ways[i]  = (i % 2 == 0) ? 4 + (i / 2) % 4 : (i / 2) % 4;
      void'(new_update(held_lines[i], held_ways[i], ST_SC, OP_FILL));
    end
    wait_quiet(20);
    stream_banks       = 4'b0100;
    stream_period      = 1;
    fill_stream_bank   = 2;
    fill_stream_macro  = 0;
    fill_stream_row    = 128;
    fill_stream_rows   = 120;
    fill_stream_period = 2;
    gap_min = FOREVER;
    gap_max = 0;
    next_cycle = 0;

    // two rounds of eight logged invalidations, each drained before the queue reaches the usable depth
    for (int i = 0; i < 16; i++) begin
      if (i % 8 == 0) begin
        stream_on      = 1'b1;
        fill_stream_on = 1'b1;
        cycles(40);
      end
      cycles(3 + below(5));
      u = new_update(held_lines[i], held_ways[i], ST_I, OP_EVICT, FOREVER);
      held_snoops[i] = new_snoop(held_lines[i], SNP_SHARED, 1'b0, EXPECT_ANSWER);
      rec[held_snoops[i]].then_update = 32'(u + 1);
      rec[held_snoops[i]].not_before  = 64'(now + 2 + below(3));
      wait_update(u, 600);
      wait_observed(held_snoops[i], 600);
      if (update_accepted_at[u] - longint'(rec[held_snoops[i]].arrival) < gap_min)
        gap_min = update_accepted_at[u] - longint'(rec[held_snoops[i]].arrival);
      if (update_accepted_at[u] - longint'(rec[held_snoops[i]].arrival) > gap_max)
        gap_max = update_accepted_at[u] - longint'(rec[held_snoops[i]].arrival);
      if (update_accepted_at[u] == longint'(rec[held_snoops[i]].arrival) + 1) next_cycle++;
      if (i % 8 == 7) begin
        stream_on      = 1'b0;
        fill_stream_on = 1'b0;
        drain_all();
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (!rec[held_snoops[i]].inval_answered)
        report_error($sformatf("no logged invalidation, the snoop saw the later eviction: %s", describe(held_snoops[i])));
    end
    subtest_done($sformatf("evictions accepted %0d to %0d cycles after their snoops, %0d in the next cycle", gap_min, gap_max,
                           next_cycle));

    // A full queue holds the scheduler, so snoops wait in the ingress FIFO and updates to their set wait
    // in the update FIFO. Each line is filled or evicted once and snooped once per round, in a random
    // interleaving, and every snoop must see exactly the updates accepted before it.
    subtest("snoops and updates to one set backed up behind a full queue");
    for (int round = 0; round < 16; round++) begin
      logic [33:0] round_lines [4];
      int          round_snoops [4];
      int          order [8];
      set = set_in(round % 4, 20 + round);
      for (int j = 0; j < 4; j++) round_lines[j] = line_of(set, 24'h0b5000 + 24'(round * 4 + j));
      for (int j = 0; j < 8; j++) order[j] = j;
      for (int j = 7; j > 0; j--) begin
        int pick;
        int kept;
        pick = below(j + 1);
        kept = order[j];
        order[j] = order[pick];
        order[pick] = kept;
      end
      if (round % 2 == 1) begin
        for (int j = 0; j < 4; j += 2) void'(new_update(round_lines[j], j * 2 + 1, ST_UQ, OP_FILL));
        wait_quiet(20);
      end

      // extra misses and fills of another set move the ingress and update FIFOs to new starting places
      for (int i = 0; i < round % 4; i++) void'(new_snoop(miss_line(set_in(i, 40 + round)), SNP_SHARED));
      for (int i = 0; i < round / 4; i++) void'(new_update(fresh_line(set_in(i, 40 + round)), i, ST_SD, OP_FILL));
      wait_quiet(20);

      pc_hold = 1'b1;
      for (int i = 0; i < USABLE_DEPTH; i++) void'(new_snoop(miss_line(set_in(i % 4, 30 + round)), SNP_DVM_OP));
      wait_stimulus();
      cycles(40);

      start = now + 4;
      for (int j = 0; j < 8; j++) begin
        int          k;
        logic [33:0] line;
        k    = order[j] % 4;
        line = round_lines[k];
        if (order[j] < 4) begin
          round_snoops[k] = new_snoop(line, SNP_SHARED);
          rec[round_snoops[k]].not_before = 64'(start + j);
        end else if (shadow[set][k * 2 + 1].state != ST_I && shadow[set][k * 2 + 1].tag == line[33:10]) begin
          void'(new_update(line, k * 2 + 1, ST_I, OP_EVICT, start + j));
        end else begin
          void'(new_update(line, k * 2 + 1, ST_UQ, OP_FILL, start + j));
        end
      end
      cycles(60);
      for (int j = 0; j < 4; j++) begin
        if (rec[round_snoops[j]].answered || rec[round_snoops[j]].forwarded)
          report_error($sformatf("snoop passed the scheduler while the queue was full: %s", describe(round_snoops[j])));
      end
      drain_all();
    end
    subtest_done();
    finish_run();
  endtask

  task automatic test_queue();
    logic [33:0] lines [32];
    int          r [32];
    int          held [6];
    int          requests;
    int          sessions;
    logic [31:0] wakes_before;
    logic [31:0] wakes_after;
    longint      start;
    longint      last_answer;
    longint      down;
    bring_up(1'b1);

    // DR11: five places stay reserved for snoops in flight
    subtest($sformatf("queue full at the usable depth of %0d requests wake (DR11)", USABLE_DEPTH));
    for (int i = 0; i < USABLE_DEPTH + 5; i++) begin
      lines[i] = line_of(set_in(i % 4, 100 + i), 24'h0c0000 + 24'(i));
      void'(new_update(lines[i], i % 8, ST_SC, OP_FILL));
    end
    wait_quiet(20);
    reg_read(REG_WAKE_CNT, wakes_before);
    requests = pc_requests;
    pc_hold = 1'b1;
    for (int i = 0; i < USABLE_DEPTH - 1; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    for (int i = 0; i < USABLE_DEPTH - 1; i++) wait_observed(r[i], 600);
    aon_cycles(6);
    if (wake_req) report_error($sformatf("wake requested with %0d logged invalidations, below the usable depth", USABLE_DEPTH - 1));
    r[USABLE_DEPTH - 1] = new_snoop(lines[USABLE_DEPTH - 1], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[USABLE_DEPTH - 1], 600);
    start = now;
    while (!wake_req && now - start < 600) cycles(1);
    if (!wake_req) report_error($sformatf("%0d queued entries did not request wake", USABLE_DEPTH));
    for (int i = 0; i < 5; i++) held[i] = new_snoop(lines[USABLE_DEPTH + i], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    held[5] = new_snoop(miss_line(set_in(1, 7)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    cycles(600);
    for (int i = 0; i < 6; i++) begin
      if (rec[held[i]].answered || rec[held[i]].forwarded)
        report_error($sformatf("snoop passed the scheduler while the queue was full: %s", describe(held[i])));
    end
    read_status_bit(STATUS_WAKE_REQ, 1'b1, "WAKE_REQ");
    subtest_done();

    subtest("queue drains on wake in arrival order");
    pc_hold = 1'b0;
    for (int i = 0; i < 6; i++) wait_complete(held[i]);
    wait_rest();
    reg_read(REG_WAKE_CNT, wakes_after);
    if (wakes_after - wakes_before != 1 || pc_requests - requests != 1)
      report_error($sformatf("one wake expected, WAKE_CNT counted %0d and wake_req rose %0d times",
                             wakes_after - wakes_before, pc_requests - requests));
    subtest_done();

    // DR4: the session ends while the cluster still owes answers
    subtest("wake ended with traffic in flight, snoop as wake_req falls (DR4)");
    for (int i = 0; i < 12; i++) begin
      lines[i] = line_of(set_in(i % 4, 150 + i), 24'h0c1000 + 24'(i));
      void'(new_update(lines[i], 7 - i % 8, ST_UQ, OP_FILL));
    end
    wait_quiet(20);
    cluster_delay_min = 100;
    cluster_delay_max = 250;
    sessions = pc_sessions;
    for (int i = 0; i < 4; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    start = now;
    while (!wake_ack) begin
      cycles(1);
      if (now - start > 3000) give_up("no wake for the forwarded snoops");
    end
    for (int i = 4; i < 10; i++) begin
      cycles(40);
      r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    end
    start = now;
    while (wake_req) begin
      cycles(1);
      if (now - start > 8000) give_up("wake_req never fell");
    end
    r[10] = new_snoop(lines[10], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    cycles(1);
    r[11] = new_snoop(lines[11], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    for (int i = 0; i < 12; i++) wait_complete(r[i], 30000);
    wait_rest();
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done($sformatf("%0d sessions", pc_sessions - sessions));

    // DR5: the power controller wakes the cluster for its own reasons
    subtest("unrequested wake with logged invalidations and a slow cluster (DR5)");
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_of(set_in(i % 4, 170 + i), 24'h0c2000 + 24'(i));
      void'(new_update(lines[i], i, ST_SC, OP_FILL));
    end
    wait_quiet(20);
    cluster_delay_min = 300;
    cluster_delay_max = 400;
    for (int i = 0; i < 6; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    for (int i = 0; i < 6; i++) wait_observed(r[i]);
    aon_cycles(6);
    if (wake_req) report_error("logged invalidations alone requested wake while the cluster is offline");
    pc_own_wake = 1'b1;
    start = now;
    while (!pc_cores_running) begin
      cycles(4);
      if (now - start > 12000) give_up("cores never released on an unrequested wake");
    end
    last_answer = 0;
    for (int i = 0; i < 6; i++) begin
      if (!rec[r[i]].inval_answered) report_error($sformatf("cores released before the invalidation of %s was answered", describe(r[i])));
      if (longint'(rec[r[i]].inval_answered_at) > last_answer) last_answer = longint'(rec[r[i]].inval_answered_at);
    end

    // the running cluster fills lines, and clean hits now go to it
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_of(set_in(i, 180 + i), 24'h0c3000 + 24'(i));
      void'(new_update(lines[i], 4 + i, ST_SC, OP_FILL));
    end
    wait_quiet(20);
    for (int i = 0; i < 4; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    for (int i = 0; i < 4; i++) wait_complete(r[i]);
    pc_own_wake = 1'b0;
    wait_rest();
    aon_cycles(4);
    if (wake_drained) report_error("wake_drained stays high after the cluster went offline");
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done($sformatf("cores waited %0d cycles after the last answer", drained_rose_at - last_answer));

    subtest("unrequested wake with an empty queue");
    requests = pc_requests;
    pc_own_wake = 1'b1;
    start = now;
    while (!pc_cores_running) begin
      cycles(4);
      if (now - start > 4000) give_up("cores never released on an unrequested wake with nothing queued");
    end
    aon_cycles(8);
    if (pc_requests != requests) report_error("wake_req rose with nothing queued");
    pc_own_wake = 1'b0;
    wait_rest();
    subtest_done();

    // DR7: the cluster answers these with data, which the block does not see
    subtest("forwarded Unique hits followed by a return to sleep (DR7)");
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_of(set_in(i % 4, 190 + i), 24'h0c4000 + 24'(i));
      void'(new_update(lines[i], i, ST_UQ, OP_FILL));
    end
    wait_quiet(20);
    cluster_data_percent = 100;
    for (int i = 0; i < 6; i++) r[i] = new_snoop(lines[i], SNP_UNIQUE, 1'b0, EXPECT_FORWARD);
    for (int i = 0; i < 6; i++) wait_complete(r[i]);
    start = now;
    while (wake_req || wake_ack) begin
      cycles(8);
      if (now - start > 6000) give_up("the block kept the cluster awake after its Unique hits were answered with data");
    end
    cluster_data_percent = 0;
    wait_rest();
    subtest_done();

    // While the queue is full, a snoop waits behind an older update to its set and an update behind an older
    // snoop to its set. Each episode puts three held snoops through the four-flit SNP-in buffer and four held
    // updates through the update FIFO, or three in every fourth episode, so over the sixteen episodes the
    // snoop and the Unique fill that it must see meet in every pair of places.
    subtest("snoops and updates to one set held behind a full queue");
    for (int episode = 0; episode < 16; episode++) begin
      logic [9:0]  set_x;
      logic [9:0]  set_y;
      logic [33:0] line_l;
      int          fill_y;
      int          fill_l;
      int          fill_x;
      set_x  = set_in(2, 20 + episode);
      set_y  = set_in(0, 20 + episode);
      line_l = line_of(set_x, 24'h0c7000 + 24'(episode));
      for (int i = 0; i < USABLE_DEPTH; i++) begin
        lines[i] = line_of(set_in(i % 4, 64 + 11 * episode + i), 24'h0c6000 + 24'(16 * episode + i));
        void'(new_update(lines[i], i % 8, ST_SC, OP_FILL));
      end
      wait_quiet(20);
      pc_hold = 1'b1;
      for (int i = 0; i < USABLE_DEPTH; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_ANSWER);
      for (int i = 0; i < USABLE_DEPTH; i++) wait_observed(r[i], 600);
      start = now;
      while (!wake_req && now - start < 600) cycles(1);
      if (!wake_req) report_error("full queue did not request wake");

      held[0] = new_snoop(miss_line(set_y), SNP_SHARED, 1'b0, EXPECT_ANSWER);
      fill_y  = new_update(line_of(set_y, 24'h0c7100 + 24'(episode)), 1, ST_SC, OP_FILL, FOREVER);
      rec[held[0]].then_update = 32'(fill_y + 1);
      void'(new_update(line_of(set_in(3, 30 + episode), 24'h0c7400 + 24'(episode)), 6, ST_SC, OP_FILL));
      fill_l  = new_update(line_l, 2, ST_UQ, OP_FILL);
      held[1] = snoop_after(fill_l, 1, line_l, SNP_SHARED, EXPECT_FORWARD);
      if (episode % 4 != 0) begin
        fill_x = new_update(line_of(set_x, 24'h0c7200 + 24'(episode)), 3, ST_SC, OP_FILL, FOREVER);
        rec[held[1]].then_update = 32'(fill_x + 1);
      end
      held[2] = new_snoop(miss_line(set_in(3, 20 + episode)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
      cycles(100);
      for (int i = 0; i < 3; i++) begin
        if (rec[held[i]].answered || rec[held[i]].forwarded)
          report_error($sformatf("snoop passed the scheduler while the queue was full: %s", describe(held[i])));
      end

      pc_hold = 1'b0;
      for (int i = 0; i < 3; i++) wait_complete(held[i], 6000);
      wait_stimulus(2000);
      drain_all();
    end
    subtest_done();

    // M3: the cluster goes down and comes straight back, with a SharedClean hit answered while it is down
    subtest("power_cycle_with_log");
    lines[0] = line_of(set_in(1, 200), 24'h0c5000);
    void'(new_update(lines[0], 3, ST_SC, OP_FILL));
    wait_quiet(20);
    cluster_delay_min = 300;
    cluster_delay_max = 400;
    pc_own_wake = 1'b1;
    wait_cores_running(6000, "own wake before the power cycle");
    pc_own_wake = 1'b0;
    wait_live(1'b0);
    start = now;
    cycles(10);
    r[0] = new_snoop(lines[0], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[0]);
    watch_from_live = r[0];
    pc_own_wake = 1'b1;
    wait_live(1'b1);
    down = now - start;
    wait_cores_running(12000, "after the power cycle");
    drained_watch = -1;
    pc_own_wake = 1'b0;
    wait_rest();
    subtest_done($sformatf("cluster_live low for %0d cycles", down));

    // M4: after rst_aon_n, wake_drained is low only because of SHADOW_LOST, and the clear follows a log
    subtest("lost_clear_with_log");
    lines[0] = line_of(set_in(2, 201), 24'h0c5001);
    void'(new_update(lines[0], 5, ST_SC, OP_FILL));
    wait_quiet(20);
    pc_own_wake = 1'b1;
    wait_cores_running(6000, "own wake before rst_aon_n");
    pulse_aon_reset();
    read_status_bit(STATUS_SHADOW_LOST, 1'b1, "SHADOW_LOST");
    pc_own_wake = 1'b0;
    wait_live(1'b0);
    cycles(10);
    r[0] = new_snoop(lines[0], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[0]);
    watch_from_live = r[0];
    pc_own_wake = 1'b1;
    clear_shadow_lost();
    wait_cores_running(12000, "after SHADOW_LOST was cleared");
    drained_watch = -1;
    pc_own_wake = 1'b0;
    wait_rest();
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done();
    finish_run();
  endtask

  task automatic arm_injection(logic [31:0] mask);
    logic [31:0] value;
    reg_write(REG_ECC_INJ, mask);
    read_expect(REG_ECC_INJ, mask, "ECC_INJ after arming");
    read_status_bit(STATUS_INJ_PENDING, 1'b1, "INJ_PENDING", 1);
    cycles(80);
    inject_armed = 1'b1;
    inject_mask  = mask;
  endtask

  task automatic inject_fill(logic [33:0] line, int way, logic [1:0] state, logic [31:0] mask);
    int u;
    arm_injection(mask);
    u = new_update(line, way, state, OP_FILL);
    wait_update(u);
    if (inject_update != u) report_error("injection not taken by the expected update");
    read_status_bit(STATUS_INJ_PENDING, 1'b0, "INJ_PENDING");
    read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after use");
  endtask

  // Arms the next fill with the least handshake, for sweeps of many injections. The margin of 24 cycles
  // covers the crossing of ECC_INJ into clk_ic.
  task automatic quick_inject_fill(logic [33:0] line, int way, logic [1:0] state, logic [31:0] mask);
    int u;
    reg_write(REG_ECC_INJ, mask);
    cycles(24);
    inject_armed = 1'b1;
    inject_mask  = mask;
    u = new_update(line, way, state, OP_FILL);
    wait_update(u);
    if (inject_update != u) report_error("injection not taken by the expected update");
    read_status_bit(STATUS_INJ_PENDING, 1'b0, "INJ_PENDING");
  endtask

  // every line that the fill stream wrote and the shadow still holds must hit
  task automatic audit_fill_stream();
    int checked;
    checked = 0;
    foreach (fill_stream_updates[i]) begin
      logic [47:0] data;
      int          way;
      data = update_data[fill_stream_updates[i]];
      way  = int'(data[36:34]);
      if (shadow[data[9:0]][way].tag != data[33:10] || shadow[data[9:0]][way].state != ST_UQ ||
          way_error[data[9:0]][way] != ERR_NONE) continue;
      void'(new_snoop(data[33:0], SNP_SHARED, 1'b0, EXPECT_FORWARD));
      checked++;
    end
    fill_stream_updates.delete();
    drain_all();
    $display("%s: %0d filled lines looked up", test_name, checked);
  endtask

  task automatic test_ecc();
    logic [9:0]  set;
    logic [33:0] line;
    logic [33:0] line_e [6];
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] base_ce;
    logic [31:0] base_ue;
    logic [31:0] base_drop;
    logic [31:0] count;
    logic [31:0] after_rmw;
    logic [31:0] drop;
    logic [5:0]  syndrome;
    logic [5:0]  syndrome_other;
    logic [31:0] scrub_masks [4];
    longint      start;
    int          r;
    int          u;
    int          first_drops;
    bring_up(1'b1);

    // Lookups on every cycle keep the filled macro from writing, so its write buffer fills and a scrub
    // would find no place. Fills on every cycle, on every second cycle and in short bursts with pauses
    // leave the buffer full with and without a new write behind it. The store holds no error yet,
    // so nothing may be corrected, counted or dropped, and every fill must land in its own row.
    subtest("write buffers of every macro kept full, no error, no scrub dropped");
    reg_read(REG_SCRUB_DROP, base_drop);
    reg_read(REG_ECC_CE_CNT, base_ce);
    reg_read(REG_ECC_UE_CNT, base_ue);
    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < 2; macro++) begin
        stream_banks       = 4'(1 << bank);
        stream_period      = 1;
        fill_stream_bank   = bank;
        fill_stream_macro  = macro;
        fill_stream_row    = 0;
        fill_stream_rows   = 256;
        fill_stream_period = 1;
        stream_on          = 1'b1;
        fill_stream_on     = 1'b1;
        cycles(60);
        fill_stream_period = 2;
        cycles(60);
        fill_stream_period = 1;
        for (int burst = 0; burst < 8; burst++) begin
          fill_stream_on = 1'b1;
          cycles(8);
          fill_stream_on = 1'b0;
          cycles(16);
        end
        stream_on = 1'b0;
        wait_quiet(20);
      end
    end
    cycles(40);
    read_expect(REG_SCRUB_DROP, base_drop, "SCRUB_DROP after busy write buffers with no error");
    audit_fill_stream();
    cycles(40);
    read_expect(REG_ECC_CE_CNT, base_ce, "ECC_CE_CNT after busy write buffers with no error");
    read_expect(REG_ECC_UE_CNT, base_ue, "ECC_UE_CNT after busy write buffers with no error");
    subtest_done();

    subtest("correctable error found by a lookup, logged, counted and written back");
    set  = set_in(0, 200);
    line = line_of(set, 24'h0d0001);
    mask = 32'h0000_0080;
    inject_fill(line, 2, ST_UQ, mask);
    syndrome = ecc_syndrome(ecc_encode({ST_UQ, line[33:10]}) ^ mask);
    reg_write(REG_ECC_LOG, 32'h0);
    reg_read(REG_ECC_CE_CNT, base_ce);
    reg_read(REG_ECC_UE_CNT, base_ue);
    reg_read(REG_SCRUB_DROP, base_drop);

    // the raw tag of way 2 now equals this line, which must still miss
    r = new_snoop(line ^ 34'(32'h80 << 10), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r);
    cycles(60);
    read_expect(REG_ECC_LOG, log_word(1'b0, 2, set, syndrome), "ECC_LOG after a correctable error");
    read_expect(REG_ECC_CE_CNT, base_ce + 1, "ECC_CE_CNT");
    read_expect(REG_ECC_UE_CNT, base_ue, "ECC_UE_CNT");
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r);
    cycles(60);
    reg_read(REG_SCRUB_DROP, drop);
    if (drop == base_drop) read_expect(REG_ECC_CE_CNT, base_ce + 1, "ECC_CE_CNT after the scrub");
    reg_write(REG_ECC_LOG, 32'h0);
    read_expect(REG_ECC_LOG, 32'h0, "ECC_LOG after a clearing write");
    subtest_done();

    subtest("uncorrectable error found by lookups, kept by an RMW, sent to the cluster");
    set  = set_in(1, 201);
    line = line_of(set, 24'h0d0010);
    mask = 32'h0010_0008;
    inject_fill(line, 5, ST_SC, mask);
    syndrome = ecc_syndrome(ecc_encode({ST_SC, line[33:10]}) ^ mask);
    reg_write(REG_ECC_LOG, 32'h0);
    reg_read(REG_ECC_UE_CNT, base_ue);
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_observed(r, 6000);
    cycles(60);
    read_expect(REG_ECC_LOG, log_word(1'b1, 5, set, syndrome), "ECC_LOG after an uncorrectable error");
    read_expect(REG_ECC_UE_CNT, base_ue + 1, "ECC_UE_CNT");

    // an RMW of way 6 writes the row back with the error kept, and neither logs nor counts it
    reg_write(REG_ECC_LOG, 32'h0);
    line = line_of(set, 24'h0d0011);
    void'(new_update(line, 6, ST_SC, OP_FILL));
    wait_quiet(20);
    cycles(40);
    read_expect(REG_ECC_UE_CNT, base_ue + 1, "ECC_UE_CNT after an RMW of the row");
    read_expect(REG_ECC_LOG, 32'h0, "ECC_LOG after an RMW of the row");
    r = new_snoop(line, SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_observed(r, 6000);
    cycles(60);
    read_expect(REG_ECC_UE_CNT, base_ue + 2, "ECC_UE_CNT after a lookup of the kept error");
    read_expect(REG_ECC_LOG, log_word(1'b1, 5, set, syndrome), "ECC_LOG after a lookup of the kept error");

    // the refill overwrites the error without counting it, and the lookup after it finds none
    void'(new_update(line_of(set, 24'h0d0012), 5, ST_SC, OP_FILL));
    wait_quiet(20);
    cycles(40);
    read_expect(REG_ECC_UE_CNT, base_ue + 2, "ECC_UE_CNT after the way was refilled");
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r, 6000);
    cycles(60);
    read_expect(REG_ECC_UE_CNT, base_ue + 2, "ECC_UE_CNT after a lookup of the refilled row");
    drain_all();
    subtest_done();

    subtest("correctable error found by an RMW and written back corrected");
    set  = set_in(2, 202);
    line = line_of(set, 24'h0d0020);
    inject_fill(line, 1, ST_UQ, 32'h0800_0000);
    reg_write(REG_ECC_LOG, 32'h0);
    reg_read(REG_ECC_CE_CNT, base_ce);
    void'(new_update(line_of(set, 24'h0d0021), 3, ST_SC, OP_FILL));
    wait_quiet(20);
    cycles(40);
    read_expect(REG_ECC_CE_CNT, base_ce, "ECC_CE_CNT after an RMW corrected the row");
    read_expect(REG_ECC_LOG, 32'h0, "ECC_LOG after an RMW corrected the row");
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r);
    cycles(60);
    read_expect(REG_ECC_CE_CNT, base_ce, "ECC_CE_CNT after a lookup of the corrected row");
    subtest_done();

    // DR10: one lookup needs two scrubs
    subtest("two erroneous macros in one lookup (DR10)");
    set  = set_in(3, 203);
    line = line_of(set, 24'h0d0030);
    inject_fill(line, 0, ST_UQ, 32'h0000_0002);
    syndrome = ecc_syndrome(ecc_encode({ST_UQ, line[33:10]}) ^ 32'h0000_0002);
    inject_fill(line_of(set, 24'h0d0031), 7, ST_UQ, 32'h4000_0000);
    syndrome_other = ecc_syndrome(ecc_encode({ST_UQ, 24'h0d0031}) ^ 32'h4000_0000);
    reg_write(REG_ECC_LOG, 32'h0);
    reg_read(REG_ECC_CE_CNT, base_ce);
    reg_read(REG_SCRUB_DROP, base_drop);
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r);
    cycles(60);

    // The specification does not say whether two errors of one lookup count once or twice.
    reg_read(REG_ECC_CE_CNT, count);
    if (count - base_ce != 1 && count - base_ce != 2)
      report_error($sformatf("ECC_CE_CNT rose by %0d for one lookup with two corrected errors", count - base_ce));
    reg_read(REG_ECC_LOG, value);
    if (value[1:0] != 2'b01 || value[15:6] != set ||
        !((value[5:3] == 3'd0 && value[21:16] == syndrome) || (value[5:3] == 3'd7 && value[21:16] == syndrome_other)))
      report_error($sformatf("ECC_LOG reads %08h after errors in ways 0 and 7 of set %0d", value, set));
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r);
    cycles(60);
    reg_read(REG_SCRUB_DROP, drop);
    if (drop == base_drop) read_expect(REG_ECC_CE_CNT, count, "ECC_CE_CNT after both scrubs");

    // several such lookups back to back while updates keep the bank's write buffers busy
    for (int i = 0; i < 4; i++) begin
      line_e[i] = line_of(set_in(3, 210 + i), 24'h0d0040 + 24'(i));
      inject_fill(line_e[i], 1, ST_UQ, 32'h1 << (3 + i));
      inject_fill(line_of(set_in(3, 210 + i), 24'h0d0050 + 24'(i)), 5, ST_UQ, 32'h1 << (10 + i));
    end
    reg_read(REG_ECC_CE_CNT, base_ce);
    reg_read(REG_SCRUB_DROP, base_drop);
    for (int i = 0; i < 16; i++) void'(new_update(line_of(set_in(3, 220 + i), 24'h0d0060 + 24'(i)), i % 8, ST_SC, OP_FILL, now + 2 * i));
    for (int i = 0; i < 8; i++) void'(new_snoop(miss_line(set_in(3, 210 + i % 4)), SNP_SHARED, 1'b0, EXPECT_ANSWER));
    wait_quiet(60);
    reg_read(REG_ECC_CE_CNT, count);
    reg_read(REG_SCRUB_DROP, drop);
    for (int i = 0; i < 4; i++) void'(new_snoop(miss_line(set_in(3, 210 + i)), SNP_SHARED, 1'b0, EXPECT_ANSWER));
    wait_quiet(60);
    if (drop == base_drop) read_expect(REG_ECC_CE_CNT, count, "ECC_CE_CNT after the scrubs of the burst");
    subtest_done($sformatf("%0d corrected, %0d scrubs dropped", count - base_ce, drop - base_drop));

    subtest("scrub competing with RMWs for one macro's write buffer");
    set  = set_in(0, 230);
    line = line_of(set, 24'h0d0070);
    inject_fill(line, 2, ST_UQ, 32'h0000_1000);
    reg_read(REG_SCRUB_DROP, base_drop);
    stream_banks  = 4'b0001;
    stream_period = 1;
    stream_on     = 1'b1;
    for (int i = 0; i < 40; i++) begin
      void'(new_update(line_of(set_in(0, 231 + i % 20), 24'h0d0080 + 24'(i)), i % 4, ST_UQ, OP_FILL, now + 2 * i + 2));
      if (i % 10 == 0) void'(new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER));
    end
    u = new_update(line_of(set, 24'h0d0071), 3, ST_SC, OP_FILL, now + 90);
    wait_update(u);
    stream_on = 1'b0;
    wait_quiet(60);
    reg_read(REG_ECC_CE_CNT, count);
    r = new_snoop(miss_line(set), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r);
    cycles(60);
    read_expect(REG_ECC_CE_CNT, count, "ECC_CE_CNT after the row was rewritten by an RMW");
    reg_read(REG_SCRUB_DROP, drop);
    for (int i = 0; i < 40; i++)
      void'(new_snoop(line_of(set_in(0, 231 + i % 20), 24'h0d0080 + 24'(i)), SNP_SHARED, 1'b0, (i < 20) ? EXPECT_ANY : EXPECT_FORWARD));
    drain_all();
    subtest_done($sformatf("%0d scrubs dropped", drop - base_drop));

    subtest("corrected ways still hit");
    void'(new_snoop(line_of(set_in(0, 200), 24'h0d0001), SNP_SHARED, 1'b0, EXPECT_FORWARD));
    void'(new_snoop(line_of(set_in(3, 203), 24'h0d0030), SNP_SHARED, 1'b0, EXPECT_FORWARD));
    void'(new_snoop(line_of(set_in(3, 203), 24'h0d0031), SNP_SHARED, 1'b0, EXPECT_FORWARD));
    drain_all();
    subtest_done();

    // P2: every lookup of these rows asks for a scrub of macro 0 while fills of macro 0 arrive back to back.
    // One injection per row, because each later RMW of a row writes its other ways back corrected.
    subtest("scrub_with_fills");
    for (int i = 0; i < 4; i++) begin
      scrub_masks[i] = 32'h1 << (2 + 5 * i);
      inject_fill(line_of(set_in(1, 240 + i), 24'h0d0100 + 24'(i)), i, ST_UQ, scrub_masks[i]);
    end
    reg_write(REG_ECC_LOG, 32'h0);
    reg_read(REG_ECC_CE_CNT, base_ce);
    reg_read(REG_SCRUB_DROP, base_drop);
    start = now + 4;
    for (int i = 0; i < 40; i++) begin
      void'(new_update(line_of(set_in(1, 150 + i), 24'h0d0200 + 24'(i)), i % 4, ST_UQ, OP_FILL, start + i));
      r = new_snoop(miss_line(set_in(1, 240 + i % 4)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
      rec[r].not_before = 64'(start + i);
    end
    wait_quiet(60);
    reg_read(REG_ECC_CE_CNT, count);
    reg_read(REG_SCRUB_DROP, drop);
    if (count - base_ce < 4) report_error($sformatf("ECC_CE_CNT rose by %0d for lookups of four rows with errors", count - base_ce));
    reg_read(REG_ECC_LOG, value);
    if (value[1:0] != 2'b01 || value[15:8] != 8'(240 + int'(value[5:3])) || value[7:6] != 2'd1 || value[5:3] > 3'd3 ||
        value[21:16] != ecc_syndrome(ecc_encode({ST_UQ, 24'h0d0100 + 24'(value[5:3])}) ^ scrub_masks[value[4:3]]))
      report_error($sformatf("ECC_LOG reads %08h after errors in ways 0 to 3 of rows 240 to 243 of bank 1", value));

    // one lookup at a time finds an empty write buffer, so its scrub lands and a second round finds no error
    for (int round = 0; round < 2; round++) begin
      if (round == 1) reg_read(REG_ECC_CE_CNT, after_rmw);
      for (int i = 0; i < 4; i++) begin
        r = new_snoop(miss_line(set_in(1, 240 + i)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
        wait_observed(r);
        cycles(20);
      end
    end
    cycles(40);
    read_expect(REG_ECC_CE_CNT, after_rmw, "ECC_CE_CNT after the scrubs of a quiet block");
    read_expect(REG_SCRUB_DROP, drop, "SCRUB_DROP after lookups of a quiet block");

    // no fill was lost to a scrub
    for (int i = 0; i < 40; i++) void'(new_snoop(line_of(set_in(1, 150 + i), 24'h0d0200 + 24'(i)), SNP_SHARED, 1'b0, EXPECT_FORWARD));
    for (int i = 0; i < 4; i++) void'(new_snoop(line_of(set_in(1, 240 + i), 24'h0d0100 + 24'(i)), SNP_SHARED, 1'b0, EXPECT_FORWARD));
    drain_all();
    subtest_done($sformatf("%0d corrected and %0d scrubs dropped under fills", count - base_ce, drop - base_drop));

    // Each way of each bank gets every single-bit error once, in a row of its own. The first round of
    // lookups finds each error once, and the second finds only those whose scrub was dropped.
    subtest("every single-bit error in every way of every bank, corrected and scrubbed");
    cluster_delay_min = 2;
    cluster_delay_max = 8;
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          quick_inject_fill(line_of(set_in(bank, way * 32 + bit_index), 24'h0e1000 + 24'(way * 32 + bit_index)), way, ST_UQ,
                            32'h1 << bit_index);
        end
      end
    end
    wait_quiet(20);
    reg_read(REG_ECC_CE_CNT, base_ce);
    reg_read(REG_ECC_UE_CNT, base_ue);
    reg_read(REG_SCRUB_DROP, base_drop);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        reg_read(REG_ECC_CE_CNT, base_ce);
        reg_read(REG_SCRUB_DROP, base_drop);
      end
      for (int row = 0; row < 256; row++) begin
        for (int bank = 0; bank < 4; bank++)
          void'(new_snoop(line_of(set_in(bank, row), 24'h0e1000 + 24'(row)), SNP_SHARED, 1'b0, EXPECT_FORWARD));
      end
      drain_all();
      cycles(40);
      reg_read(REG_ECC_CE_CNT, count);
      reg_read(REG_SCRUB_DROP, drop);
      if (round == 0 && count - base_ce != 1024)
        report_error($sformatf("ECC_CE_CNT rose by %0d for 1024 lookups of rows with one corrected error each", count - base_ce));
      if (round == 1 && count - base_ce != drop - base_drop)
        report_error($sformatf("ECC_CE_CNT rose by %0d in the second round, after %0d scrubs were dropped", count - base_ce,
                               drop - base_drop));
      if (round == 0) begin
        first_drops = int'(drop - base_drop);
        read_expect(REG_ECC_UE_CNT, base_ue, "ECC_UE_CNT after lookups of single-bit errors");
      end
    end
    subtest_done($sformatf("%0d scrubs dropped in the first round", first_drops));

    // A double-bit error goes into the neighbour of the swept way, in the same macro, so that its fill also
    // corrects whatever a dropped scrub left in that row.
    subtest("uncorrectable errors in every way of every bank");
    reg_read(REG_ECC_UE_CNT, base_ue);
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) begin
        quick_inject_fill(line_of(set_in(bank, way * 32 + 7), 24'h0e2000 + 24'(way)), way ^ 1, ST_SC,
                          32'h3 << (way * 3 + bank));
        void'(new_snoop(miss_line(set_in(bank, way * 32 + 7)), SNP_SHARED, 1'b0, EXPECT_FORWARD));
      end
    end
    drain_all();
    cycles(40);
    read_expect(REG_ECC_UE_CNT, base_ue + 32, "ECC_UE_CNT after 32 lookups of uncorrectable errors");
    subtest_done();
    finish_run();
  endtask

  task automatic pulse_hresetn();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  // address phase on the given hclk edge after the release of hresetn
  task automatic transfer_after_hresetn(int edge_number, logic [11:0] address, logic write, logic [31:0] wdata,
                                        output logic [31:0] rdata);
    int ticket;
    pulse_hresetn();
    repeat (edge_number - 1) @(posedge hclk);
    if (edge_number > 1) #0.2;
    ticket = post_transfer(address, write, wdata, 3'd2, 1'b1);
    wait (requests_served > ticket);
    if (!result_done[ticket]) report_error($sformatf("transfer on edge %0d after hresetn was not answered", edge_number));
    rdata = result_data[ticket];
  endtask

  task automatic test_resets();
    logic [33:0] line_clean [2];
    logic [33:0] line_unique [6];
    logic [31:0] value;
    logic [31:0] status_before;
    int          r [8];
    int          u;
    int          first;
    int          sessions;
    int          window;
    int          dropped;
    int          served_from;
    longint      start;
    longint      ack_fell;
    bring_up(1'b1);

    // DR6 and DR8: the shadow and the queue are lost, the cluster keeps its lines
    subtest("rst_ic_n alone in mid-traffic, first access after initialization (DR6, DR8)");
    for (int i = 0; i < 2; i++) begin
      line_clean[i] = line_of(set_in(i, 40), 24'h0f0000 + 24'(i));
      void'(new_update(line_clean[i], 2, ST_SC, OP_FILL));
    end
    line_unique[0] = line_of(set_in(2, 40), 24'h0f0010);
    void'(new_update(line_unique[0], 3, ST_UQ, OP_FILL));
    wait_quiet(20);
    pc_hold = 1'b1;
    r[0] = new_snoop(line_clean[0], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    r[1] = new_snoop(line_clean[1], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    r[2] = new_snoop(line_unique[0], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    stream_banks  = 4'b1111;
    stream_period = 2;
    stream_on     = 1'b1;
    for (int i = 0; i < 20; i++) void'(new_update(fresh_line(set_in(i % 4, 60 + i)), i % 8, ST_SC, OP_FILL, now + 3 * i));
    cycles(40);
    stream_on = 1'b0;
    while (update_queue.size() > 0 || update_current >= 0) cycles(1);

    // this update is offered during the reset and held until upd_ready rises
    u = new_update(line_of(set_in(3, 41), 24'h0f0020), 4, ST_UQ, OP_FILL);
    #0.3;
    rst_ic_n = 1'b0;
    reg_read(REG_FILT_CNT, value);
    if (value != 0) report_error($sformatf("FILT_CNT reads %0d while clk_ic is in reset", value));

    // hclk may still take this 0 to 1 write, but clk_ic must not turn filtering on from it
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_CTRL, value);
    ctrl_expected = value[0];
    cycles(4);
    first = new_snoop(miss_line(set_in(1, 42)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    #0.3;
    rst_ic_n = 1'b1;
    cycles(20);
    reg_read(REG_FILT_CNT, value);
    if (value != 0) report_error($sformatf("FILT_CNT reads %0d while clk_ic initializes", value));
    reg_write(REG_ECC_LOG, 32'h0);
    while (!ic_initialized) cycles(1);
    while (!rec[first].sent) begin
      cycles(1);
      if (now - first_credit_at > 100) give_up("the first snoop after rst_ic_n was never sent");
    end
    if (rec[first].arrival != first_credit_at + 1) report_error("the first snoop did not go in the cycle after the first credit");
    wait_update(u, 400);
    if (update_accepted_at[u] != first_ready_at) report_error("the held update was not accepted in the first cycle of upd_ready");
    if (first_credit_at - ic_released_at < INIT_CYCLES || first_ready_at - ic_released_at < INIT_CYCLES)
      report_error("a port accepted before the store was initialized");
    read_status_bit(STATUS_SHADOW_LOST, 1'b1, "SHADOW_LOST");
    read_status_bit(STATUS_FILTER_ON, 1'b0, "FILTER_ON");
    read_expect(REG_FILT_CNT, 32'h0, "FILT_CNT after rst_ic_n");
    read_expect(REG_ECC_LOG, 32'h0, "ECC_LOG after rst_ic_n");
    read_expect(REG_ECC_CE_CNT, 32'h0, "ECC_CE_CNT after rst_ic_n");

    // the refused enable, with the filter off every snoop goes to the cluster
    set_filter(1'b0);
    set_filter(1'b1);
    pc_hold = 1'b0;
    r[3] = new_snoop(line_clean[0], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_complete(first);
    wait_complete(r[3]);
    if (wake_drained) report_error("wake_drained high while SHADOW_LOST is set");
    wait_rest();

    // software has cleaned and invalidated the L2
    clear_shadow_lost();
    pc_own_wake = 1'b1;
    wait_cores_running(4000, "after SHADOW_LOST was cleared");
    pc_own_wake = 1'b0;
    wait_rest();
    set_filter(1'b1);
    r[4] = new_snoop(line_clean[1], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[4]);
    subtest_done();

    subtest("rst_ic_n during a live session, then a fresh session");
    for (int i = 0; i < 6; i++) begin
      line_unique[i] = line_of(set_in(i % 4, 50 + i), 24'h0f0030 + 24'(i));
      void'(new_update(line_unique[i], i, ST_UQ, OP_FILL));
    end
    wait_quiet(20);
    cluster_delay_min = 200;
    cluster_delay_max = 300;
    for (int i = 0; i < 4; i++) r[i] = new_snoop(line_unique[i], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_observed(r[1], 6000);
    sessions = pc_sessions;
    #0.4;
    rst_ic_n = 1'b0;
    cycles(4);
    #0.2;
    rst_ic_n = 1'b1;
    for (int i = 0; i < 3; i++) r[4 + i] = new_snoop(miss_line(set_in(i, 55)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    for (int i = 4; i < 7; i++) wait_complete(r[i], 30000);
    if (pc_sessions == sessions) report_error("no fresh session after rst_ic_n");
    wait_rest();

    // the cluster answered the snoops of the old session after the reset, and RSP out carried them
    for (int i = 0; i < 4; i++) begin
      if (rec[r[i]].must_pass && !rec[r[i]].passed)
        report_error($sformatf("answer sent after rst_ic_n never reached RSP out: %s", describe(r[i])));
    end
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done();

    subtest("rst_aon_n alone in mid-traffic, first handshake edge after release");
    read_status_bit(STATUS_SHADOW_LOST, 1'b1, "SHADOW_LOST");
    for (int i = 0; i < 4; i++) r[i] = new_snoop(miss_line(set_in(i, 56)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    start = now;
    while (!wake_ack || !rec[r[0]].forwarded) begin
      cycles(1);
      if (now - start > 6000) give_up("no session for the snoops before rst_aon_n");
    end
    pc_release_hold = 1'b1;
    @(posedge clk_aon);
    #3;
    rst_aon_n = 1'b0;

    // these wait in the queue until a session after the reset
    aon_cycles(1);
    for (int i = 4; i < 6; i++) r[i] = new_snoop(miss_line(set_in(i, 57)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    aon_cycles(2);
    @(posedge clk_aon);
    #1;
    rst_aon_n = 1'b1;
    note("rst_aon_n released");
    pc_release_hold = 1'b0;
    shadow_lost_changed_at = now;
    for (int i = 0; i < 6; i++) wait_complete(r[i], 30000);
    if (rec[r[4]].forwarded_at < rec[r[3]].forwarded_at + 100) report_error("snoops queued during rst_aon_n left in the old session");
    wait_rest();
    read_status_bit(STATUS_SHADOW_LOST, 1'b1, "SHADOW_LOST");
    clear_shadow_lost();
    subtest_done();

    subtest("FILTER_EN kept at 1 through rst_ic_n does not turn the filter on");
    if (!ctrl_expected) report_error("bench expected CTRL.FILTER_EN set before this step");
    set_filter(1'b1);
    r[0] = new_snoop(miss_line(set_in(2, 58)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    drain_all();
    set_filter(1'b0);
    set_filter(1'b1);
    r[0] = new_snoop(miss_line(set_in(3, 58)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[0]);
    subtest_done();

    subtest("hresetn alone in mid-traffic, transfer dropped, transfers on the first three edges after release");
    reg_read(REG_STATUS, status_before);
    stream_banks  = 4'b1111;
    stream_period = 2;
    stream_on     = 1'b1;
    cycles(20);

    // the reset comes while the data phase waits for the copy from clk_ic
    dropped = post_transfer(REG_FILT_CNT, 1'b0, '0, 3'd2);
    do @(posedge hclk); while (requests_served <= dropped && !(ahb_busy && !hsel && !hreadyout));
    #0.2;
    window  = open_filter_window();
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    if (requests_served <= dropped) report_error("AHB transfer still waiting during hresetn");
    #0.2;
    hresetn = 1'b1;
    ctrl_expected   = 1'b0;
    filter_expected = 1'b0;

    // A transfer sampled on the first or second edge is answered OKAY with read data 0 and has no effect.
    // FILT_CNT is kept through hresetn and does not move while the filter is off.
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      transfer_after_hresetn(edge_number, REG_FILT_CNT, 1'b0, '0, value);
      if (value != ((edge_number < 3) ? 32'h0 : 32'(filtered_expected)))
        report_error($sformatf("FILT_CNT read on edge %0d after hresetn returns %0d (%0d counted)", edge_number, value, filtered_expected));
    end
    served_from = 0;
    for (int edge_number = 1; edge_number <= 4 && served_from == 0; edge_number++) begin
      transfer_after_hresetn(edge_number, REG_CTRL, 1'b1, 32'h1, value);
      reg_read(REG_CTRL, value);
      if (value[0]) served_from = edge_number;
    end
    if (served_from != 3)
      report_error($sformatf("the first CTRL write that hresetn let through was sampled on edge %0d after release, not 3", served_from));
    ctrl_expected   = served_from != 0;
    filter_expected = served_from != 0;
    set_filter(1'b1);
    close_filter_window(window, 1'b1, 4);
    read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after hresetn");
    reg_read(REG_STATUS, value);
    if (value[STATUS_LOSS_SEQ +: 16] != status_before[STATUS_LOSS_SEQ +: 16] ||
        value[STATUS_SHADOW_LOST] != status_before[STATUS_SHADOW_LOST])
      report_error($sformatf("hresetn alone changed LOSS_SEQ or SHADOW_LOST (STATUS %08h before, %08h after)",
                             status_before, value));
    stream_on = 1'b0;
    wait_quiet(40);
    read_expect(REG_FILT_CNT, 32'(filtered_expected), "FILT_CNT kept through hresetn");
    subtest_done(result_done[dropped] ? "the transfer had finished before the reset" : "transfer dropped");

    // DR8: registers on the ungated branch answer on an idle block
    subtest("idle block: snapshot read and an isolated cluster response (DR8)");
    cycles(600);
    read_expect(REG_FILT_CNT, 32'(filtered_expected), "FILT_CNT on an idle block");
    line_unique[0] = line_of(set_in(1, 58), 24'h0f0040);
    void'(new_update(line_unique[0], 2, ST_UQ, OP_FILL));
    wait_quiet(400);
    cluster_delay_min = 300;
    cluster_delay_max = 300;
    r[0] = new_snoop(line_unique[0], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_complete(r[0], 8000);
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done();

    // M2: rst_aon_n after rst_ic_n must not make room for an enable over the lost shadow
    subtest("reset_ic_then_aon");
    for (int i = 0; i < 2; i++) begin
      line_clean[i] = line_of(set_in(i + 2, 60), 24'h0f0050 + 24'(i));
      void'(new_update(line_clean[i], 1, ST_SC, OP_FILL));
    end
    wait_quiet(20);
    pulse_ic_reset();
    wait_initialized();
    pulse_aon_reset();
    read_status_bit(STATUS_SHADOW_LOST, 1'b1, "SHADOW_LOST");
    set_filter(1'b0);
    set_filter(1'b1);
    r[0] = new_snoop(line_clean[0], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    drain_all();
    restore_filter();
    r[1] = new_snoop(miss_line(set_in(0, 61)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[1]);
    subtest_done();

    // M5: the own invalidation still waits in the cluster when clk_ic is reset, and the L2 then holds nothing
    subtest("reset_ic_with_invalidation_out");
    line_clean[0] = line_of(set_in(1, 62), 24'h0f0060);
    void'(new_update(line_clean[0], 2, ST_SC, OP_FILL));
    wait_quiet(20);
    r[0] = new_snoop(line_clean[0], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[0]);
    cluster_delay_min = 1500;
    cluster_delay_max = 1500;
    pc_own_wake = 1'b1;
    start = now;
    while (!rec[r[0]].inval_sent) begin
      cycles(1);
      if (now - start > 6000) give_up("the logged invalidation was never sent");
    end
    cycles(4);
    pulse_ic_reset();
    cycles(20);
    clear_shadow_lost();
    if (!wake_ack) report_error("bench: the session ended before SHADOW_LOST was cleared");
    start = now;
    while (wake_ack) begin
      cycles(4);
      if (now - start > 6000) give_up("wake_ack never fell after the invalidation was answered");
    end
    ack_fell = now;
    while (!pc_cores_running && now - ack_fell < 3000) cycles(4);
    if (!pc_cores_running)
      report_error("wake_drained stays low after wake_ack fell, with the cluster online, SHADOW_LOST clear and nothing logged");
    pc_own_wake = 1'b0;
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    wait_rest();
    set_filter(1'b0);
    set_filter(1'b1);
    subtest_done((drained_rose_at > ack_fell) ? $sformatf("wake_drained rose %0d cycles after wake_ack fell", drained_rose_at - ack_fell) : "");

    // M7: rst_ic_n after the cluster opened its session and before wake_ack
    subtest("reset_ic_before_ack");
    line_unique[0] = line_of(set_in(2, 63), 24'h0f0070);
    void'(new_update(line_unique[0], 3, ST_UQ, OP_FILL));
    wait_quiet(20);
    sessions = pc_sessions;
    pc_ack_hold = 1'b1;
    r[0] = new_snoop(line_unique[0], SNP_SHARED, 1'b0, EXPECT_ANY);
    start = now;
    while (session_state != SESSION_OPEN) begin
      cycles(1);
      if (now - start > 4000) give_up("the cluster opened no session for the snoop");
    end
    pulse_ic_reset();
    aon_cycles(2);
    pc_ack_hold = 1'b0;
    wait_initialized();
    r[1] = new_snoop(miss_line(set_in(3, 63)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    wait_complete(r[1], 8000);
    wait_rest();
    restore_filter();
    subtest_done($sformatf("%0d sessions", pc_sessions - sessions));

    // the synchronizers of cluster_live and wake_ack settle while the store initializes
    subtest("reset_ic_while_running");
    pc_own_wake = 1'b1;
    wait_cores_running(6000, "before rst_ic_n");
    pulse_ic_reset();
    cycles(20);
    restore_filter();
    wait_initialized();
    line_clean[0] = line_of(set_in(0, 64), 24'h0f0080);
    u = new_update(line_clean[0], 6, ST_SC, OP_FILL);
    r[0] = snoop_after(u, 1, line_clean[0], SNP_SHARED, EXPECT_FORWARD);
    r[1] = new_snoop(miss_line(set_in(1, 64)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_complete(r[0], 8000);
    wait_observed(r[1]);
    pc_own_wake = 1'b0;
    wait_rest();
    subtest_done($sformatf("first SharedClean hit %0d cycles after rst_ic_n release", longint'(rec[r[0]].arrival) - ic_released_at));

    // The cluster stays online, so wake_drained rises whenever SHADOW_LOST is wrongly clear.
    for (int kind = 0; kind < 2; kind++) begin
      logic  aon_reset;
      int    not_busy;
      int    wrong_sequence;
      string reset_name;
      aon_reset  = kind == 0;
      reset_name = aon_reset ? "rst_aon_n" : "rst_ic_n";
      subtest($sformatf("SHADOW_LOST clear against %s on each clk_aon edge of its crossing", reset_name));
      pc_own_wake = 1'b1;
      wait_cores_running(6000, "before the clears");
      not_busy = 0;
      wrong_sequence = 0;
      // mid-cycle as well on the edges around the take
      for (int edge_number = 0; edge_number <= 8; edge_number++) begin
        lost_clear_race(aon_reset, edge_number, 0.5, not_busy, wrong_sequence);
        if (edge_number <= 4) lost_clear_race(aon_reset, edge_number, 26.0, not_busy, wrong_sequence);
      end
      if (not_busy > 0) report_error($sformatf("CLEAR_BUSY read 0 right after %0d of 14 clears", not_busy));
      if (wrong_sequence > 0)
        report_error($sformatf("LOSS_SEQ did not advance by exactly one step in %0d of 14 resets", wrong_sequence));
      pc_own_wake = 1'b0;
      wait_rest();
      subtest_done();
    end

    subtest("LOSS_SEQ steps on the third clk_aon edge after rst_aon_n");
    loss_step_timing();
    clear_shadow_lost();
    subtest_done(loss_step_detail);

    // Asserted just after a clk_aon edge, a short rst_ic_n is over well before clk_aon sets SHADOW_LOST, so
    // hclk still takes the FILTER_EN write. clk_ic must not turn the filter on from it, then or after the clear.
    subtest("FILTER_EN written between a short rst_ic_n and SHADOW_LOST");
    set_filter(1'b0);
    @(posedge clk_aon);
    #1;
    pulse_ic_reset();
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_CTRL, value);
    ctrl_expected = value[0];
    read_status_bit(STATUS_FILTER_ON, 1'b0, "FILTER_ON after a FILTER_EN write right after rst_ic_n", 1);
    wait_initialized();
    clear_shadow_lost();
    repeat (20) @(posedge hclk);
    read_status_bit(STATUS_FILTER_ON, 1'b0, "FILTER_ON after the clear with no new FILTER_EN change", 1);
    set_filter(1'b0);
    set_filter(1'b1);
    subtest_done(ctrl_expected ? "the write was taken" : "the write was refused");

    // power-on filter
    subtest("all three resets together for 2.5 clk_aon periods, under the minimum power-on width");
    short_overlap(1'b0);
    subtest_done(overlap_detail);

    subtest("rst_ic_n held, hresetn released at the instant rst_aon_n asserts");
    short_overlap(1'b1);
    subtest_done(overlap_detail);

    prepare_reset_case(value);
    power_on(5.0, $sformatf("power-on of exactly the minimum width from LOSS_SEQ %04h", value[STATUS_LOSS_SEQ +: 16]));

    // filtering after the power-on
    restore_filter();
    r[0] = new_snoop(miss_line(set_in(2, 65)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_observed(r[0]);
    finish_run();
  endtask

  function automatic logic [15:0] gray_count(logic [15:0] gray);
    logic [15:0] count;
    count[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) count[bit_index] = count[bit_index + 1] ^ gray[bit_index];
    return count;
  endfunction

  function automatic logic [15:0] gray_step(logic [15:0] gray);
    logic [15:0] count;
    count = gray_count(gray) + 16'd1;
    return count ^ (count >> 1);
  endfunction

  // SHADOW_LOST CLEAR AGAINST A RESET
  int     aon_edge_count   = 0;
  int     drained_low_from = -1;     // clk_aon edge from which wake_drained must be low
  string  drained_case     = "";
  logic   lost_poll_on     = 1'b0;
  int     lost_poll_reads  = 0;
  logic   lost_poll_busy   = 1'b0;   // CLEAR_BUSY on the first read after the write
  longint lost_zero_at     = -1;

  always @(posedge clk_aon) begin
    aon_edge_count++;
    if (drained_low_from >= 0 && aon_edge_count >= drained_low_from && wake_drained) begin
      report_error($sformatf("%s: wake_drained high while SHADOW_LOST is set", drained_case));
      drained_low_from = -1;
    end
  end

  // software reading STATUS after its write
  initial begin
    logic [31:0] value;
    forever begin
      wait (lost_poll_on);
      reg_read(REG_STATUS, value);
      lost_poll_reads++;
      if (lost_poll_reads == 1) lost_poll_busy = value[STATUS_CLEAR_BUSY];
      if (!value[STATUS_SHADOW_LOST] && lost_zero_at < 0) lost_zero_at = now;
    end
  end

  // The loss that software reads before the clear comes from rst_aon_n. A clear request still high when a
  // second rst_aon_n ends must not be taken, and a loss input that rises after the take sets the bit again.
  // The loss input may take four clk_aon edges to set SHADOW_LOST, so wake_drained is judged from the fifth.
  task automatic lost_clear_race(logic aon_reset, int edge_number, real offset_ns, inout int not_busy,
                                 inout int wrong_sequence);
    logic [31:0] value;
    logic [15:0] kept;
    int          case_errors;
    int          reset_edge;
    longint      asserted_at;
    longint      start;
    string       name;
    string       seen;
    name = aon_reset ? "rst_aon_n" : "rst_ic_n";
    name = $sformatf("%s on clk_aon edge %0d +%0.1f ns after the write", name, edge_number, offset_ns);
    case_errors = errors;

    // a cleared start, then the loss that software reads
    if (shadow_lost_expected) clear_shadow_lost();
    drained_case     = name;
    drained_low_from = aon_edge_count + 6;
    pulse_aon_reset();
    wait_clear_idle(value);
    if (!value[STATUS_SHADOW_LOST]) report_error($sformatf("%s: SHADOW_LOST reads 0 after rst_aon_n", name));
    kept = value[STATUS_LOSS_SEQ +: 16];

    // the clear, then the reset while software polls STATUS
    reg_write(REG_STATUS, lost_clear_word(kept));
    drained_low_from       = -1;
    shadow_lost_expected   = 1'b0;
    shadow_lost_changed_at = now;
    lost_zero_at    = -1;
    lost_poll_reads = 0;
    lost_poll_busy  = 1'b0;
    lost_poll_on    = 1'b1;
    repeat (edge_number) @(posedge clk_aon);
    #(offset_ns);
    asserted_at      = now;
    reset_edge       = aon_edge_count;
    drained_low_from = reset_edge + 5;
    if (aon_reset) begin
      rst_aon_n = 1'b0;
      shadow_lost_expected   = 1'b1;
      shadow_lost_changed_at = now;
      aon_cycles(3);
      #1;
      rst_aon_n = 1'b1;
      note("rst_aon_n released");
    end else begin
      pulse_ic_reset();
      wait_initialized();
    end
    while (aon_edge_count < reset_edge + 10) @(posedge clk_aon);
    lost_poll_on = 1'b0;
    wait (request.size() == requests_served);
    if (!lost_poll_busy) not_busy++;

    // the loss that came after the write stands
    wait_clear_idle(value);
    seen = (lost_zero_at >= 0 && lost_zero_at <= asserted_at) ? "cleared before the reset" : "not seen cleared before the reset";
    if (value[STATUS_LOSS_SEQ +: 16] != gray_step(kept)) wrong_sequence++;
    drained_low_from = -1;

    // a fresh read and clear still works
    if (value[STATUS_SHADOW_LOST]) begin
      clear_shadow_lost();
      start = now;
      while (!wake_drained && now - start < 1500) cycles(8);
      if (!wake_drained) report_error($sformatf("%s: wake_drained stays low after SHADOW_LOST was cleared again", name));
    end else begin
      report_error($sformatf("%s: SHADOW_LOST reads 0 after the reset (%s)", name, seen));
      shadow_lost_expected = 1'b0;
    end
    $display("%s:   %s, %s, LOSS_SEQ %04h then %04h: %s", test_name, name, seen, kept, value[STATUS_LOSS_SEQ +: 16],
             (errors == case_errors) ? "ok" : $sformatf("FAILED (%0d errors)", errors - case_errors));
  endtask

  // LOSS_SEQ STEP AFTER RST_AON_N
  logic    aon_edge_log_on  = 1'b0;
  realtime aon_edge_times [$];
  realtime hclk_rise_at     = 0.0;
  realtime hclk_period_ns   = 5.0;
  string   loss_step_detail = "";

  always @(posedge clk_aon) begin
    if (aon_edge_log_on) aon_edge_times.push_back($realtime);
  end

  always @(posedge hclk) begin
    hclk_period_ns = $realtime - hclk_rise_at;
    hclk_rise_at   = $realtime;
  end

  // LOSS_SEQ steps on the third clk_aon edge after the release (step_at), the first at which the clk_aon
  // logic acts. hclk takes it through a two-flop synchronizer, so a STATUS read whose data phase ends before
  // step_at + 2 hclk periods must still show the old value. A STATUS read has no wait states and its data is
  // no older than its address phase, so a read whose address phase is sampled at step_at + 3 periods or later
  // must show the new value. A step on the second or the fourth edge misses this window by over 35 ns.
  task automatic loss_step_timing();
    logic [31:0] value;
    logic [15:0] old_seq;
    logic [15:0] new_seq;
    logic [15:0] seen [$];
    realtime     read_end [$];
    realtime     edge_at;
    realtime     previous_edge_at;
    realtime     aon_period_ns;
    realtime     step_at;
    realtime     second_edge_at;
    realtime     release_at;
    realtime     posted_at;
    realtime     phase;
    realtime     first_new_at;
    realtime     last_old_at;
    int          ticket;
    int          early;
    int          late;
    int          foreign;

    // hold clk_aon in reset, LOSS_SEQ is frozen
    wait (!ahb_busy && request.size() == requests_served);
    @(posedge clk_aon);
    #3;
    rst_aon_n = 1'b0;
    shadow_lost_expected   = 1'b1;
    shadow_lost_changed_at = now;
    aon_cycles(2);
    reg_read(REG_STATUS, value);
    old_seq = value[STATUS_LOSS_SEQ +: 16];
    new_seq = gray_step(old_seq);

    // The release goes 20 ns after a clk_aon edge. That edge is picked so that the third edge after the
    // release lies at least 1 ns from every hclk edge, which keeps the bounds off the edges that end reads.
    @(posedge clk_aon);
    edge_at = $realtime;
    do begin
      previous_edge_at = edge_at;
      @(posedge clk_aon);
      edge_at       = $realtime;
      aon_period_ns = edge_at - previous_edge_at;
      step_at       = edge_at + 3.0 * aon_period_ns;
      phase         = step_at - hclk_rise_at - hclk_period_ns * $floor((step_at - hclk_rise_at) / hclk_period_ns);
    end while (phase < 1.0 || phase > hclk_period_ns - 1.0);
    #20;
    release_at = $realtime;
    aon_edge_times.delete();
    aon_edge_log_on        = 1'b1;
    rst_aon_n              = 1'b1;
    shadow_lost_changed_at = now;
    note("rst_aon_n released");

    // back-to-back STATUS reads, each driven 0.2 ns after the last one ends
    @(posedge hclk);
    #0.2;
    while ($realtime < release_at + 4.5 * aon_period_ns) begin
      ticket    = post_transfer(REG_STATUS, 1'b0, '0, 3'd2, 1'b1);
      posted_at = $realtime;
      wait (requests_served > ticket);
      if (!result_done[ticket]) give_up("STATUS read after rst_aon_n dropped");
      if ($realtime - posted_at > 2.0 * hclk_period_ns) give_up("bench: a STATUS read took wait states");
      read_end.push_back($realtime);
      seen.push_back(result_data[ticket][STATUS_LOSS_SEQ +: 16]);
      #0.2;
    end
    aon_edge_log_on = 1'b0;
    if (aon_edge_times.size() < 3) give_up("bench: fewer than three clk_aon edges logged after rst_aon_n");
    second_edge_at = aon_edge_times[1];
    step_at        = aon_edge_times[2];

    // judge every read against the window
    early        = 0;
    late         = 0;
    foreign      = 0;
    first_new_at = -1.0;
    last_old_at  = -1.0;
    foreach (seen[i]) begin
      if (seen[i] != old_seq && seen[i] != new_seq) foreign++;
      if (seen[i] == new_seq && first_new_at < 0.0) first_new_at = read_end[i];
      if (seen[i] == old_seq) last_old_at = read_end[i];
      if (seen[i] != old_seq && read_end[i] < step_at + 2.0 * hclk_period_ns) early++;
      if (seen[i] != new_seq && read_end[i] - hclk_period_ns >= step_at + 3.0 * hclk_period_ns) late++;
    end
    if (foreign > 0)
      report_error($sformatf("LOSS_SEQ read neither %04h nor its next step %04h in %0d of %0d STATUS reads after rst_aon_n",
                             old_seq, new_seq, foreign, seen.size()));
    if (early > 0)
      report_error({$sformatf("LOSS_SEQ stepped from %04h too early, in a read ending %0.1f ns after the third ", old_seq,
                              first_new_at - step_at),
                    $sformatf("clk_aon edge after rst_aon_n (%0.1f ns after the second), %0d such reads",
                              first_new_at - second_edge_at, early)});
    if (late > 0)
      report_error({$sformatf("LOSS_SEQ stepped from %04h to %04h too late, a read ending %0.1f ns after the third ", old_seq,
                              new_seq, last_old_at - step_at),
                    $sformatf("clk_aon edge after rst_aon_n still shows %04h, %0d such reads", old_seq, late)});
    loss_step_detail = $sformatf("LOSS_SEQ %04h then %04h, %0d reads, last old %0.1f ns and first new %0.1f ns after the edge",
                                 old_seq, new_seq, seen.size(), last_old_at - step_at, first_new_at - step_at);
  endtask

  // RESET OVERLAPS SHORT OF POWER-ON
  logic        overlap_poll_on    = 1'b0;
  int          hresetn_assertions = 0;
  int          hclk_since_release = 0;
  logic [15:0] overlap_seen [$];
  string       overlap_detail     = "";

  always @(negedge hresetn) hresetn_assertions++;

  always @(posedge hclk) hclk_since_release = hresetn ? hclk_since_release + 1 : 0;

  // Software polls STATUS throughout. A read that hresetn drops, or that falls on the first edges after its
  // release, is not kept, because the block answers those with 0 whatever LOSS_SEQ holds.
  initial begin
    int ticket;
    int assertions;
    forever begin
      wait (overlap_poll_on && hresetn && hclk_since_release > 3);
      assertions = hresetn_assertions;
      ticket     = post_transfer(REG_STATUS, 1'b0, '0, 3'd2);
      wait (requests_served > ticket);
      if (result_done[ticket] && hresetn_assertions == assertions)
        overlap_seen.push_back(result_data[ticket][STATUS_LOSS_SEQ +: 16]);
    end
  end

  // An idle block, with LOSS_SEQ stepped clear of 0001 where a wrongful power-on has just reset it
  task automatic prepare_reset_case(output logic [31:0] value);
    drain_all();
    wait_clear_idle(value);
    while (gray_count(value[STATUS_LOSS_SEQ +: 16]) < 4) begin
      pulse_aon_reset();
      wait_clear_idle(value);
    end
  endtask

  // Neither overlap is power-on, so LOSS_SEQ takes only the steps that the resets cause: one after rst_aon_n,
  // and one for a loss on rst_ic_n that the clk_aon logic sees while it runs. A wrongful power-on shows as
  // a read of 0000 or 0001.
  task automatic short_overlap(logic released_as_asserted);
    logic [31:0] value;
    logic [15:0] previous;
    logic [15:0] expected;
    logic [15:0] allowed [$];
    logic        known;
    int          steps;
    string       step_text;
    int          foreign;
    int          power_on_reads;

    prepare_reset_case(value);
    previous = value[STATUS_LOSS_SEQ +: 16];
    overlap_seen.delete();
    overlap_poll_on = 1'b1;

    if (!released_as_asserted) begin
      steps     = 1;
      step_text = "one step";
      overlap_resets(2.5);
    end else begin
      steps     = 2;
      step_text = "two steps";

      // the loss steps LOSS_SEQ within three clk_aon edges
      aon_cycles(1);
      #0.3;
      rst_ic_n = 1'b0;
      aon_cycles(4);
      @(posedge hclk);
      #0.2;
      hresetn       = 1'b0;
      ctrl_expected = 1'b0;
      aon_cycles(2);

      // rst_aon_n falls first, so that the three ports are low together for one delta cycle. Release 1.0
      // took that glitch for power-on.
      @(posedge clk_aon);
      #3;
      rst_aon_n = 1'b0;
      #0;
      hresetn = 1'b1;
      shadow_lost_expected   = 1'b1;
      shadow_lost_changed_at = now;
      aon_cycles(2);
      @(posedge clk_aon);
      #1;
      rst_aon_n = 1'b1;
      shadow_lost_changed_at = now;
      note("rst_aon_n released");
      aon_cycles(2);
      #0.3;
      rst_ic_n = 1'b1;
    end
    wait_initialized();
    aon_cycles(4);
    overlap_poll_on = 1'b0;
    wait (request.size() == requests_served);
    if (overlap_seen.size() == 0) give_up("bench: no STATUS read kept across the overlap");

    // every read shows the count before or one of the steps
    allowed.push_back(previous);
    for (int step = 0; step < steps; step++) allowed.push_back(gray_step(allowed[step]));
    expected       = allowed[steps];
    foreign        = 0;
    power_on_reads = 0;
    foreach (overlap_seen[i]) begin
      known = 1'b0;
      foreach (allowed[j]) if (overlap_seen[i] == allowed[j]) known = 1'b1;
      if (!known && overlap_seen[i] <= 16'h0001) power_on_reads++;
      else if (!known) foreign++;
    end
    if (power_on_reads > 0)
      report_error($sformatf("LOSS_SEQ read 0000 or 0001 in %0d of %0d STATUS reads across an overlap that is not power-on",
                             power_on_reads, overlap_seen.size()));
    if (foreign > 0)
      report_error($sformatf("LOSS_SEQ read neither %04h nor one of its next %0d steps in %0d of %0d STATUS reads",
                             previous, steps, foreign, overlap_seen.size()));

    wait_clear_idle(value);
    if (!value[STATUS_SHADOW_LOST]) report_error("STATUS.SHADOW_LOST reads 0 after the overlap");
    if (value[STATUS_LOSS_SEQ +: 16] != expected)
      report_error($sformatf("LOSS_SEQ reads %04h after the overlap, expected %04h, %s on from %04h",
                             value[STATUS_LOSS_SEQ +: 16], expected, step_text, previous));
    overlap_detail = $sformatf("LOSS_SEQ %04h then %04h, expected %04h, %0d STATUS reads kept, %0d of them 0000 or 0001",
                               previous, value[STATUS_LOSS_SEQ +: 16], expected, overlap_seen.size(), power_on_reads);
    restore_filter();
  endtask

  // Another slave stretches its write data phase while the next address phase, to this block, waits on
  // the bus. The block may take that address phase only on the edge where hready is high again.
  task automatic write_behind_other_slave(logic [11:0] address, logic [31:0] value, int waits, logic [31:0] other_data);
    wait (!ahb_busy && request.size() == requests_served);
    @(posedge hclk);
    hsel   <= 1'b0;
    haddr  <= 12'h000;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize  <= 3'd2;
    @(posedge hclk);
    other_ready <= 1'b0;
    hwdata      <= other_data;
    hsel        <= 1'b1;
    haddr       <= address;
    repeat (waits) @(posedge hclk);
    other_ready <= 1'b1;
    @(posedge hclk);
    ahb_idle();
    hwdata <= value;
    do @(posedge hclk); while (!hreadyout);
  endtask

  task automatic test_filter();
    logic [33:0] line;
    logic [31:0] value;
    int          r [8];
    power_on();

    // the other slave's write data would clear SHADOW_LOST if the block took the address phase early
    subtest("address phase held by another slave's wait states");
    wait_clear_idle(value);
    write_behind_other_slave(REG_STATUS, 32'h0, 6, lost_clear_word(value[STATUS_LOSS_SEQ +: 16]));
    aon_cycles(6);
    read_status_bit(STATUS_SHADOW_LOST, 1'b1, "SHADOW_LOST after a write of 0 behind another slave", 1);
    subtest_done();

    subtest("FILTER_EN refused while SHADOW_LOST is set after power-on");
    set_filter(1'b1);
    r[0] = new_snoop(miss_line(set_in(0, 69)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    drain_all();
    clear_shadow_lost();
    read_status_bit(STATUS_FILTER_ON, 1'b0, "FILTER_ON", 1);
    subtest_done();

    subtest("filter off after reset: every snoop goes to the cluster");
    read_status_bit(STATUS_FILTER_ON, 1'b0, "FILTER_ON");
    line = line_of(set_in(2, 70), 24'h100001);
    void'(new_update(line, 3, ST_SC, OP_FILL));
    wait_quiet(20);
    for (int i = 0; i < 4; i++) r[i] = new_snoop(miss_line(set_in(i, 71)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    r[4] = new_snoop(line, SNP_SHARED, 1'b0, EXPECT_FORWARD);
    drain_all();
    subtest_done();

    subtest("enable changes: 0 to 1 turns on, 1 to 1 keeps, 0 turns off");
    set_filter(1'b1);
    for (int i = 0; i < 4; i++) r[i] = new_snoop(miss_line(set_in(i, 72)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_quiet(20);
    set_filter(1'b1);
    r[0] = new_snoop(miss_line(set_in(0, 73)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_quiet(20);
    set_filter(1'b0);
    r[0] = new_snoop(miss_line(set_in(1, 73)), SNP_SHARED, 1'b0, EXPECT_FORWARD);
    drain_all();
    set_filter(1'b1);
    r[0] = new_snoop(miss_line(set_in(2, 73)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_quiet(20);
    subtest_done();

    subtest("DVM and other opcodes always go to the cluster");
    r[0] = new_snoop(miss_line(set_in(0, 74)), SNP_DVM_OP, 1'b0, EXPECT_FORWARD);
    r[1] = new_snoop(miss_line(set_in(1, 74)), 5'h0e, 1'b0, EXPECT_FORWARD);
    r[2] = new_snoop(miss_line(set_in(2, 74)), 5'h1f, 1'b0, EXPECT_FORWARD);
    r[3] = new_snoop(miss_line(set_in(3, 74)), SNP_SHARED, 1'b1, EXPECT_ANSWER);
    drain_all();
    subtest_done();

    subtest("filter changes under traffic");
    stream_banks  = 4'b1111;
    stream_period = 1;
    stream_on     = 1'b1;
    for (int i = 0; i < 3; i++) begin
      cycles(200);
      set_filter(1'b0);
      cycles(200);
      set_filter(1'b1);
    end
    stream_on = 1'b0;
    drain_all();
    subtest_done();

    subtest("register map: narrow writes, unmapped addresses, status");
    reg_write(REG_CTRL, 32'h0, 3'd0);
    reg_write(REG_CTRL, 32'h0, 3'd1);
    read_expect(REG_CTRL, 32'h1, "CTRL after byte and halfword writes");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h00c : (i == 1) ? 12'h028 : (i == 2) ? 12'h02c : (i == 3) ? 12'h100 : (i == 4) ? 12'h7fc : 12'hffc;
      reg_write(address, 32'hffff_ffff);
      read_expect(address, 32'h0, $sformatf("unmapped address %03h", address));
    end
    reg_read(REG_STATUS, value);
    if (!value[STATUS_INIT_DONE] || value[STATUS_SHADOW_LOST] || value[STATUS_INJ_PENDING] || !value[STATUS_FILTER_ON] ||
        value[STATUS_WAKE_REQ] || value[STATUS_WAKE_ACK] || value[STATUS_CLUSTER_LIVE])
      report_error($sformatf("STATUS reads %08h on an idle block with the filter on", value));
    reg_write(REG_ECC_INJ, 32'h0000_0100);
    read_expect(REG_ECC_INJ, 32'h0000_0100, "ECC_INJ");
    read_status_bit(STATUS_INJ_PENDING, 1'b1, "INJ_PENDING", 1);
    cycles(80);
    inject_armed = 1'b1;
    inject_mask  = 32'h0000_0100;
    void'(new_update(line_of(set_in(0, 75), 24'h100002), 1, ST_SC, OP_FILL));
    wait_quiet(20);
    read_status_bit(STATUS_INJ_PENDING, 1'b0, "INJ_PENDING");
    read_expect(REG_ECC_INJ, 32'h0, "ECC_INJ after use");
    read_expect(REG_FILT_CNT, 32'(filtered_expected), "FILT_CNT");
    subtest_done();
    finish_run();
  endtask

  // WAKE GRANT EDGES
  // The grant rises at the third clk_aon edge after wake_ack, and the first SNP-out flit is on the port at the
  // tenth clk_ic edge after that one, or the eleventh when the first clk_ic edge misses the grant.
  localparam int GRANT_AON_EDGES  = 3;
  localparam int FIRST_FLIT_EDGES = 11;

  int     grant_edges_left = 0;      // clk_aon edges still to come before the grant's edge
  longint grant_edge_now   = -1;     // now at the grant's clk_aon edge

  always @(posedge clk_aon) begin
    if (grant_edges_left > 0) begin
      grant_edges_left--;
      if (grant_edges_left == 0) grant_edge_now = now;
    end
  end

  task automatic test_credits();
    logic [33:0] lines [16];
    int          r [64];
    int          sessions;
    int          answered;
    int          sent_before;
    int          forwarded;
    longint      last_answer;
    longint      start;
    longint      first_flit;
    longint      first_wait;
    bring_up(1'b1);

    subtest("RSP-out credits withheld: 15 responses, then back-pressure on SNP in");
    start = now;
    while (block_response_credits < 15) begin
      cycles(1);
      if (now - start > 200) give_up("the crossbar could not hand out 15 RSP-out credits");
    end
    crossbar_grant_budget = 0;
    for (int i = 0; i < 60; i++) r[i] = new_snoop(miss_line(set_in(i % 4, 80 + i)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    cycles(1500);
    answered = 0;
    for (int i = 0; i < 60; i++) if (rec[r[i]].answered) answered++;
    if (answered != 15) report_error($sformatf("%0d responses sent with 15 RSP-out credits", answered));
    if (tx_queue.size() == 0) report_error("SNP-in credits kept coming while RSP out was blocked");
    for (int i = 0; i < 10; i++) begin
      crossbar_grant_budget = 1;
      cycles(30);
    end
    answered = 0;
    for (int i = 0; i < 60; i++) if (rec[r[i]].answered) answered++;
    if (answered != 25) report_error($sformatf("%0d responses sent with 25 RSP-out credits", answered));
    crossbar_grant_budget = -1;
    for (int i = 0; i < 60; i++) wait_complete(r[i]);
    subtest_done();

    subtest("SNP-out credits withheld in a session, then granted one at a time");
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_of(set_in(i % 4, 150 + i), 24'h110000 + 24'(i));
      void'(new_update(lines[i], i, ST_UQ, OP_FILL));
    end
    wait_quiet(20);
    cluster_grant_budget = 0;
    for (int i = 0; i < 8; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    cycles(1000);
    for (int i = 0; i < 8; i++) if (rec[r[i]].forwarded) report_error("snoop sent to the cluster with no SNP-out credit");
    if (!wake_req || !wake_ack) report_error("no wake while snoops wait for the cluster");
    for (int i = 0; i < 8; i++) begin
      cluster_grant_budget = 1;
      cycles(60);
    end
    cluster_grant_budget = -1;
    for (int i = 0; i < 8; i++) wait_complete(r[i]);
    wait_rest();
    subtest_done();

    subtest("RSP-in credits held back while RSP out is blocked");
    for (int i = 0; i < 10; i++) begin
      lines[i] = line_of(set_in(i % 4, 160 + i), 24'h110010 + 24'(i));
      void'(new_update(lines[i], i % 8, ST_UQ, OP_FILL));
    end
    wait_quiet(20);
    crossbar_grant_budget = 0;
    for (int i = 0; i < 15; i++) r[i] = new_snoop(miss_line(set_in(i % 4, 170 + i)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_quiet(40);
    cluster_delay_min = 5;
    cluster_delay_max = 10;
    sent_before = cluster_responses_sent;
    for (int i = 15; i < 25; i++) r[i] = new_snoop(lines[i - 15], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    cycles(1500);
    forwarded = 0;
    for (int i = 15; i < 25; i++) if (rec[r[i]].forwarded) forwarded++;
    if (cluster_responses_sent - sent_before > 4)
      report_error($sformatf("the cluster sent %0d responses into a block whose RSP out is blocked", cluster_responses_sent - sent_before));
    if (wake_ack == 1'b0) report_error("the session ended while the cluster still owed responses");
    crossbar_grant_budget = -1;
    for (int i = 0; i < 25; i++) wait_complete(r[i]);
    wait_rest();
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done($sformatf("%0d forwarded, %0d answered while blocked", forwarded, cluster_responses_sent - sent_before));

    // DR5: responses to logged invalidations come back slowly
    subtest("slow cluster: wake_drained waits for the invalidation responses (DR5)");
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_of(set_in(i % 4, 180 + i), 24'h110020 + 24'(i));
      void'(new_update(lines[i], 7 - i, ST_SC, OP_FILL));
    end
    wait_quiet(20);
    for (int i = 0; i < 6; i++) r[i] = new_snoop(lines[i], SNP_SHARED, 1'b0, EXPECT_ANSWER);
    wait_quiet(20);
    cluster_delay_min = 400;
    cluster_delay_max = 500;
    pc_own_wake = 1'b1;
    start = now;
    while (!pc_cores_running) begin
      cycles(4);
      if (now - start > 12000) give_up("cores never released");
    end
    last_answer = 0;
    for (int i = 0; i < 6; i++) begin
      if (!rec[r[i]].inval_answered || longint'(rec[r[i]].inval_answered_at) > drained_rose_at)
        report_error($sformatf("wake_drained rose before the invalidation of %s was answered", describe(r[i])));
      if (longint'(rec[r[i]].inval_answered_at) > last_answer) last_answer = longint'(rec[r[i]].inval_answered_at);
    end
    pc_own_wake = 1'b0;
    wait_rest();
    cluster_delay_min = 4;
    cluster_delay_max = 40;
    subtest_done($sformatf("wake_drained rose %0d cycles after the last response", drained_rose_at - last_answer));

    subtest("held SNP-in credits and a burst after a long idle");
    cycles(500);
    if (crossbar_snoop_credits != 4) report_error($sformatf("crossbar holds %0d SNP-in credits on an idle block", crossbar_snoop_credits));
    for (int i = 0; i < 4; i++) r[i] = new_snoop(miss_line(set_in(i, 190)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
    for (int i = 0; i < 4; i++) wait_observed(r[i]);
    if (rec[r[3]].arrival != rec[r[0]].arrival + 3) report_error("the four held credits did not carry a back-to-back burst");
    subtest_done();

    // M6: the queue drains and a snoop for the cluster follows at once. The cluster has two places, so a
    // credit that the block dropped while its request was low is never granted again.
    subtest("request_pulse");
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_of(set_in(i, 196), 24'h110030 + 24'(i));
      void'(new_update(lines[i], i + 1, ST_UQ, OP_FILL));
    end
    wait_quiet(20);
    cluster_buffer       = 2;
    cluster_grant_budget = 0;
    sessions = pc_sessions;
    r[0] = new_snoop(lines[0], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    start = now;
    while (pc_state != PC_GRANTED) begin
      cycles(1);
      if (now - start > 4000) give_up("no session for the first snoop");
    end
    grant_edge_now   = -1;
    grant_edges_left = GRANT_AON_EDGES;
    cycles(20);

    // The credits are granted just after a clk_aon edge, so the request drops and returns between two edges.
    @(posedge clk_aon);
    cycles(2);
    cluster_grant_budget = 2;
    start = now;
    while (!rec[r[0]].forwarded) begin
      cycles(1);
      if (!rec[r[0]].forwarded && grant_edge_now >= 0 && now - grant_edge_now > FIRST_FLIT_EDGES)
        give_up($sformatf("first snoop not sent on its credit by clk_ic edge %0d after the grant's clk_aon edge",
                          FIRST_FLIT_EDGES));
    end
    if (grant_edge_now < 0)
      report_error($sformatf("first snoop sent before clk_aon edge %0d after wake_ack", GRANT_AON_EDGES));
    else if (longint'(rec[r[0]].forwarded_at) - grant_edge_now > FIRST_FLIT_EDGES)
      report_error($sformatf("first snoop sent at clk_ic edge %0d after the grant's clk_aon edge, over %0d",
                             longint'(rec[r[0]].forwarded_at) - grant_edge_now, FIRST_FLIT_EDGES));
    first_flit = longint'(rec[r[0]].forwarded_at) - grant_edge_now;
    first_wait = longint'(rec[r[0]].forwarded_at) - start;
    r[1] = new_snoop(lines[1], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    start = now;
    while (!rec[r[1]].forwarded && now - start < 300) cycles(1);
    if (!rec[r[1]].forwarded)
      report_error("snoop that followed the drained queue was not sent on the credit the block kept");
    else if (pc_sessions != sessions + 1 || pc_state != PC_GRANTED)
      report_error("snoop that followed the drained queue went out in a later session");
    cluster_grant_budget = -1;
    cluster_buffer       = 15;
    wait_complete(r[0]);
    wait_complete(r[1]);
    wait_rest();
    subtest_done($sformatf("first sent %0d cycles after its credits, at clk_ic edge %0d after the grant; second sent %0d cycles after the first",
                           first_wait, first_flit, longint'(rec[r[1]].forwarded_at) - longint'(rec[r[0]].forwarded_at)));

    // M6: the request rises again before the session ends, and the next session grants nothing at first
    subtest("request_across_session_end");
    pc_release_hold = 1'b1;
    r[2] = new_snoop(lines[2], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    start = now;
    while (pc_state != PC_RELEASING) begin
      cycles(1);
      if (now - start > 6000) give_up("wake_req did not fall after the queue drained");
    end
    cluster_grant_budget = 0;
    sessions = pc_sessions;
    r[3] = new_snoop(lines[3], SNP_SHARED, 1'b0, EXPECT_FORWARD);
    cycles(100);
    pc_release_hold = 1'b0;
    start = now;
    while (pc_sessions == sessions) begin
      cycles(1);
      if (now - start > 6000) give_up("no new session for the request held across the end of the last one");
    end
    cycles(300);
    if (rec[r[3]].forwarded) report_error("snoop sent in the new session before the cluster granted a credit");
    cluster_grant_budget = -1;
    wait_complete(r[2]);
    wait_complete(r[3]);
    wait_rest();
    subtest_done();
    finish_run();
  endtask

  task automatic test_updates();
    logic [9:0]  set;
    logic [33:0] line_l;
    logic [33:0] line_m;
    logic [33:0] line_a;
    logic [33:0] line_b;
    logic [33:0] line_c;
    logic [33:0] line_d;
    logic [33:0] line_f;
    logic [33:0] line_g;
    logic [33:0] line_h;
    bring_up(1'b1);

    subtest("two ways holding one tag go to the cluster");
    line_l = line_of(set_in(0, 90), 24'h120001);
    line_m = line_of(set_in(1, 90), 24'h120002);
    void'(new_update(line_l, 1, ST_SC, OP_FILL));
    void'(new_update(line_l, 6, ST_SC, OP_FILL));
    void'(new_update(line_m, 2, ST_SC, OP_FILL));
    void'(new_update(line_m, 3, ST_SC, OP_FILL));
    wait_quiet(20);
    void'(new_snoop(line_l, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    void'(new_snoop(line_m, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    drain_all();
    void'(new_update(line_of(set_in(0, 90), 24'h120003), 1, ST_I, OP_EVICT));
    void'(new_update(line_l, 6, ST_I, OP_EVICT));
    wait_quiet(20);
    void'(new_snoop(line_l, SNP_SHARED, 1'b0, EXPECT_ANSWER));
    drain_all();
    subtest_done();

    subtest("downgrade, upgrade and eviction change only a matching way");
    set    = set_in(2, 91);
    line_a = line_of(set, 24'h120010);
    line_b = line_of(set, 24'h120011);
    void'(new_update(line_a, 2, ST_UQ, OP_FILL));
    void'(new_update(line_b, 3, ST_UQ, OP_FILL));
    void'(new_update(line_a, 3, ST_SC, OP_DOWNGRADE));
    wait_quiet(20);
    void'(new_snoop(line_b, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    void'(new_snoop(line_a, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    drain_all();
    void'(new_update(line_a, 2, ST_SC, OP_DOWNGRADE));
    wait_quiet(20);
    void'(new_snoop(line_a, SNP_SHARED, 1'b0, EXPECT_ANSWER));
    drain_all();

    set    = set_in(3, 92);
    line_c = line_of(set, 24'h120020);
    line_d = line_of(set, 24'h120021);
    void'(new_update(line_c, 4, ST_SC, OP_FILL));
    void'(new_update(line_d, 5, ST_SC, OP_FILL));
    void'(new_update(line_c, 5, ST_UQ, OP_UPGRADE));
    void'(new_update(line_c, 4, ST_UQ, OP_UPGRADE));
    wait_quiet(20);
    void'(new_snoop(line_d, SNP_SHARED, 1'b0, EXPECT_ANSWER));
    void'(new_snoop(line_c, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    drain_all();
    void'(new_update(line_of(set, 24'h120022), 4, ST_I, OP_EVICT));
    wait_quiet(20);
    void'(new_snoop(line_c, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    drain_all();
    void'(new_update(line_c, 4, ST_I, OP_EVICT));
    wait_quiet(20);
    void'(new_snoop(line_c, SNP_SHARED, 1'b0, EXPECT_ANSWER));
    drain_all();
    subtest_done();

    subtest("SharedDirty, RetToSrc and a fill over a valid way");
    set    = set_in(0, 93);
    line_f = line_of(set, 24'h120030);
    line_g = line_of(set, 24'h120031);
    line_h = line_of(set, 24'h120032);
    void'(new_update(line_f, 7, ST_SD, OP_FILL));
    void'(new_update(line_g, 0, ST_SC, OP_FILL));
    wait_quiet(20);
    void'(new_snoop(line_f, SNP_SHARED, 1'b0, EXPECT_FORWARD));
    void'(new_snoop(line_g, SNP_SHARED, 1'b1, EXPECT_FORWARD));
    drain_all();
    void'(new_update(line_h, 0, ST_SC, OP_FILL));
    wait_quiet(20);
    void'(new_snoop(line_g, SNP_SHARED, 1'b0, EXPECT_ANSWER));
    void'(new_snoop(line_h, SNP_SHARED, 1'b0, EXPECT_ANSWER));
    drain_all();
    subtest_done();
    finish_run();
  endtask

  task automatic test_random(int seed);
    longint stop_at;
    int     event_roll;
    bring_up(1'b1);
    random_setup(seed);
    if (seed % 3 == 0) begin
      random_snoop_permille  = 700;
      random_update_permille = 250;
      cluster_delay_min      = 1;
      cluster_delay_max      = 30;
      cluster_data_percent   = 50;
    end else if (seed % 3 == 2) begin
      random_snoop_permille  = 900;
      random_update_permille = 450;
      cluster_delay_min      = 10;
      cluster_delay_max      = 120;
      cluster_data_percent   = 25;
      cluster_buffer         = 6;
    end else begin
      random_snoop_permille  = 600;
      random_update_permille = 300;
      cluster_delay_min      = 2;
      cluster_delay_max      = 80;
      cluster_data_percent   = 10;
    end

    subtest($sformatf("random mixed traffic, seed %0d", seed));
    random_on = 1'b1;
    stop_at = now + 12000;
    while (now < stop_at) begin
      cycles(100 + below(400));
      event_roll = below(100);
      if (event_roll < ((seed % 3 == 0) ? 40 : 20)) begin
        pc_own_wake = !pc_own_wake;
      end else if (event_roll < 35) begin
        crossbar_grant_budget = 0;
        cycles(50 + below(250));
        crossbar_grant_budget = -1;
      end else if (event_roll < 50) begin
        cluster_grant_budget = 0;
        cycles(50 + below(250));
        cluster_grant_budget = -1;
      end else if (event_roll < 56 && seed % 3 == 2) begin
        set_filter(1'b0);
        cycles(100 + below(200));
        set_filter(1'b1);
      end
    end
    random_on   = 1'b0;
    pc_own_wake = 1'b0;
    subtest_done($sformatf("%0d snoops, %0d updates sent", record_count, update_count));
    finish_run();
  endtask

  // RUN SELECTION
  // Each test has its own process, which keeps every generated coroutine to a size the C++ compiler handles quickly.
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    if (test_name != "workload" && test_name != "latency" && test_name != "ordering" && test_name != "queue" &&
        test_name != "ecc" && test_name != "resets" && test_name != "filter" && test_name != "credits" &&
        test_name != "updates" && test_name != "random")
      give_up($sformatf("unknown test %s", test_name));
  end

  initial begin #1; if (test_name == "workload") test_workload(); end
  initial begin #1; if (test_name == "latency") test_latency(); end
  initial begin #1; if (test_name == "ordering") test_ordering(); end
  initial begin #1; if (test_name == "queue") test_queue(); end
  initial begin #1; if (test_name == "ecc") test_ecc(); end
  initial begin #1; if (test_name == "resets") test_resets(); end
  initial begin #1; if (test_name == "filter") test_filter(); end
  initial begin #1; if (test_name == "credits") test_credits(); end
  initial begin #1; if (test_name == "updates") test_updates(); end
  initial begin #1; if (test_name == "random") test_random(seed); end

  // Every run ends well inside this, whether or not the block answers.
  initial begin
    #300us;
    give_up("watchdog, 300 us of simulated time");
  end
