// Read stage of the bank: joins the column words, corrects the word and replaces it with newer lines in flight.
module bank_read_path
  import daphne_pkg::*;
(
  input  logic [127:0]           column_word [2], // zero from a column that B0 did not read
  input  logic                   correct,
  input  logic                   use_result,
  input  logic [4*LINE_BITS-1:0] result_lines,
  input  logic                   use_recent,
  input  logic [4*LINE_BITS-1:0] recent_lines,
  input  logic                   use_buffer,
  input  logic [4*LINE_BITS-1:0] buffer_lines,
  output logic [4*LINE_BITS-1:0] lines,
  output logic [15:0]            checks,
  output logic                   corrected,
  output logic [1:0]             uncorrectable
);

  logic [127:0]           word;
  logic [4*LINE_BITS-1:0] decoded;
  logic [1:0]             half_corrected;
  logic [1:0]             half_uncorrectable;
  logic                   forwarded;
  logic [3:0]             source;

  assign word = column_word[0] | column_word[1];

  // ECC
  secded_decode u_decode_low (
    .half         (word[63:0]),
    .correct      (correct),
    .data         (decoded[55:0]),
    .corrected    (half_corrected[0]),
    .uncorrectable(half_uncorrectable[0])
  );

  secded_decode u_decode_high (
    .half         (word[127:64]),
    .correct      (correct),
    .data         (decoded[111:56]),
    .corrected    (half_corrected[1]),
    .uncorrectable(half_uncorrectable[1])
  );

  assign checks = {word[127:120], word[63:56]};

  // FORWARDING SELECT
  // Newest first: the result leaving B2 now, the last B2 result, the write buffer, the SRAM.
  // The selects settle early, so the corrected SRAM word passes a single AND-OR.
  assign source[0] = use_result;
  assign source[1] = ~use_result & use_recent;
  assign source[2] = ~use_result & ~use_recent & use_buffer;
  assign source[3] = ~use_result & ~use_recent & ~use_buffer;

  assign lines = (result_lines & {4 * LINE_BITS{source[0]}}) | (recent_lines & {4 * LINE_BITS{source[1]}}) | (buffer_lines & {4 * LINE_BITS{source[2]}}) | (decoded & {4 * LINE_BITS{source[3]}});

  // The SRAM word's ECC status means nothing once newer lines replace it.
  assign forwarded = ~source[3];
  assign corrected = |half_corrected & ~forwarded;
  assign uncorrectable = half_uncorrectable & {2{~forwarded}};

endmodule
