`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer PORTS = `SCAN_PORTS;
  localparam integer CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;  // shift mode, 100 MHz on both clocks

  reg              clk;
  reg  [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;
  reg  [PORTS-1:0] stimulus [0:CYCLES-1];
  integer          trace;
  integer          cycle;

  // DESIGN
  // Functional inputs are left open, because a flop in shift takes only its scan input.
`ifdef SCAN_TOP_LEVEL
  `SCAN_DESIGN dut (
    .clk      (clk),
    .hclk     (clk),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .scan_en  (1'b1),
    .scan_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DESIGN dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // SHIFT
  // scan_out is sampled and scan_in changed half a period before each rising edge.
  initial begin
    $readmemb(`SCAN_STIMULUS, stimulus);
    trace = $fopen(`SCAN_TRACE, "w");
    scan_in = {PORTS{1'b0}};
    #(PERIOD / 4);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD);
    end
    $fclose(trace);
    $finish;
  end

endmodule
