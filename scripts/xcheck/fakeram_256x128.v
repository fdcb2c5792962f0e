// Behavioral model of the 256 x 128 single-port tag macro, with the kit's port names.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer row;

  // A write replaces the whole row. A cycle without a clean read leaves rd_out
  // unknown, so logic that uses data it did not read shows up as X. A possible
  // write to an unknown row loses the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
