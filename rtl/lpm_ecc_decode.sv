module lpm_ecc_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // hamming positions of the data bits, skipping the powers of two
  function automatic logic [31:0][5:0] positions();
    int data_bit;
    data_bit = 0;
    positions = '0;
    for (int candidate = 3; candidate <= 38; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        positions[data_bit] = 6'(candidate);
        data_bit++;
      end
    end
  endfunction

  localparam logic [31:0][5:0] POSITION = positions();

  logic [5:0] syndrome;
  logic       parity_error;
  logic       position_valid;

  always_comb begin
    for (int check_bit = 0; check_bit < 6; check_bit++) begin
      syndrome[check_bit] = codeword[32 + check_bit];
      for (int data_bit = 0; data_bit < 32; data_bit++) begin
        syndrome[check_bit] = syndrome[check_bit] ^ (codeword[data_bit] & POSITION[data_bit][check_bit]);
      end
    end
  end

  assign parity_error = ^codeword;

  // an odd error count that points past bit 38 has three or more flips
  assign position_valid = syndrome <= 6'd38;

  always_comb begin
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      data[data_bit] = codeword[data_bit] ^ (parity_error & (syndrome == POSITION[data_bit]));
    end
  end

  assign corrected = parity_error & position_valid;
  assign uncorrectable = (parity_error & !position_valid) | (!parity_error & (syndrome != 6'd0));

endmodule
