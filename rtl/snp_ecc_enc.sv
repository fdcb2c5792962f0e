// SEC-DED (32,26) encoder for one way of the tag store.
module snp_ecc_enc (
  input  logic [25:0] data,      // {state, tag}
  output logic [31:0] codeword   // {check[5:0], state, tag}
);

  // Data bit k sits at the k-th Hamming position from 1 to 31 that is not a power of two.
  function automatic logic [129:0] mask_table();
    int index;
    mask_table = '0;
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int check = 0; check < 5; check++) begin
          mask_table[26*check + index] = ((position >> check) & 1) == 1;
        end
        index++;
      end
    end
  endfunction

  localparam logic [129:0] CHECK_MASK = mask_table();

  logic [5:0] check;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      check[bit_index] = ^(data & CHECK_MASK[26*bit_index +: 26]);
    end
    check[5] = ^{data, check[4:0]};
  end

  assign codeword = {check, data};

endmodule
