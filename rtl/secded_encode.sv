// Check bits of the (64,56) Hsiao SEC-DED code on one half of a bank word.
module secded_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // Data bit i has as its column the i-th byte of weight three in increasing order
  function automatic logic [7:0][55:0] rows();
    int found;
    rows = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if (value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] + value[7] == 3) begin
        for (int position = 0; position < 8; position++) begin
          rows[position][found] = value[position];
        end
        found += 1;
      end
    end
  endfunction

  // Held as a parameter, so simulators build the table once at elaboration.
  localparam logic [7:0][55:0] ROW = rows();

  for (genvar position = 0; position < 8; position++) begin : g_check
    assign check[position] = ^(data & ROW[position]);
  end

endmodule
