// Request queue in front of the bank pipeline, bypassed when empty.
module bank_input_queue #(
  parameter int WIDTH = 85,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  store;
  logic                  take;

  assign empty = count == '0;
  assign store = push & ~(empty & pop);
  assign take = pop & ~empty;
  assign head_valid = push | ~empty;
  assign head_data = empty ? push_data : entry[read_index];

  // POINTERS
  always_ff @(posedge clk) begin
    if (flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_index <= write_index == INDEX_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= read_index == INDEX_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(take);
    end
  end

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (store & (write_index == INDEX_BITS'(slot))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

endmodule
