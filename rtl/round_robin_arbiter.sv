// Round-robin arbiter with a one-hot grant.
module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,     // the grant is used this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;               // requesters after the last winner
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // LOWEST CANDIDATE AFTER THE POINTER
  assign masked = request & mask;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance && |request) begin
      mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
