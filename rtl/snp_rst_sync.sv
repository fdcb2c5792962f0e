// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module snp_rst_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n_in,
  output logic [WIDTH-1:0] rst_n_out     // copies of one reset, each from a synchronizer of its own
);

  // These flops keep an asynchronous clear, so they stay out of the scan chains.
  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  // COPIES
  // Each copy is a whole two-stage synchronizer, so that no first stage
  // feeds more than one flop. A copy can sit beside the outputs that it
  // gates, off the reset net's buffers. Copies may release one edge apart
  // after a metastable first stage, which is harmless because the outputs
  // they gate come from registers held clear by the logic's own reset. They
  // carry keep, because synthesis would otherwise merge them into one
  // synchronizer with the fan-out of all of them.
  for (genvar copy = 0; copy < WIDTH; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        first_q[copy]  <= 1'b0;
        second_q[copy] <= 1'b0;
      end else begin
        first_q[copy]  <= 1'b1;
        second_q[copy] <= first_q[copy];
      end
    end
  end

  assign rst_n_out = second_q;

endmodule
