// Every single and double error on a set of data words, and the all-zero and all-one words
module secded_tb;

  logic [25:0] data;
  logic [31:0] word;
  logic [31:0] received;
  logic [25:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors;
  int          checks;

  secded_encode u_encode (
    .data (data),
    .word (word)
  );

  secded_decode u_decode (
    .word          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  task automatic expect_word(input logic [31:0] flip, input int kind);
    received = word ^ flip;
    #1;
    checks++;
    case (kind)
      0: if (decoded != data || corrected || uncorrectable) begin
           errors++;
           $display("clean word %h: data %h corrected %b uncorrectable %b", received, decoded, corrected, uncorrectable);
         end
      1: if (decoded != data || !corrected || uncorrectable) begin
           errors++;
           $display("single flip %h of %h: data %h corrected %b uncorrectable %b", flip, word, decoded, corrected, uncorrectable);
         end
      default: if (corrected || !uncorrectable) begin
           errors++;
           $display("double flip %h of %h: corrected %b uncorrectable %b", flip, word, corrected, uncorrectable);
         end
    endcase
  endtask

  task automatic sweep(input logic [25:0] value);
    data = value;
    #1;
    expect_word(32'h0, 0);
    for (int i = 0; i < 32; i++) begin
      expect_word(32'h1 << i, 1);
      for (int j = i + 1; j < 32; j++) begin
        expect_word((32'h1 << i) | (32'h1 << j), 2);
      end
    end
  endtask

  initial begin
    #100ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    checks = 0;

    // Fixed patterns
    sweep(26'h0);
    sweep(26'h3ffffff);
    sweep(26'h2aaaaaa);
    sweep(26'h1555555);
    for (int k = 0; k < 26; k++) begin
      sweep(26'h1 << k);
      sweep(~(26'h1 << k));
    end

    // Random data
    for (int n = 0; n < 300; n++) begin
      sweep(26'($urandom));
    end

    // Clean words over a wider random set
    for (int n = 0; n < 20000; n++) begin
      data = 26'($urandom);
      #1;
      expect_word(32'h0, 0);
    end

    // Words a March test leaves
    received = 32'h0;
    #1;
    checks++;
    if (!uncorrectable || corrected) begin
      errors++;
      $display("all-zero word not uncorrectable");
    end
    received = 32'hffffffff;
    #1;
    checks++;
    if (!uncorrectable || corrected) begin
      errors++;
      $display("all-one word not uncorrectable");
    end

    // An empty entry is not the all-zero word
    data = 26'h0;
    #1;
    checks++;
    if (word == 32'h0 || word == 32'hffffffff) begin
      errors++;
      $display("empty entry encodes as %h", word);
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 100000) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
