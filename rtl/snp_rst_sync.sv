// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module snp_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // These two flops keep an asynchronous clear, so they stay out of the scan chains.
  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= 1'b1;
      second_q <= first_q;
    end
  end

  assign rst_n_out = second_q;

endmodule
