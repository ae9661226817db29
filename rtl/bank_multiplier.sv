// Two-stage multiplier for the screen notional, ceil(quantity x rate / 2^32) saturated at 2^28.
module bank_multiplier
  import daphne_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic [31:0]              quantity,
  input  logic [31:0]              rate,
  output logic [NOTIONAL_BITS-1:0] notional
);

  localparam int WIDTH = 64;

  // PARTIAL PRODUCTS
  logic [WIDTH-1:0] products [32];

  for (genvar position = 0; position < 32; position++) begin : g_product
    assign products[position] = {32'b0, quantity & {32{rate[position]}}} << position;
  end

  // STAGE 1 TREE
  logic [WIDTH-1:0] level_1 [22];
  logic [WIDTH-1:0] level_2 [15];
  logic [WIDTH-1:0] level_3 [10];
  logic [WIDTH-1:0] level_4 [7];
  logic [WIDTH-1:0] level_5 [5];
  logic [WIDTH-1:0] level_6 [4];
  logic [WIDTH-1:0] level_7 [3];

  bank_carry_save #(.ROWS(32), .WIDTH(WIDTH)) u_level_1 (.in_rows(products), .out_rows(level_1));
  bank_carry_save #(.ROWS(22), .WIDTH(WIDTH)) u_level_2 (.in_rows(level_1), .out_rows(level_2));
  bank_carry_save #(.ROWS(15), .WIDTH(WIDTH)) u_level_3 (.in_rows(level_2), .out_rows(level_3));
  bank_carry_save #(.ROWS(10), .WIDTH(WIDTH)) u_level_4 (.in_rows(level_3), .out_rows(level_4));
  bank_carry_save #(.ROWS(7), .WIDTH(WIDTH)) u_level_5 (.in_rows(level_4), .out_rows(level_5));
  bank_carry_save #(.ROWS(5), .WIDTH(WIDTH)) u_level_6 (.in_rows(level_5), .out_rows(level_6));
  bank_carry_save #(.ROWS(4), .WIDTH(WIDTH)) u_level_7 (.in_rows(level_6), .out_rows(level_7));

  // STAGE REGISTER
  logic             stage_clk;
  logic [WIDTH-1:0] held [3];

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    held[0] <= level_7[0];
    held[1] <= level_7[1];
    held[2] <= level_7[2];
  end

  // STAGE 2 TREE
  // Adding 2^32 - 1 before the shift turns the truncating divide into a ceiling.
  logic [WIDTH-1:0] rounded [4];
  logic [WIDTH-1:0] level_8 [3];
  logic [WIDTH-1:0] level_9 [2];
  logic [31:0]      quotient;

  assign rounded[0] = held[0];
  assign rounded[1] = held[1];
  assign rounded[2] = held[2];
  assign rounded[3] = {32'b0, 32'hFFFF_FFFF};

  bank_carry_save #(.ROWS(4), .WIDTH(WIDTH)) u_level_8 (.in_rows(rounded), .out_rows(level_8));
  bank_carry_save #(.ROWS(3), .WIDTH(WIDTH)) u_level_9 (.in_rows(level_8), .out_rows(level_9));

  assign quotient = 32'((level_9[0] + level_9[1]) >> 32);

  // SATURATION
  assign notional = |quotient[31:28] ? {1'b1, {LINE_BITS{1'b0}}} : {1'b0, quotient[LINE_BITS-1:0]};

endmodule
