// Check bits of the (64,56) Hsiao SEC-DED code on one half of a bank word.
module secded_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // Data bit i has as its column the i-th byte of weight three in increasing order
  function automatic logic [55:0] row(logic [2:0] position);
    logic [7:0] candidate;
    int found;
    row = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      candidate = 8'(value);
      if (int'(candidate[0]) + int'(candidate[1]) + int'(candidate[2]) + int'(candidate[3]) + int'(candidate[4]) + int'(candidate[5]) + int'(candidate[6]) + int'(candidate[7]) == 3) begin
        row[found] = candidate[position];
        found += 1;
      end
    end
  endfunction

  for (genvar position = 0; position < 8; position++) begin : g_check
    assign check[position] = ^(data & row(3'(position)));
  end

endmodule
