// Reset synchronizer that times both assertion and release to its own clock.
module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Plain flops on purpose: the scan flops of the library have no asynchronous reset,
  // so assertion is also seen two clock edges late.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // SCAN BYPASS
  assign reset_n_out = scan_mode ? reset_n_in : second_stage;

endmodule
