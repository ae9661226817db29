// One level of 3:2 carry-save compression over a set of rows.
module bank_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] in_rows  [ROWS],
  output logic [WIDTH-1:0] out_rows [ROWS - ROWS / 3]
);

  localparam int GROUPS = ROWS / 3;

  // FULL ADDERS
  // The carry out of the top column is dropped: every row sum here is below 2^WIDTH.
  for (genvar group = 0; group < GROUPS; group++) begin : g_adder
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = in_rows[3 * group];
    assign b = in_rows[3 * group + 1];
    assign c = in_rows[3 * group + 2];
    assign out_rows[2 * group] = a ^ b ^ c;
    assign out_rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
  end

  // LEFTOVER ROWS
  for (genvar spare = 0; spare < ROWS - 3 * GROUPS; spare++) begin : g_pass
    assign out_rows[2 * GROUPS + spare] = in_rows[3 * GROUPS + spare];
  end

endmodule
