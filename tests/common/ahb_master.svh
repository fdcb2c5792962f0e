  // AHB-LITE MASTER
  // A transfer waits on hreadyout without a limit and is not dropped by
  // hresetn, so it suits benches that keep hresetn high once released.
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge hclk);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize  <= 3'b010;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= wdata;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    rdata = hrdata;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(address, 1'b0, '0, value);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, value, unused);
  endtask
