  // FIELD CODES
  localparam logic [1:0] ST_I  = 2'd0;
  localparam logic [1:0] ST_SC = 2'd1;
  localparam logic [1:0] ST_SD = 2'd2;
  localparam logic [1:0] ST_UQ = 2'd3;

  localparam logic [1:0] OP_FILL      = 2'd0;
  localparam logic [1:0] OP_UPGRADE   = 2'd1;
  localparam logic [1:0] OP_DOWNGRADE = 2'd2;
  localparam logic [1:0] OP_EVICT     = 2'd3;

  localparam logic [4:0] SNP_SHARED        = 5'h01;
  localparam logic [4:0] SNP_CLEAN         = 5'h02;
  localparam logic [4:0] SNP_ONCE          = 5'h03;
  localparam logic [4:0] SNP_UNIQUE        = 5'h07;
  localparam logic [4:0] SNP_CLEAN_INVALID = 5'h09;
  localparam logic [4:0] SNP_MAKE_INVALID  = 5'h0A;
  localparam logic [4:0] SNP_DVM_OP        = 5'h0D;
  localparam logic [4:0] SNP_RESP          = 5'h01;

  localparam logic [1:0] ERR_NONE = 2'd0;
  localparam logic [1:0] ERR_CE   = 2'd1;
  localparam logic [1:0] ERR_UE   = 2'd2;

  // lookup classes and outcomes, used as bit positions of a set
  localparam int CLASS_MISS    = 0;
  localparam int CLASS_CLEAN   = 1;
  localparam int CLASS_CLUSTER = 2;
  localparam int OUT_ANSWER    = 0;
  localparam int OUT_LOGGED    = 1;
  localparam int OUT_FORWARD   = 2;

  localparam logic [1:0] EXPECT_ANY     = 2'd0;
  localparam logic [1:0] EXPECT_ANSWER  = 2'd1;
  localparam logic [1:0] EXPECT_FORWARD = 2'd2;

  localparam logic [1:0] LOG_NONE     = 2'd0;
  localparam logic [1:0] LOG_MAYBE    = 2'd1;
  localparam logic [1:0] LOG_DEFINITE = 2'd2;

  // possible values of a condition: bit 0 "can be 0", bit 1 "can be 1"
  localparam logic [1:0] ONLY_0 = 2'b01;
  localparam logic [1:0] ONLY_1 = 2'b10;
  localparam logic [1:0] EITHER = 2'b11;

  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // RUN STATE
  longint now        = 0;
  int     errors     = 0;
  string  test_name  = "";
  logic [63:0] prng  = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", now, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void give_up(string text);
    if (credits_outside_session > 0)
      text = {text, $sformatf(", after %0d RSP-in credits were granted outside a link session", credits_outside_session)};
    $display("BENCH FAIL: %s (test %s, cycle %0d)", text, test_name, now);
    $finish;
  endfunction

  // SEC-DED
  function automatic logic [31:0] ecc_encode(logic [25:0] data);
    logic [4:0]  check;
    logic [31:0] word;
    int          k;
    check = '0;
    k = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[k]) check = check ^ 5'(position);
        k++;
      end
    end
    word = {1'b0, check, data};
    word[31] = ^word[30:0];
    return word;
  endfunction

  // {parity mismatch, syndrome}, as ECC_LOG reports it
  function automatic logic [5:0] ecc_syndrome(logic [31:0] word);
    logic [31:0] clean;
    clean = ecc_encode(word[25:0]);
    return {^word, clean[30:26] ^ word[30:26]};
  endfunction

  // FLIT FIELDS
  function automatic logic [33:0] line_of(logic [9:0] set, logic [23:0] tag);
    return {tag, set};
  endfunction

  function automatic logic [9:0] set_in(int bank, int row);
    return {8'(row), 2'(bank)};
  endfunction

  function automatic logic [33:0] flit_line(logic [95:0] flit);
    return flit[66:33];
  endfunction

  function automatic logic [14:0] snoop_key(logic [95:0] flit);
    return {flit[17:11], flit[25:18]};
  endfunction

  function automatic logic [14:0] response_key(logic [55:0] flit);
    return {flit[10:4], flit[25:18]};
  endfunction

  function automatic bit data_snoop(logic [4:0] opcode);
    return opcode >= 5'h01 && opcode <= 5'h0C;
  endfunction

  function automatic logic [55:0] own_response(logic [95:0] snoop);
    logic [55:0] flit;
    flit = '0;
    flit[3:0]   = snoop[3:0];
    flit[10:4]  = snoop[17:11];
    flit[17:11] = CLUSTER_NID;
    flit[25:18] = snoop[25:18];
    flit[30:26] = SNP_RESP;
    return flit;
  endfunction

  // TraceTag and reserved bits go out as 0
  function automatic logic [95:0] replayed_snoop(logic [95:0] snoop);
    logic [95:0] flit;
    flit = '0;
    flit[3:0]   = snoop[3:0];
    flit[10:4]  = CLUSTER_NID;
    flit[69:11] = snoop[69:11];
    return flit;
  endfunction

  // SHADOW OF THE TAG STORE
  typedef struct packed {
    logic [23:0] tag;
    logic [1:0]  state;
  } way_t;

  way_t       shadow     [1024][8];
  logic [1:0] way_error  [1024][8];
  logic       way_unsure [1024][8];   // a clear may or may not have landed

  function automatic void clear_shadow();
    for (int set = 0; set < 1024; set++) begin
      for (int way = 0; way < 8; way++) begin
        shadow[set][way]     = '0;
        way_error[set][way]  = ERR_NONE;
        way_unsure[set][way] = 1'b0;
      end
    end
  endfunction

  // an RMW writes the other ways of its row back corrected
  function automatic void correct_row(logic [9:0] set, int way);
    for (int other = (way / 4) * 4; other < (way / 4) * 4 + 4; other++) begin
      if (other != way && way_error[set][other] == ERR_CE) way_error[set][other] = ERR_NONE;
    end
  endfunction

  // UPDATES
  logic [47:0] update_data        [MAX_UPDATES];
  longint      update_not_before  [MAX_UPDATES];
  longint      update_accepted_at [MAX_UPDATES];
  int          update_count = 0;
  int          update_queue [$];
  int          update_background [$];

  logic        inject_armed = 1'b0;
  logic [31:0] inject_mask  = '0;
  int          inject_update = -1;

  function automatic int make_update(logic [33:0] line, int way, logic [1:0] state, logic [1:0] op,
                                     longint not_before);
    int u;
    if (update_count >= MAX_UPDATES) give_up("update table full");
    u = update_count++;
    update_data[u]        = {7'b0, op, state, 3'(way), line};
    update_not_before[u]  = not_before;
    update_accepted_at[u] = -1;
    return u;
  endfunction

  function automatic int new_update(logic [33:0] line, int way, logic [1:0] state, logic [1:0] op,
                                    longint not_before = 0);
    int u;
    u = make_update(line, way, state, op, not_before);
    update_queue.push_back(u);
    return u;
  endfunction

  function automatic void apply_update(int u);
    logic [47:0] data;
    logic [9:0]  set;
    logic [23:0] tag;
    int          way;
    logic [1:0]  state;
    data  = update_data[u];
    set   = data[9:0];
    tag   = data[33:10];
    way   = int'(data[36:34]);
    state = data[38:37];
    case (data[40:39])
      OP_FILL: begin
        shadow[set][way]     = '{tag: tag, state: state};
        way_error[set][way]  = ERR_NONE;
        way_unsure[set][way] = 1'b0;
      end
      OP_UPGRADE, OP_DOWNGRADE: begin
        if (way_error[set][way] != ERR_UE && shadow[set][way].state != ST_I && shadow[set][way].tag == tag)
          shadow[set][way].state = state;
      end
      default: begin
        if (way_error[set][way] != ERR_UE && shadow[set][way].tag == tag) begin
          shadow[set][way].state = ST_I;
          way_unsure[set][way]   = 1'b0;
        end
      end
    endcase

    if (inject_armed) begin
      inject_armed  = 1'b0;
      inject_update = u;
      way_error[set][way] = ($countones(inject_mask) == 1) ? ERR_CE : ERR_UE;
    end
    correct_row(set, way);
  endfunction

  // the lookup result for every combination of unsure ways
  function automatic logic [2:0] lookup_classes(logic [9:0] set, logic [23:0] tag, logic ret_to_src,
                                                output logic [2:0] clean_way);
    logic [2:0] classes;
    logic [7:0] unsure;
    classes   = '0;
    unsure    = '0;
    clean_way = '0;
    for (int way = 0; way < 8; way++) unsure[way] = way_unsure[set][way];
    for (int combo = 0; combo < 256; combo++) begin
      int         hits;
      logic       uncorrectable;
      logic [1:0] hit_state;
      int         hit_way;
      if ((8'(combo) & ~unsure) != 0) continue;
      hits          = 0;
      uncorrectable = 1'b0;
      hit_state     = ST_I;
      hit_way       = 0;
      for (int way = 0; way < 8; way++) begin
        if (way_error[set][way] == ERR_UE) begin
          uncorrectable = 1'b1;
        end else if (!combo[way] && shadow[set][way].state != ST_I && shadow[set][way].tag == tag) begin
          hits++;
          hit_state = shadow[set][way].state;
          hit_way   = way;
        end
      end
      if (uncorrectable || hits > 1) begin
        classes[CLASS_CLUSTER] = 1'b1;
      end else if (hits == 0) begin
        classes[CLASS_MISS] = 1'b1;
      end else if (hit_state != ST_SC || ret_to_src) begin
        classes[CLASS_CLUSTER] = 1'b1;
      end else begin
        classes[CLASS_CLEAN] = 1'b1;
        clean_way = 3'(hit_way);
      end
    end
    return classes;
  endfunction

  // lookup outcome over every value the conditions can take
  function automatic logic [2:0] outcome_set(logic [2:0] classes, logic [1:0] filter, logic [1:0] online,
                                             logic [1:0] match, bit data);
    logic [2:0] result;
    result = '0;
    for (int f = 0; f < 2; f++) begin
      for (int o = 0; o < 2; o++) begin
        for (int m = 0; m < 2; m++) begin
          for (int c = 0; c < 3; c++) begin
            if (!filter[f] || !online[o] || !match[m] || !classes[c]) continue;
            if (f == 0 || !data || m == 1 || c == CLASS_CLUSTER) result[OUT_FORWARD] = 1'b1;
            else if (c == CLASS_MISS) result[OUT_ANSWER] = 1'b1;
            else if (o == 1) result[OUT_FORWARD] = 1'b1;
            else result[OUT_LOGGED] = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  // CONDITION HISTORIES
  longint live_changed_at [$];
  logic   live_changed_to [$];

  // The block sees cluster_live through a synchronizer, so a change within a few cycles of a window leaves it open.
  function automatic logic [1:0] online_over(longint first, longint last);
    logic value;
    value = 1'b0;
    foreach (live_changed_at[i]) begin
      if (live_changed_at[i] + 4 < first) value = live_changed_to[i];
      else if (live_changed_at[i] <= last) return EITHER;
    end
    return value ? ONLY_1 : ONLY_0;
  endfunction

  longint filter_window_from  [$];
  longint filter_window_to    [$];
  logic   filter_window_value [$];

  function automatic int open_filter_window();
    filter_window_from.push_back(now);
    filter_window_to.push_back(FOREVER);
    filter_window_value.push_back(1'b0);
    return filter_window_from.size() - 1;
  endfunction

  function automatic void close_filter_window(int index, logic value, int margin);
    filter_window_to[index]    = now + margin;
    filter_window_value[index] = value;
  endfunction

  // A snoop whose window overlaps a change of FILTER_EN may see either value.
  function automatic logic [1:0] filter_over(longint first, longint last);
    logic value;
    value = 1'b0;
    foreach (filter_window_from[i]) begin
      if (filter_window_to[i] < first) value = filter_window_value[i];
      else if (filter_window_from[i] <= last) return EITHER;
    end
    return value ? ONLY_1 : ONLY_0;
  endfunction

  // SNOOP RECORDS
  typedef struct packed {
    logic [95:0] flit;
    logic [63:0] arrival;
    logic [63:0] not_before;
    logic [31:0] after_update;     // update index plus one
    logic [31:0] then_update;      // update index plus one, offered in the cycle after arrival
    logic [15:0] after_gap;
    logic [31:0] order;            // arrival order
    logic [63:0] done_at;
    logic [63:0] forwarded_at;
    logic [63:0] inval_at;
    logic [63:0] inval_answered_at;
    logic [55:0] cluster_flit;
    logic [15:0] epoch;
    logic [2:0]  classes;
    logic [2:0]  clean_way;
    logic [1:0]  log;
    logic [1:0]  wanted;
    logic        sent;
    logic        answered;
    logic        forwarded;
    logic        cluster_answered;
    logic        passed;
    logic        complete;
    logic        inval_sent;
    logic        inval_answered;
    logic        stale;
    logic        must_pass;        // stale, but its cluster answer came after the reset
    logic        reported;
  } record_t;

  record_t rec [MAX_RECORDS];
  int      record_count     = 0;
  int      arrival_count    = 0;
  int      epoch            = 0;
  int      last_sent_order  = -1;
  int      inval_count      = 0;
  longint  filtered_expected = 0;
  int      open_outcomes    = 0;     // snoops for which either outcome was allowed
  longint  last_event_at    = 0;
  int      key_owner [32768];
  int      open_records [$];
  int      tx_queue [$];
  int      tx_background [$];
  int      transaction_next [8];

  localparam logic [6:0] HOME_NODES [6] = '{7'h01, 7'h02, 7'h05, 7'h0A, 7'h13, 7'h3C};

  initial begin
    foreach (key_owner[i]) key_owner[i] = -1;
    foreach (transaction_next[i]) transaction_next[i] = 0;
  end

  initial begin
    for (int r = 0; r < MAX_RECORDS; r++) rec[r] = '0;
  end

  // kept small, because every call is expanded in place
  function automatic int new_record(logic [33:0] line, logic [4:0] opcode, logic ret_to_src, logic [1:0] wanted);
    int r;
    if (record_count >= MAX_RECORDS) give_up("record table full");
    r = record_count++;
    rec[r].flit[66:33] = line;
    rec[r].flit[30:26] = opcode;
    rec[r].flit[69]    = ret_to_src;
    rec[r].wanted      = wanted;
    return r;
  endfunction

  // a free (SrcID, TxnID) pair and random values in the fields that the block must carry or ignore
  int records_built = 0;

  function automatic void build_records();
    while (records_built < record_count) begin
      int          r;
      int          node;
      logic [14:0] key;
      logic [95:0] noise;
      r = records_built++;
      key = '0;
      for (int attempt = 0; attempt < 4096; attempt++) begin
        node = below(6);
        key  = {HOME_NODES[node], 8'(transaction_next[node])};
        transaction_next[node] = (transaction_next[node] + 1) % 256;
        if (key_owner[key] < 0) break;
        if (attempt == 4095) give_up("no free TxnID");
      end
      key_owner[key] = r;
      noise = {random32(), random32(), random32()};
      rec[r].flit[3:0]   = noise[3:0];
      rec[r].flit[10:4]  = noise[10:4];
      rec[r].flit[17:11] = key[14:8];
      rec[r].flit[25:18] = key[7:0];
      rec[r].flit[32:31] = noise[32:31];
      rec[r].flit[68:67] = noise[68:67];
      rec[r].flit[95:70] = noise[95:70];
    end
  endfunction

  function automatic int new_snoop(logic [33:0] line, logic [4:0] opcode = SNP_SHARED, logic ret_to_src = 1'b0,
                                   logic [1:0] wanted = EXPECT_ANY);
    int r;
    r = new_record(line, opcode, ret_to_src, wanted);
    tx_queue.push_back(r);
    return r;
  endfunction

  // sent exactly gap cycles after the update is accepted
  function automatic int snoop_after(int u, int gap, logic [33:0] line, logic [4:0] opcode = SNP_SHARED,
                                     logic [1:0] wanted = EXPECT_ANY);
    int r;
    r = new_snoop(line, opcode, 1'b0, wanted);
    rec[r].after_update = 32'(u + 1);
    rec[r].after_gap    = 16'(gap);
    return r;
  endfunction

  function automatic int background_snoop(logic [33:0] line, logic [4:0] opcode = SNP_SHARED);
    int r;
    r = new_record(line, opcode, 1'b0, EXPECT_ANY);
    tx_background.push_back(r);
    return r;
  endfunction

  // Fills never use a tag with FF in its top byte, so these lines always miss.
  function automatic logic [33:0] miss_line(logic [9:0] set);
    logic [31:0] value;
    value = random32();
    return {8'hff, value[15:0], set};
  endfunction

  function automatic logic [33:0] fresh_line(logic [9:0] set);
    logic [31:0] value;
    value = random32();
    return {value[23:0] % 24'hff0000, set};
  endfunction

  function automatic string describe(int r);
    logic [95:0] flit;
    flit = rec[r].flit;
    return $sformatf("snoop src %02h txn %02h op %02h line %09h (set %0d) arrived %0d",
                     flit[17:11], flit[25:18], flit[30:26], flit[66:33], flit[42:33], rec[r].arrival);
  endfunction

  function automatic string outcome_text(logic [2:0] outcomes);
    string text;
    text = "";
    if (outcomes[OUT_ANSWER]) text = {text, " answer"};
    if (outcomes[OUT_LOGGED]) text = {text, " answer-and-log"};
    if (outcomes[OUT_FORWARD]) text = {text, " forward"};
    return (text == "") ? " none" : text;
  endfunction

  // A snoop matches the queue if an older snoop to its line holds an entry when it reaches stage Q.
  // The exact cycle of Q is not visible, so an entry that left during the window counts either way.
  function automatic logic [1:0] match_over(int r, bit as_forward);
    logic        must;
    logic        may;
    logic [33:0] line;
    must = 1'b0;
    may  = 1'b0;
    line = flit_line(rec[r].flit);
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (e == r || rec[e].stale || !rec[e].sent || rec[e].order >= rec[r].order) continue;
      if (flit_line(rec[e].flit) != line) continue;
      if (!rec[e].answered && !rec[e].forwarded) begin
        if (as_forward) may = 1'b1;
        else must = 1'b1;
      end else if (rec[e].forwarded) begin
        if (rec[e].forwarded_at > rec[r].arrival) may = 1'b1;
      end else if (rec[e].log != LOG_NONE) begin
        if (!rec[e].inval_sent) begin
          if (rec[e].log == LOG_DEFINITE && !as_forward) must = 1'b1;
          else may = 1'b1;
        end else if (rec[e].inval_at > rec[r].arrival) begin
          may = 1'b1;
        end
      end
    end
    return must ? ONLY_1 : (may ? EITHER : ONLY_0);
  endfunction

  function automatic logic [2:0] allowed_outcomes(int r, bit as_forward, output string why);
    logic [1:0] filter;
    logic [1:0] online;
    logic [1:0] match;
    filter = filter_over(rec[r].arrival, now);
    online = online_over(rec[r].arrival, now);
    match  = match_over(r, as_forward);
    why = $sformatf("classes %03b filter %02b online %02b queued %02b", rec[r].classes, filter, online, match);
    return outcome_set(rec[r].classes, filter, online, match, data_snoop(rec[r].flit[30:26]));
  endfunction

  // CLEARS
  function automatic void apply_clear(int r);
    logic [33:0] line;
    logic [9:0]  set;
    int          way;
    line = flit_line(rec[r].flit);
    set  = line[9:0];
    way  = int'(rec[r].clean_way);
    if (shadow[set][way].state != ST_I && shadow[set][way].tag == line[33:10] && way_error[set][way] != ERR_UE)
      shadow[set][way].state = ST_I;
    way_unsure[set][way] = 1'b0;
    correct_row(set, way);
  endfunction

  function automatic void finish_record(int r);
    rec[r].complete = 1'b1;
    if (key_owner[snoop_key(rec[r].flit)] == r) key_owner[snoop_key(rec[r].flit)] = -1;
  endfunction

  // OBSERVATIONS
  function automatic void snoop_arrived(int r);
    logic [33:0] line;
    logic [2:0]  way;
    line = flit_line(rec[r].flit);
    rec[r].sent    = 1'b1;
    rec[r].arrival = now;
    rec[r].order   = 32'(arrival_count++);
    rec[r].epoch   = 16'(epoch);
    rec[r].classes = lookup_classes(line[9:0], line[33:10], rec[r].flit[69], way);
    rec[r].clean_way = way;
    open_records.push_back(r);
    last_event_at = now;
    if (rec[r].then_update != 0) update_not_before[int'(rec[r].then_update) - 1] = now + 1;
  endfunction

  // an update accepted in the snoop's own cycle may or may not be seen
  function automatic void snoop_also_sees(int r);
    logic [33:0] line;
    logic [2:0]  classes;
    logic [2:0]  way;
    line = flit_line(rec[r].flit);
    classes = lookup_classes(line[9:0], line[33:10], rec[r].flit[69], way);
    if (classes[CLASS_CLEAN]) rec[r].clean_way = way;
    rec[r].classes = rec[r].classes | classes;
  endfunction

  function automatic void own_response_seen(int r, logic [55:0] flit);
    logic [2:0] allowed;
    string      why;
    if (flit != own_response(rec[r].flit))
      report_error($sformatf("own response fields %014h, expected %014h for %s", flit, own_response(rec[r].flit), describe(r)));
    if (rec[r].answered || rec[r].forwarded) begin
      report_error($sformatf("second answer to %s", describe(r)));
      return;
    end
    allowed = allowed_outcomes(r, 1'b0, why);
    if (rec[r].wanted == EXPECT_FORWARD)
      report_error($sformatf("answered by the block, the test expects it forwarded: %s", describe(r)));
    else if (allowed[OUT_ANSWER] == 1'b0 && allowed[OUT_LOGGED] == 1'b0)
      report_error($sformatf("answered by the block, allowed%s (%s): %s", outcome_text(allowed), why, describe(r)));

    if (allowed[OUT_FORWARD]) open_outcomes++;
    rec[r].answered = 1'b1;
    rec[r].done_at  = now;
    filtered_expected++;
    if (allowed[OUT_LOGGED] && !allowed[OUT_ANSWER]) begin
      rec[r].log = LOG_DEFINITE;
      apply_clear(r);
    end else if (allowed[OUT_LOGGED]) begin
      logic [33:0] line;
      line = flit_line(rec[r].flit);
      rec[r].log = LOG_MAYBE;
      way_unsure[line[9:0]][rec[r].clean_way] = 1'b1;
    end
    finish_record(r);
  endfunction

  function automatic void check_queue_order(int r, string what);
    if (int'(rec[r].order) < last_sent_order)
      report_error($sformatf("%s left the replay queue after a younger entry: %s", what, describe(r)));
    else
      last_sent_order = int'(rec[r].order);
  endfunction

  function automatic void forwarded_seen(int r, logic [95:0] flit);
    logic [2:0] allowed;
    string      why;
    if (flit != replayed_snoop(rec[r].flit))
      report_error($sformatf("SNP out fields %024h, expected %024h for %s", flit, replayed_snoop(rec[r].flit), describe(r)));
    if (rec[r].answered || rec[r].forwarded) begin
      report_error($sformatf("snoop reached the cluster after it was answered or sent: %s", describe(r)));
      return;
    end
    allowed = allowed_outcomes(r, 1'b1, why);
    if (rec[r].wanted == EXPECT_ANSWER)
      report_error($sformatf("forwarded to the cluster, the test expects an answer: %s", describe(r)));
    else if (!allowed[OUT_FORWARD])
      report_error($sformatf("forwarded to the cluster, allowed%s (%s): %s", outcome_text(allowed), why, describe(r)));
    if (allowed[OUT_ANSWER] || allowed[OUT_LOGGED]) open_outcomes++;
    rec[r].forwarded    = 1'b1;
    rec[r].forwarded_at = now;
    check_queue_order(r, "snoop");
  endfunction

  function automatic logic [95:0] own_invalidation(int r, int count);
    logic [95:0] flit;
    flit = '0;
    flit[3:0]   = rec[r].flit[3:0];
    flit[10:4]  = CLUSTER_NID;
    flit[17:11] = PROXY_NID;
    flit[25:18] = 8'(count);
    flit[30:26] = SNP_MAKE_INVALID;
    flit[66:33] = flit_line(rec[r].flit);
    flit[67]    = rec[r].flit[67];
    return flit;
  endfunction

  function automatic int invalidation_seen(logic [95:0] flit);
    logic [33:0] line;
    int          found;
    int          count;
    line  = flit_line(flit);
    count = inval_count++;

    found = -1;
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (rec[e].stale || !rec[e].answered || rec[e].log == LOG_NONE || rec[e].inval_sent) continue;
      if (flit_line(rec[e].flit) != line) continue;
      if (found < 0 || rec[e].order < rec[found].order) found = e;
    end
    if (found < 0) begin
      report_error($sformatf("SnpMakeInvalid for line %09h that no answered snoop logged", line));
      return -1;
    end
    if (flit != own_invalidation(found, count))
      report_error($sformatf("own invalidation fields %024h, expected %024h for %s", flit, own_invalidation(found, count),
                             describe(found)));
    if (rec[found].log == LOG_MAYBE) begin
      rec[found].log = LOG_DEFINITE;
      apply_clear(found);
    end
    rec[found].inval_sent = 1'b1;
    rec[found].inval_at   = now;
    check_queue_order(found, "logged invalidation");
    return found;
  endfunction

  // LIST UPKEEP
  function automatic void prune_records();
    longint oldest;
    int     kept [$];
    oldest = FOREVER;
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (!rec[e].stale && !rec[e].complete && rec[e].arrival < oldest) oldest = rec[e].arrival;
    end
    foreach (open_records[i]) begin
      int     e;
      longint latest;
      e = open_records[i];
      if (rec[e].stale) continue;
      latest = rec[e].done_at;
      if (rec[e].forwarded_at > latest) latest = rec[e].forwarded_at;
      if (rec[e].inval_at > latest) latest = rec[e].inval_at;
      if (!rec[e].complete || (rec[e].log != LOG_NONE && !rec[e].inval_answered) || latest >= oldest)
        kept.push_back(e);
    end
    open_records = kept;
  endfunction

  // the pending work that only the cluster can finish
  function automatic int work_left();
    int count;
    count = 0;
    foreach (open_records[i]) begin
      int e;
      e = open_records[i];
      if (rec[e].stale) continue;
      if (!rec[e].complete) count++;
      else if (rec[e].log == LOG_DEFINITE && !rec[e].inval_answered) count++;
    end
    return count;
  endfunction

  // once the queue is known empty, a possible log that never left was not made
  function automatic void settle_maybe_logs();
    foreach (open_records[i]) begin
      int          e;
      logic [33:0] line;
      e = open_records[i];
      if (rec[e].log != LOG_MAYBE || rec[e].inval_sent) continue;
      line = flit_line(rec[e].flit);
      rec[e].log = LOG_NONE;
      way_unsure[line[9:0]][rec[e].clean_way] = 1'b0;
    end
  endfunction

  // rst_ic_n loses everything the block held. A snoop already at the cluster keeps its key,
  // because its answer can still pass to RSP out after the reset.
  function automatic void scoreboard_reset();
    foreach (open_records[i]) rec[open_records[i]].stale = 1'b1;
    for (int r = 0; r < record_count; r++) begin
      if (rec[r].sent && !rec[r].complete) begin
        rec[r].stale = 1'b1;
        if (!rec[r].forwarded) finish_record(r);
      end
    end
    open_records.delete();
    clear_shadow();
    epoch++;
    last_sent_order   = -1;
    inval_count       = 0;
    filtered_expected = 0;
    inject_armed      = 1'b0;
  endfunction
