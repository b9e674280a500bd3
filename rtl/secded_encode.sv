// Hamming code with overall parity over 26 data bits, check bits stored inverted
module secded_encode (
  input  logic [25:0] data,
  output logic [31:0] word
);

  // Data bit k sits at the k-th position of 1 to 31 that is not a power of two.
  function automatic logic [25:0][4:0] data_positions();
    logic [25:0][4:0] positions;
    int k;
    k = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[k] = 5'(position);
        k++;
      end
    end
    return positions;
  endfunction

  localparam logic [25:0][4:0] POSITION = data_positions();

  logic [4:0] check;
  logic       parity;

  always_comb begin
    check = '0;
    for (int k = 0; k < 26; k++) begin
      for (int i = 0; i < 5; i++) begin
        if (POSITION[k][i]) begin
          check[i] = check[i] ^ data[k];
        end
      end
    end
  end

  assign parity = ^{data, check};

  assign word = {~parity, ~check, data};

endmodule
