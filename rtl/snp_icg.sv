// Regional clock gate around the kit's integrated clock-gating cell.
module snp_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
endmodule
