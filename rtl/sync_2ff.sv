// Two-flop synchronizer for control bits entering the clk domain of this instance.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
