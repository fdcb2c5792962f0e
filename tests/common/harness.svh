  // FLIT AND UPDATE CODES
  localparam logic [6:0]  CLUSTER_NID      = 7'h20;
  localparam logic [6:0]  PROXY_NID        = 7'h21;
  localparam logic [6:0]  HOME_NID         = 7'h05;
  localparam logic [4:0]  SNP_SHARED       = 5'h01;
  localparam logic [4:0]  SNP_MAKE_INVALID = 5'h0A;
  localparam logic [4:0]  SNP_RESP         = 5'h01;
  localparam logic [1:0]  OP_FILL          = 2'd0;
  localparam logic [1:0]  OP_UPGRADE       = 2'd1;
  localparam logic [1:0]  OP_DOWNGRADE     = 2'd2;
  localparam logic [1:0]  OP_EVICT         = 2'd3;
  localparam logic [1:0]  SHARED_CLEAN     = 2'd1;
  localparam logic [1:0]  UNIQUE           = 2'd3;

  // REGISTERS
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_ECC_INJ      = 12'h008;
  localparam logic [11:0] REG_ECC_LOG      = 12'h010;
  localparam logic [11:0] REG_ECC_CE_CNT   = 12'h014;
  localparam logic [11:0] REG_ECC_UE_CNT   = 12'h018;

  localparam int STATUS_FILTER_ON   = 0;
  localparam int STATUS_SHADOW_LOST = 1;
  localparam int STATUS_INIT_DONE   = 2;
  localparam int STATUS_INJ_PENDING = 6;
  localparam int STATUS_CLEAR_BUSY  = 7;

  // CLOCKS AND RESETS
  logic clk_ic    = 1'b0;
  logic hclk      = 1'b0;
  logic clk_aon   = 1'b0;
  logic rst_ic_n  = 1'b0;
  logic hresetn   = 1'b0;
  logic rst_aon_n = 1'b0;

  real period_ns = DEFAULT_PERIOD_NS;

  // A bench that sets clk_ic_stopped stops clk_ic low from its next half
  // period on, and clk_ic runs again when the bench clears it.
  logic clk_ic_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.25;
    forever #(period_ns / 2.0) clk_ic = clk_ic_stopped ? 1'b0 : ~clk_ic;
  end

  initial begin
    #1.1;
    forever #2.5 hclk = ~hclk;
  end

  // 52.083 ns, rounded to the 1 ps resolution
  initial begin
    #7.3;
    forever #26.0415 clk_aon = ~clk_aon;
  end

  // PORTS
  logic        snp_in_flitv  = 1'b0;
  logic [95:0] snp_in_flit   = '0;
  logic        snp_in_lcrdv;
  logic        rsp_out_flitv;
  logic [55:0] rsp_out_flit;
  logic        rsp_out_lcrdv = 1'b0;
  logic        upd_valid     = 1'b0;
  logic        upd_ready;
  logic [47:0] upd_data      = '0;
  logic        snp_out_flitv;
  logic [95:0] snp_out_flit;
  logic        snp_out_lcrdv = 1'b0;
  logic        rsp_in_flitv  = 1'b0;
  logic [55:0] rsp_in_flit   = '0;
  logic        rsp_in_lcrdv;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = '0;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = '0;
  logic [31:0] hwdata        = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        wake_req;
  logic        wake_ack      = 1'b0;
  logic        cluster_live  = 1'b0;
  logic        wake_drained;
  logic        scan_en       = 1'b0;
  logic [9:0]  scan_in       = '0;
  logic [9:0]  scan_out;

  // The block is the only slave on the bus, so hready follows its own.
  merano_snp #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) dut (
    .hready (hreadyout),
    .*
  );

  // CYCLE WAITS
  task automatic ic_cycles(int count);
    repeat (count) @(posedge clk_ic);
  endtask

  task automatic h_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // LINES
  function automatic logic [33:0] line_of(logic [9:0] set, logic [23:0] tag);
    return {tag, set};
  endfunction
