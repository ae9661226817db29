// Fill link: one fill or done record per cycle, round-robin over the contexts and the order intake.
module fill_port
  import daphne_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FILL LINK
  output logic                     fill_valid,
  input  logic                     fill_ready,
  output logic [127:0]             fill_data,

  // RECORDS FROM CONTEXTS
  input  logic [WALK_CONTEXTS-1:0] record_valid,
  input  logic [WALK_CONTEXTS-1:0] record_done,
  input  logic [WALK_CONTEXTS-1:0] record_last,
  input  logic [31:0]              record_order_id [WALK_CONTEXTS],
  input  logic [31:0]              record_order_quantity [WALK_CONTEXTS],
  input  logic [31:0]              record_quantity [WALK_CONTEXTS],
  input  logic [31:0]              record_remaining [WALK_CONTEXTS],
  input  logic [6:0]               record_maker [WALK_CONTEXTS],
  input  logic [23:0]              record_reference [WALK_CONTEXTS],
  input  logic [6:0]               record_taker [WALK_CONTEXTS],
  input  logic [WALK_CONTEXTS-1:0] record_side,
  output logic [WALK_CONTEXTS-1:0] record_taken,

  // DONE RECORD FROM ORDER INTAKE
  input  logic                     done_valid,
  input  logic [31:0]              done_order_id,
  input  logic [6:0]               done_taker,
  input  logic                     done_side,
  output logic                     done_taken
);

  localparam int PORTS = WALK_CONTEXTS + 1;
  localparam int INTAKE_PORT = WALK_CONTEXTS;
  localparam int RECORD_BITS = 114;

  logic [PORTS-1:0] request;
  logic [PORTS-1:0] candidates;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] pick;               // record to be taken, one-hot, from a flop
  logic capture;
  logic record_ready;
  logic load;

  // ARBITRATION
  // The winner is chosen a cycle ahead and held in a register until it is taken, so the record
  // multiplexer and the subtractor behind it start from a flop. A record stays offered until it
  // is taken, so the held winner is still valid when it is used.
  assign request = {done_valid, record_valid};
  assign load = (|pick) & record_ready;
  assign capture = load | ~(|pick);
  assign candidates = request & ~(load ? pick : '0);

  round_robin_arbiter #(
    .WIDTH(PORTS)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(candidates),
    .advance(capture),
    .grant  (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else if (capture) begin
      pick <= grant;
    end
  end

  assign record_taken = load ? pick[WALK_CONTEXTS-1:0] : '0;
  assign done_taken = load & pick[INTAKE_PORT];

  // WINNER
  // An empty order from the intake is a done record with nothing filled and nothing left.
  logic done;
  logic last;
  logic [31:0] order_id;
  logic [31:0] order_quantity;
  logic [31:0] quantity;
  logic [31:0] remaining;
  logic [6:0] maker;
  logic [23:0] reference;
  logic [6:0] taker;
  logic side;

  always_comb begin
    done = pick[INTAKE_PORT];
    last = 1'b0;
    order_id = pick[INTAKE_PORT] ? done_order_id : '0;
    order_quantity = '0;
    quantity = '0;
    remaining = '0;
    maker = '0;
    reference = '0;
    taker = pick[INTAKE_PORT] ? done_taker : '0;
    side = pick[INTAKE_PORT] & done_side;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      done |= pick[c] & record_done[c];
      last |= pick[c] & record_last[c];
      order_id |= pick[c] ? record_order_id[c] : '0;
      order_quantity |= pick[c] ? record_order_quantity[c] : '0;
      quantity |= pick[c] ? record_quantity[c] : '0;
      remaining |= pick[c] ? record_remaining[c] : '0;
      maker |= pick[c] ? record_maker[c] : '0;
      reference |= pick[c] ? record_reference[c] : '0;
      taker |= pick[c] ? record_taker[c] : '0;
      side |= pick[c] & record_side[c];
    end
  end

  // RECORD
  logic [RECORD_BITS-1:0] record;

  assign record[1:0] = done ? FILL_KIND_DONE : FILL_KIND_FILL;
  assign record[2] = last & ~done;
  assign record[34:3] = order_id;
  assign record[66:35] = done ? order_quantity - remaining : quantity;
  assign record[98:67] = done ? remaining : {8'd0, reference};
  assign record[105:99] = done ? 7'd0 : maker;
  assign record[112:106] = taker;
  assign record[113] = side;

  // FILL PORT REGISTER
  skid_register #(
    .WIDTH(RECORD_BITS)
  ) u_fill_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (|pick),
    .in_ready (record_ready),
    .in_data  (record),
    .out_valid(fill_valid),
    .out_ready(fill_ready),
    .out_data (fill_data[RECORD_BITS-1:0])
  );

  assign fill_data[127:RECORD_BITS] = '0;

endmodule
