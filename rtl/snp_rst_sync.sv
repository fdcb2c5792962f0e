// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module snp_rst_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n_in,
  output logic [WIDTH-1:0] rst_n_out     // copies of one reset, each from a flop of its own
);

  // These flops keep an asynchronous clear, so they stay out of the scan chains.
  logic             first_q;
  logic [WIDTH-1:0] second_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
    end
  end

  // SECOND STAGE
  // A copy of the second stage can sit beside the outputs that it gates, off
  // the reset net's buffers. The copies carry keep, because synthesis would
  // otherwise merge them into one flop with the fan-out of all of them.
  for (genvar copy = 0; copy < WIDTH; copy++) begin : g_second
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        second_q[copy] <= 1'b0;
      end else begin
        second_q[copy] <= first_q;
      end
    end
  end

  assign rst_n_out = second_q;

endmodule
