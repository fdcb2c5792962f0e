  // BRING-UP STEPS
  // Each bench supplies reg_read and fail, which records the error and
  // returns. rst_ic_n stays with the caller, whose release point differs.
  task automatic release_aon_then_hclk(input realtime hold_ns);
    #(hold_ns);
    rst_aon_n = 1'b1;
    #30;
    hresetn = 1'b1;
    ic_cycles(8);
  endtask

  task automatic wait_init_done(input string after);
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(REG_STATUS, value);
      if (value[STATUS_INIT_DONE]) break;
    end
    if (!value[STATUS_INIT_DONE]) fail($sformatf("STATUS.INIT_DONE stays 0 after %s", after));
  endtask

  task automatic wait_clear_idle(output logic [31:0] value);
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_STATUS, value);
      if (!value[STATUS_CLEAR_BUSY]) return;
    end
    fail("STATUS.CLEAR_BUSY stays 1 for 200 reads");
  endtask
