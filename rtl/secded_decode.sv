// Single-error correction and double-error detection of a secded_encode word
module secded_decode (
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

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

  logic [25:0] received;
  logic [4:0]  stored_check;
  logic        stored_parity;
  logic [4:0]  syndrome;
  logic        parity_error;

  assign received      = word[25:0];
  assign stored_check  = ~word[30:26];
  assign stored_parity = ~word[31];

  // Syndrome and overall parity
  always_comb begin
    syndrome = stored_check;
    for (int k = 0; k < 26; k++) begin
      for (int i = 0; i < 5; i++) begin
        if (POSITION[k][i]) begin
          syndrome[i] = syndrome[i] ^ received[k];
        end
      end
    end
  end

  assign parity_error = ^{stored_parity, stored_check, received};

  // A single error flips its data bit back. A nonzero syndrome with even
  // parity is a double error, and the data is passed uncorrected.
  always_comb begin
    for (int k = 0; k < 26; k++) begin
      data[k] = received[k] ^ (parity_error && syndrome == POSITION[k]);
    end
  end

  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && syndrome != 5'd0;

endmodule
