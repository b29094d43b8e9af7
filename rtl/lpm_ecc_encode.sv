module lpm_ecc_encode (
  input  logic [31:0] data,
  output logic [38:0] codeword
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

  logic [5:0] check;

  always_comb begin
    for (int check_bit = 0; check_bit < 6; check_bit++) begin
      check[check_bit] = 1'b0;
      for (int data_bit = 0; data_bit < 32; data_bit++) begin
        check[check_bit] = check[check_bit] ^ (data[data_bit] & POSITION[data_bit][check_bit]);
      end
    end
  end

  assign codeword[31:0] = data;
  assign codeword[37:32] = check;
  assign codeword[38] = ^{data, check};

endmodule
