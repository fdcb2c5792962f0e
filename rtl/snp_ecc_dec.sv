// SEC-DED (32,26) check and single-bit correction of one way.
module snp_ecc_dec (
  input  logic [31:0] codeword,
  output logic [31:0] corrected,   // the word as read when uncorrectable
  output logic [5:0]  syndrome     // {parity mismatch, Hamming syndrome}
);

  // Hamming position of each codeword bit. Check bit 5 covers the whole word and takes position 0.
  function automatic logic [159:0] position_table();
    int index;
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_table[5*index +: 5] = 5'(position);
        index++;
      end
    end
    for (int check = 0; check < 5; check++) begin
      position_table[5*(26 + check) +: 5] = 5'(1 << check);
    end
    position_table[155 +: 5] = 5'd0;
  endfunction

  localparam logic [159:0] POSITION = position_table();

  // SYNDROME
  logic [4:0] hamming;
  logic       parity;

  always_comb begin
    hamming = '0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      hamming = hamming ^ (codeword[bit_index] ? POSITION[5*bit_index +: 5] : 5'd0);
    end
  end

  assign parity = ^codeword;
  assign syndrome = {parity, hamming};

  // CORRECTION
  // A parity mismatch marks one flipped bit, at the position the syndrome names.
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      corrected[bit_index] = codeword[bit_index] ^ (parity && (hamming == POSITION[5*bit_index +: 5]));
    end
  end

endmodule
