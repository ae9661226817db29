// SEC-DED decoder for one half of a bank word: corrects a single flipped bit, flags two.
module secded_decode (
  input  logic [63:0] half,
  input  logic        correct,        // low passes the stored bits through and reports nothing
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [55:0][7:0] columns();
    int found;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if (value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] + value[7] == 3) begin
        columns[found] = 8'(value);
        found += 1;
      end
    end
  endfunction

  localparam logic [55:0][7:0] COLUMN = columns();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic [7:0]  check_flip;
  logic        single;

  // SYNDROME
  secded_encode u_encode (
    .data (half[55:0]),
    .check(expected)
  );

  assign syndrome = half[63:56] ^ expected;

  // DATA AND CHECK BIT MATCHES
  for (genvar index = 0; index < 56; index++) begin : g_data_match
    assign flip[index] = syndrome == COLUMN[index];
  end

  for (genvar position = 0; position < 8; position++) begin : g_check_match
    assign check_flip[position] = syndrome == 8'(1 << position);
  end

  // CORRECTION
  assign single = |flip | |check_flip;
  assign data = half[55:0] ^ (flip & {56{correct}});
  assign corrected = correct & single;
  assign uncorrectable = correct & (syndrome != 8'd0) & ~single;

endmodule
