`timescale 1ns/1ps

module reset_gating_tb;

  localparam real DEFAULT_PERIOD_NS = 1.0;
  localparam int  REPLAY_DEPTH      = 16;
  localparam int  CASES             = 12;
  localparam int  WAIT_LIMIT        = 20_000;    // clk_ic cycles for a gated output to rise

  `include "harness.svh"

  logic [4:0] gated;

  assign gated = {rsp_in_lcrdv, snp_out_flitv, upd_ready, rsp_out_flitv, snp_in_lcrdv};

  string gated_name [5] = '{"snp_in_lcrdv", "rsp_out_flitv", "upd_ready", "snp_out_flitv", "rsp_in_lcrdv"};

  // POWER CONTROLLER
  // The cluster is live exactly while wake_ack is high.
  always @(posedge clk_aon) begin
    wake_ack     <= wake_req;
    cluster_live <= wake_ack;
  end

  // TRAFFIC
  // The crossbar sends snoops and updates and returns RSP-out credits. The
  // cluster returns SNP-out credits while awake and answers every snoop it
  // took once it holds an RSP-in credit. Filtering is never enabled, so
  // every snoop goes to the cluster.
  int         snoop_credits;
  int         response_credits_out;
  int         cluster_credits_out;
  int         answer_credits;
  logic [6:0] answer_target [$];
  logic [7:0] answer_txn [$];

  always @(posedge clk_ic) begin
    if (!rst_ic_n) begin
      snoop_credits        = 0;
      response_credits_out = 0;
      cluster_credits_out  = 0;
      answer_credits       = 0;
      answer_target.delete();
      answer_txn.delete();
    end else begin
      if (snp_in_lcrdv) snoop_credits++;
      if (snp_in_flitv) snoop_credits--;
      if (rsp_out_flitv) response_credits_out--;
      if (rsp_out_lcrdv) response_credits_out++;
      if (snp_out_flitv) begin
        cluster_credits_out--;
        answer_target.push_back(snp_out_flit[17:11]);
        answer_txn.push_back(snp_out_flit[25:18]);
      end
      if (snp_out_lcrdv) cluster_credits_out++;
      if (!wake_ack) cluster_credits_out = 0;
      if (rsp_in_lcrdv) answer_credits++;
      if (rsp_in_flitv) answer_credits--;
    end

    snp_in_flitv <= 1'b0;
    snp_in_flit  <= {$urandom, $urandom, $urandom};
    if (rst_ic_n && snoop_credits > 0 && $urandom_range(3) != 0) begin
      snp_in_flitv       <= 1'b1;
      snp_in_flit[30:26] <= SNP_SHARED;
      snp_in_flit[69:67] <= 3'b000;
    end

    upd_valid <= rst_ic_n && $urandom_range(1) == 0;
    upd_data  <= {$urandom, $urandom};

    rsp_out_lcrdv <= rst_ic_n && response_credits_out < 4 && !rsp_out_lcrdv;
    snp_out_lcrdv <= rst_ic_n && wake_ack && cluster_credits_out < 4 && !snp_out_lcrdv;

    rsp_in_flitv <= 1'b0;
    rsp_in_flit  <= {$urandom, $urandom};
    if (rst_ic_n && answer_credits > 0 && answer_txn.size() > 0) begin
      rsp_in_flitv       <= 1'b1;
      rsp_in_flit[10:4]  <= answer_target.pop_front();
      rsp_in_flit[25:18] <= answer_txn.pop_front();
      rsp_in_flit[30:26] <= SNP_RESP;
    end
  end

  // CHECKER
  // While watching, every gated output must stay low, including at the
  // instant of assertion, before any clk_ic edge.
  bit watching = 1'b0;
  int errors   = 0;
  int checks   = 0;

  task automatic expect_low(input string where);
    checks++;
    for (int port = 0; port < 5; port++) begin
      if (gated[port] !== 1'b0) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR %0t ps  %s is %b %s after rst_ic_n asserted", $time, gated_name[port], gated[port], where);
        end
      end
    end
  endtask

  always @(gated) begin
    if (watching) expect_low("on a change");
  end

  // SEQUENCE
  // Each case waits until one gated output is high, asserts rst_ic_n at a
  // random point of that cycle with traffic running, checks the outputs at
  // once and on the next clk_ic edges, and releases it between edges.
  int high_seen [5] = '{0, 0, 0, 0, 0};

  initial begin
    int focus;
    int waited;
    real offset;

    #20;
    hresetn   = 1'b1;
    rst_aon_n = 1'b1;
    #3.1;
    rst_ic_n  = 1'b1;

    for (int index = 0; index < CASES; index++) begin
      focus  = index % 5;
      waited = 0;
      if (index < 10) begin
        do begin
          @(negedge clk_ic);
          waited++;
        end while (gated[focus] !== 1'b1 && waited < WAIT_LIMIT);
        if (gated[focus] !== 1'b1) begin
          errors++;
          $display("ERROR case %0d: %s did not rise within %0d cycles", index, gated_name[focus], WAIT_LIMIT);
        end
      end else begin
        // A reset in the first cycles after release, and one during initialization
        repeat (index == 10 ? 3 : 100) @(negedge clk_ic);
      end

      for (int port = 0; port < 5; port++) begin
        if (gated[port] === 1'b1) high_seen[port]++;
      end
      offset = (period_ns / 2.0 - 0.002) * $urandom_range(999) / 1000.0;
      #(offset);
      $display("CASE %0d at %0t ps: rst_ic_n asserted with %b high (snp_in_lcrdv first)", index, $time,
               {gated[0], gated[1], gated[2], gated[3], gated[4]});
      rst_ic_n = 1'b0;
      watching = 1'b1;
      #0.001;
      expect_low("before any edge");
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk_ic);
        #0.001;
        expect_low($sformatf("after edge %0d", edge_count));
        @(negedge clk_ic);
        expect_low($sformatf("half a cycle after edge %0d", edge_count));
      end
      repeat ($urandom_range(12, 4)) @(negedge clk_ic);
      watching = 1'b0;
      #(period_ns / 4.0);
      rst_ic_n = 1'b1;
    end

    for (int port = 0; port < 5; port++) begin
      if (high_seen[port] == 0) begin
        errors++;
        $display("ERROR %s was never high when rst_ic_n asserted", gated_name[port]);
      end
    end
    if (errors == 0) begin
      $display("RESET_GATING PASS %0d resets, %0d checks, all gated outputs low", CASES, checks);
    end else begin
      $display("RESET_GATING FAIL %0d errors in %0d checks over %0d resets", errors, checks, CASES);
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("RESET_GATING FAIL the sequence did not finish in 2 ms");
    $finish;
  end

endmodule
