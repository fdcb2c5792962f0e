// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module snp_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);
endmodule
