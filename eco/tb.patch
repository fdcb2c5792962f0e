diff -ru a/tb/snp_tb_tests.svh b/tb/snp_tb_tests.svh
--- a/tb/snp_tb_tests.svh
+++ b/tb/snp_tb_tests.svh
@@ -306,17 +306,39 @@
   endfunction
 
   // BRING-UP
-  task automatic power_on();
-    logic [31:0] value;
-    clear_shadow();
-    #20;
+  localparam realtime AON_PERIOD_NS = 52.084;   // the half period of 26.0415 ns rounds up at 1 ps
+
+  // The three resets assert 20 ns before a clk_aon edge, so that 2.5 periods span three edges, the most
+  // that an overlap of that width can. They are released in the bring-up order. hresetn drops a transfer
+  // in flight, so the caller has none waiting.
+  task automatic overlap_resets(real periods);
+    @(negedge clk_aon);
+    #6;
+    rst_ic_n  = 1'b0;
+    hresetn   = 1'b0;
+    rst_aon_n = 1'b0;
+    ctrl_expected          = 1'b0;
+    filter_expected        = 1'b0;
+    shadow_lost_expected   = 1'b1;
+    shadow_lost_changed_at = now;
+    #(periods * AON_PERIOD_NS);
     rst_aon_n = 1'b1;
+    shadow_lost_changed_at = now;
+    note("rst_aon_n released");
     #30;
     hresetn = 1'b1;
-    #10;
+    cycles(8);
+    #0.3;
     rst_ic_n = 1'b1;
+  endtask
+
+  // Bring-up holds the resets one clk_aon period longer than the minimum power-on width.
+  task automatic power_on(real periods = 6.0, string name = "reset release and store initialization");
+    logic [31:0] value;
+    clear_shadow();
+    overlap_resets(periods);
 
-    subtest("reset release and store initialization");
+    subtest(name);
     while (!ic_initialized) cycles(1);
     for (int attempt = 0; attempt < 20; attempt++) begin
       reg_read(REG_STATUS, value);
@@ -324,9 +346,15 @@
     end
     if (!value[STATUS_INIT_DONE]) report_error("STATUS.INIT_DONE stays 0 after initialization");
     if (!value[STATUS_SHADOW_LOST]) report_error("STATUS.SHADOW_LOST is clear after power-on");
