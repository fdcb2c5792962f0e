// Four-state check that merano_snp drives no unknown control output after each reset.
`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CLK_IC_HALF  = 588;
  localparam int HCLK_HALF    = 2500;
  localparam int CLK_AON_HALF = 26042;

  localparam int RESET_HOLD   = 313_000;   // six clk_aon cycles, above the minimum power-on width
  localparam int SETTLE       = 420_000;   // eight clk_aon cycles after release
  localparam int WINDOW       = 1_500_000; // covers the 256-cycle store initialization

  // CLOCKS
  logic clk_ic  = 1'b0;
  logic hclk    = 1'b0;
  logic clk_aon = 1'b0;

  always #(CLK_IC_HALF) clk_ic = !clk_ic;
  always #(HCLK_HALF) hclk = !hclk;
  always #(CLK_AON_HALF) clk_aon = !clk_aon;

  // INPUTS AT DEFINED IDLE VALUES
  logic        rst_ic_n      = 1'b0;
  logic        hresetn       = 1'b0;
  logic        rst_aon_n     = 1'b0;
  logic        snp_in_flitv  = 1'b0;
  logic [95:0] snp_in_flit   = '0;
  logic        rsp_out_lcrdv = 1'b0;
  logic        upd_valid     = 1'b0;
  logic [47:0] upd_data      = '0;
  logic        snp_out_lcrdv = 1'b0;
  logic        rsp_in_flitv  = 1'b0;
  logic [55:0] rsp_in_flit   = '0;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'b010;
  logic [31:0] hwdata        = '0;
  logic        wake_ack      = 1'b0;
  logic        cluster_live  = 1'b0;
  logic        scan_en       = 1'b0;
  logic [9:0]  scan_in       = '0;

  // OUTPUTS
  logic        snp_in_lcrdv;
  logic        rsp_out_flitv;
  logic [55:0] rsp_out_flit;
  logic        upd_ready;
  logic        snp_out_flitv;
  logic [95:0] snp_out_flit;
  logic        rsp_in_lcrdv;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        wake_req;
  logic        wake_drained;
  logic [9:0]  scan_out;

  // The block is the only slave, so the bus ready follows its own. An unknown
  // hreadyout is reported below and reads as ready here to keep the bus moving.
  logic hready;
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  merano_snp dut (
    .clk_ic        (clk_ic),
    .rst_ic_n      (rst_ic_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_aon       (clk_aon),
    .rst_aon_n     (rst_aon_n),
    .snp_in_flitv  (snp_in_flitv),
    .snp_in_flit   (snp_in_flit),
    .snp_in_lcrdv  (snp_in_lcrdv),
    .rsp_out_flitv (rsp_out_flitv),
    .rsp_out_flit  (rsp_out_flit),
    .rsp_out_lcrdv (rsp_out_lcrdv),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .snp_out_flitv (snp_out_flitv),
    .snp_out_flit  (snp_out_flit),
    .snp_out_lcrdv (snp_out_lcrdv),
    .rsp_in_flitv  (rsp_in_flitv),
    .rsp_in_flit   (rsp_in_flit),
    .rsp_in_lcrdv  (rsp_in_lcrdv),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .wake_req      (wake_req),
    .wake_ack      (wake_ack),
    .cluster_live  (cluster_live),
    .wake_drained  (wake_drained),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKER
  string window_name = "";
  bit    checking = 1'b0;
  int    samples = 0;
  int    unknowns = 0;
  int    window_samples = 0;
  int    window_unknowns = 0;
  int    reads = 0;

  bit [15:0] reported;

  // Each port is printed the first time it fails in a window.
  task automatic report_fault(input int index, input string port, input string value);
    unknowns++;
    window_unknowns++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("UNKNOWN %0t ps  %s  %s = %s", $time, window_name, port, value);
    end
  endtask

  always @(negedge clk_ic) begin
    if (checking) begin
      samples++;
      window_samples++;
      if ($isunknown(snp_in_lcrdv))  report_fault(0, "snp_in_lcrdv", $sformatf("%b", snp_in_lcrdv));
      if ($isunknown(rsp_out_flitv)) report_fault(1, "rsp_out_flitv", $sformatf("%b", rsp_out_flitv));
      if ($isunknown(upd_ready))     report_fault(2, "upd_ready", $sformatf("%b", upd_ready));
      if ($isunknown(snp_out_flitv)) report_fault(3, "snp_out_flitv", $sformatf("%b", snp_out_flitv));
      if ($isunknown(rsp_in_lcrdv))  report_fault(4, "rsp_in_lcrdv", $sformatf("%b", rsp_in_lcrdv));
      if ($isunknown(hreadyout))     report_fault(5, "hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))         report_fault(6, "hresp", $sformatf("%b", hresp));
      if ($isunknown(wake_req))      report_fault(7, "wake_req", $sformatf("%b", wake_req));
      if ($isunknown(wake_drained))  report_fault(8, "wake_drained", $sformatf("%b", wake_drained));
      if ($isunknown(scan_out))      report_fault(9, "scan_out", $sformatf("%b", scan_out));
      if (snp_out_flitv === 1'b1 && $isunknown(snp_out_flit)) begin
        report_fault(10, "snp_out_flit", $sformatf("%h", snp_out_flit));
      end
      if (rsp_out_flitv === 1'b1 && $isunknown(rsp_out_flit)) begin
        report_fault(11, "rsp_out_flit", $sformatf("%h", rsp_out_flit));
      end
    end
  end

  // AHB-LITE READ
  // hrdata is judged on the edge that ends the data phase.
  task automatic ahb_read(input logic [11:0] address);
    int waited;
    @(negedge hclk);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hready !== 1'b1 && waited < 64);
    @(negedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    haddr  <= '0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hready !== 1'b1 && waited < 64);
    reads++;
    if (waited >= 64) begin
      report_fault(5, "hreadyout", $sformatf("low for 64 hclk cycles in a read of 0x%03h", address));
    end else if (checking && $isunknown(hrdata)) begin
      report_fault(12, "hrdata", $sformatf("%h in a read of 0x%03h", hrdata, address));
    end
  endtask

  // ONE RESET CASE
  task automatic run_window(input string name);
    #(SETTLE);
    window_name = name;
    window_samples = 0;
    window_unknowns = 0;
    reported = '0;
    checking = 1'b1;
    ahb_read(12'h000);
    ahb_read(12'h004);
    ahb_read(12'h010);
    ahb_read(12'h01C);
    #(WINDOW);
    ahb_read(12'h004);
    ahb_read(12'h020);
    checking = 1'b0;
    $display("WINDOW %-16s %6d samples %4d unknown", name, window_samples, window_unknowns);
  endtask

  // SEQUENCE
  // Each reset alone is asserted away from every clock edge.
  initial begin
    #(RESET_HOLD);
    rst_ic_n  = 1'b1;
    hresetn   = 1'b1;
    rst_aon_n = 1'b1;
    run_window("power-on");

    #(137);
    rst_ic_n = 1'b0;
    #(RESET_HOLD);
    rst_ic_n = 1'b1;
    run_window("rst_ic_n alone");

    #(1_211);
    hresetn = 1'b0;
    #(RESET_HOLD);
    hresetn = 1'b1;
    run_window("hresetn alone");

    #(3_329);
    rst_aon_n = 1'b0;
    #(RESET_HOLD);
    rst_aon_n = 1'b1;
    run_window("rst_aon_n alone");

    if (samples == 0 || reads == 0) begin
      $display("XCHECK FAIL nothing was sampled");
    end else if (unknowns > 0) begin
      $display("XCHECK FAIL %0d unknown control or qualified data values in %0d samples", unknowns, samples);
    end else begin
      $display("XCHECK PASS no unknown control or qualified data value in %0d samples and %0d register reads", samples, reads);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("XCHECK FAIL the sequence did not finish in 20 us");
    $finish;
  end

endmodule
