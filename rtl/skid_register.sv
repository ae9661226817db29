// Valid/ready register slice whose output and ready both come from flops.
module skid_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] out_data_n;
  logic accepted;
  logic out_open;                       // output register may take a beat
  logic out_load;
  logic skid_load;
  logic skid_valid_next;
  logic out_clk;
  logic skid_clk;

  assign accepted = in_valid & in_ready;
  assign out_open = ~out_valid | out_ready;
  assign out_load = out_open & (skid_valid | accepted);
  assign skid_load = accepted & ~out_open;
  assign skid_valid_next = skid_valid ? ~out_open : skid_load;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid <= skid_valid | accepted;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // DATA
  // The output register is held inverted. The library's flops have an inverted output only, so
  // the port is then driven straight from the flop with no inverter.
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_n <= ~(skid_valid ? skid_data : in_data);
  end

  assign out_data = ~out_data_n;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
