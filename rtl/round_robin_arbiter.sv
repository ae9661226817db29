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
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] after_grant;

  // LOWEST REQUESTER AFTER THE POINTER, ELSE LOWEST
  // Both picks are made side by side, so the test for a masked requester only steers the result.
  assign masked = request & mask;

  always_comb begin
    logic below_masked;
    logic below_any;
    below_masked = 1'b0;
    below_any = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      first_masked[i] = masked[i] & ~below_masked;
      first_any[i] = request[i] & ~below_any;
      below_masked |= masked[i];
      below_any |= request[i];
    end
  end

  assign grant = (|masked) ? first_masked : first_any;

  // POINTER
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_grant[i] = passed;
      passed |= grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance && |request) begin
      mask <= after_grant;
    end
  end

endmodule