+
+    // LOSS_SEQ is defined once CLEAR_BUSY has fallen after hresetn
+    wait_clear_idle(value);
+    if (value[STATUS_LOSS_SEQ +: 16] != 16'h0001)
+      report_error($sformatf("LOSS_SEQ reads %04h after power-on, expected 0001", value[STATUS_LOSS_SEQ +: 16]));
     ctrl_expected   = 1'b0;
     filter_expected = 1'b0;
-    subtest_done($sformatf("first SNP-in credit %0d cycles after release", first_credit_at - ic_released_at));
+    subtest_done($sformatf("resets held %0.1f clk_aon periods, LOSS_SEQ %04h, first SNP-in credit %0d cycles after release",
+                           periods, value[STATUS_LOSS_SEQ +: 16], first_credit_at - ic_released_at));
   endtask
 
   // the L2 is empty after a cold start, so boot clears SHADOW_LOST before it enables the filter
@@ -2187,14 +2215,36 @@
     set_filter(1'b0);
     set_filter(1'b1);
     subtest_done(ctrl_expected ? "the write was taken" : "the write was refused");
+
+    // power-on filter
+    subtest("all three resets together for 2.5 clk_aon periods, under the minimum power-on width");
+    short_overlap(1'b0);
+    subtest_done(overlap_detail);
+
+    subtest("rst_ic_n held, hresetn released at the instant rst_aon_n asserts");
+    short_overlap(1'b1);
+    subtest_done(overlap_detail);
+
+    prepare_reset_case(value);
+    power_on(5.0, $sformatf("power-on of exactly the minimum width from LOSS_SEQ %04h", value[STATUS_LOSS_SEQ +: 16]));
+
+    // filtering after the power-on
+    restore_filter();
+    r[0] = new_snoop(miss_line(set_in(2, 65)), SNP_SHARED, 1'b0, EXPECT_ANSWER);
+    wait_observed(r[0]);
     finish_run();
   endtask
 
-  function automatic logic [15:0] gray_step(logic [15:0] gray);
+  function automatic logic [15:0] gray_count(logic [15:0] gray);
     logic [15:0] count;
     count[15] = gray[15];
     for (int bit_index = 14; bit_index >= 0; bit_index--) count[bit_index] = count[bit_index + 1] ^ gray[bit_index];
-    count = count + 16'd1;
+    return count;
+  endfunction
+
+  function automatic logic [15:0] gray_step(logic [15:0] gray);
+    logic [15:0] count;
+    count = gray_count(gray) + 16'd1;
     return count ^ (count >> 1);
   endfunction
 
@@ -2425,6 +2475,134 @@
                                  old_seq, new_seq, seen.size(), last_old_at - step_at, first_new_at - step_at);
   endtask
 
+  // RESET OVERLAPS SHORT OF POWER-ON
+  logic        overlap_poll_on    = 1'b0;
+  int          hresetn_assertions = 0;
+  int          hclk_since_release = 0;
+  logic [15:0] overlap_seen [$];
+  string       overlap_detail     = "";
+
+  always @(negedge hresetn) hresetn_assertions++;
+
+  always @(posedge hclk) hclk_since_release = hresetn ? hclk_since_release + 1 : 0;
+
+  // Software polls STATUS throughout. A read that hresetn drops, or that falls on the first edges after its
+  // release, is not kept, because the block answers those with 0 whatever LOSS_SEQ holds.
+  initial begin
+    int ticket;
+    int assertions;
+    forever begin
+      wait (overlap_poll_on && hresetn && hclk_since_release > 3);
+      assertions = hresetn_assertions;
+      ticket     = post_transfer(REG_STATUS, 1'b0, '0, 3'd2);
+      wait (requests_served > ticket);
+      if (result_done[ticket] && hresetn_assertions == assertions)
+        overlap_seen.push_back(result_data[ticket][STATUS_LOSS_SEQ +: 16]);
+    end
+  end
+
+  // An idle block, with LOSS_SEQ stepped clear of 0001 where a wrongful power-on has just reset it
+  task automatic prepare_reset_case(output logic [31:0] value);
+    drain_all();
+    wait_clear_idle(value);
+    while (gray_count(value[STATUS_LOSS_SEQ +: 16]) < 4) begin
+      pulse_aon_reset();
+      wait_clear_idle(value);
+    end
+  endtask
+
+  // Neither overlap is power-on, so LOSS_SEQ takes only the steps that the resets cause: one after rst_aon_n,
+  // and one for a loss on rst_ic_n that the clk_aon logic sees while it runs. A wrongful power-on shows as
+  // a read of 0000 or 0001.
+  task automatic short_overlap(logic released_as_asserted);
+    logic [31:0] value;
+    logic [15:0] previous;
+    logic [15:0] expected;
+    logic [15:0] allowed [$];
+    logic        known;
+    int          steps;
+    string       step_text;
+    int          foreign;
+    int          power_on_reads;
+
+    prepare_reset_case(value);
+    previous = value[STATUS_LOSS_SEQ +: 16];
+    overlap_seen.delete();
+    overlap_poll_on = 1'b1;
+
+    if (!released_as_asserted) begin
+      steps     = 1;
+      step_text = "one step";
+      overlap_resets(2.5);
+    end else begin
+      steps     = 2;
+      step_text = "two steps";
+
+      // the loss steps LOSS_SEQ within three clk_aon edges
+      aon_cycles(1);
+      #0.3;
+      rst_ic_n = 1'b0;
+      aon_cycles(4);
+      @(posedge hclk);
+      #0.2;
+      hresetn       = 1'b0;
+      ctrl_expected = 1'b0;
+      aon_cycles(2);
+
+      // rst_aon_n falls first, so that the three ports are low together for one delta cycle. Release 1.0
+      // took that glitch for power-on.
+      @(posedge clk_aon);
+      #3;
+      rst_aon_n = 1'b0;
+      #0;
+      hresetn = 1'b1;
+      shadow_lost_expected   = 1'b1;
+      shadow_lost_changed_at = now;
+      aon_cycles(2);
+      @(posedge clk_aon);
+      #1;
+      rst_aon_n = 1'b1;
+      shadow_lost_changed_at = now;
+      note("rst_aon_n released");
+      aon_cycles(2);
+      #0.3;
+      rst_ic_n = 1'b1;
+    end
+    wait_initialized();
+    aon_cycles(4);
+    overlap_poll_on = 1'b0;
+    wait (request.size() == requests_served);
+    if (overlap_seen.size() == 0) give_up("bench: no STATUS read kept across the overlap");
+
+    // every read shows the count before or one of the steps
+    allowed.push_back(previous);
+    for (int step = 0; step < steps; step++) allowed.push_back(gray_step(allowed[step]));
+    expected       = allowed[steps];
+    foreign        = 0;
+    power_on_reads = 0;
+    foreach (overlap_seen[i]) begin
+      known = 1'b0;
+      foreach (allowed[j]) if (overlap_seen[i] == allowed[j]) known = 1'b1;
+      if (!known && overlap_seen[i] <= 16'h0001) power_on_reads++;
+      else if (!known) foreign++;
+    end
+    if (power_on_reads > 0)
+      report_error($sformatf("LOSS_SEQ read 0000 or 0001 in %0d of %0d STATUS reads across an overlap that is not power-on",
+                             power_on_reads, overlap_seen.size()));
+    if (foreign > 0)
+      report_error($sformatf("LOSS_SEQ read neither %04h nor one of its next %0d steps in %0d of %0d STATUS reads",
+                             previous, steps, foreign, overlap_seen.size()));
+
+    wait_clear_idle(value);
+    if (!value[STATUS_SHADOW_LOST]) report_error("STATUS.SHADOW_LOST reads 0 after the overlap");
+    if (value[STATUS_LOSS_SEQ +: 16] != expected)
+      report_error($sformatf("LOSS_SEQ reads %04h after the overlap, expected %04h, %s on from %04h",
+                             value[STATUS_LOSS_SEQ +: 16], expected, step_text, previous));
+    overlap_detail = $sformatf("LOSS_SEQ %04h then %04h, expected %04h, %0d STATUS reads kept, %0d of them 0000 or 0001",
+                               previous, value[STATUS_LOSS_SEQ +: 16], expected, overlap_seen.size(), power_on_reads);
+    restore_filter();
+  endtask
+
   // Another slave stretches its write data phase while the next address phase, to this block, waits on
   // the bus. The block may take that address phase only on the edge where hready is high again.
   task automatic write_behind_other_slave(logic [11:0] address, logic [31:0] value, int waits, logic [31:0] other_data);
