// Order link input and hand-off of each order to a walk context.
module order_intake
  import daphne_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ORDER LINK
  input  logic                       ord_valid,
  output logic                       ord_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]               ord_data,       // bits 127:114 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // RATE TABLE
  output logic [4:0]                 rate_currency,
  input  logic [31:0]                rate_value,

  // WALK CONTEXTS
  input  logic [WALK_CONTEXTS-1:0]   context_accept,
  input  logic [WALK_CONTEXTS-1:0]   context_idle,
  input  logic [WALK_CONTEXTS-1:0]   context_open_walk,
  input  logic [2:0]                 context_open_credits [WALK_CONTEXTS],
  output logic [WALK_CONTEXTS-1:0]   context_load,
  output logic [31:0]                order_id,
  output logic [31:0]                order_quantity,
  output logic [6:0]                 order_taker,
  output logic                       order_side,
  output logic [31:0]                order_rate,

  // OPEN RECORD
  input  logic                       open_busy,
  output logic                       open_load,
  output logic [CTX_BITS-1:0]        open_context,
  output logic                       open_walk,
  output logic                       open_side,
  output logic [4:0]                 open_base_currency,
  output logic [4:0]                 open_quote_currency,
  output logic [2:0]                 open_credits,
  output logic [31:0]                open_price,

  // DONE RECORD FOR AN EMPTY ORDER
  output logic                       done_valid,
  input  logic                       done_taken
);

  localparam int ORDER_BITS = 114;      // reserved bits 127:114 are not kept

  logic capture_valid;
  logic [ORDER_BITS-1:0] capture_data;
  logic held_valid;
  logic [ORDER_BITS-1:0] held_data_n;
  logic hold_load;
  logic held_valid_next;
  logic capture_clk;
  logic held_clk;

  logic waiting;
  /* verilator lint_off UNUSEDSIGNAL */
  order_t order;
  /* verilator lint_on UNUSEDSIGNAL */
  logic empty_order;
  logic [WALK_CONTEXTS-1:0] idle_accept;
  logic [WALK_CONTEXTS-1:0] idle_candidates;
  logic [WALK_CONTEXTS-1:0] candidates;
  logic [WALK_CONTEXTS-1:0] choice;
  logic [WALK_CONTEXTS-1:0] chosen;     // one-hot, from a flop
  logic chosen_ready;
  logic handoff;
  logic pop;

  // BOUNDARY REGISTER
  // The port register loads whenever ready is up and the skid register catches the beat it
  // displaces, so ord_ready comes from a flop and ord_data meets a flop with nothing in front.
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (ord_ready),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= ord_data[ORDER_BITS-1:0];
  end

  // SKID REGISTER
  // Held inverted. The library's flops have an inverted output only, so the copy from the port
  // register then needs no inverter.
  assign hold_load = ord_ready & capture_valid & ~pop;
  assign held_valid_next = held_valid ? ~pop : hold_load;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data_n <= ~capture_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      held_valid <= 1'b0;
      ord_ready <= 1'b0;
    end else begin
      if (ord_ready) begin
        capture_valid <= ord_valid;
      end
      held_valid <= held_valid_next;
      ord_ready <= ~held_valid_next;
    end
  end

  // OLDEST ORDER
  assign waiting = held_valid | capture_valid;
  assign order = order_t'({{(128 - ORDER_BITS){1'b0}}, held_valid ? ~held_data_n : capture_data});
  assign empty_order = order.quantity == 32'd0;

  // CONTEXT CHOICE
  // An idle context starts the walk at once, so it is preferred over a context that would
  // hold the order as its next one. The choice is made a cycle ahead and registered, so the
  // hand-off checks again that the chosen context accepts and that no idle one was passed over.
  assign idle_accept = context_accept & context_idle;
  assign idle_candidates = idle_accept & ~context_load;
  assign candidates = (|idle_candidates) ? idle_candidates : context_accept & ~context_load;
  assign choice = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
    end else begin
      chosen <= choice;
    end
  end

  assign chosen_ready = (|(chosen & context_accept)) & ((|(chosen & context_idle)) | ~(|idle_accept));
  assign handoff = waiting & ~empty_order & ~open_busy & chosen_ready;
  assign context_load = handoff ? chosen : '0;

  assign done_valid = waiting & empty_order;
  assign pop = handoff | done_taken;

  // ORDER FIELDS
  assign rate_currency = order.base_currency;
  assign order_id = order.order_id;
  assign order_quantity = order.quantity;
  assign order_taker = order.taker;
  assign order_side = order.side;
  assign order_rate = rate_value;

  // OPEN RECORD
  always_comb begin
    open_context = '0;
    open_walk = 1'b0;
    open_credits = '0;
    for (int n = 0; n < WALK_CONTEXTS; n++) begin
      open_context |= chosen[n] ? CTX_BITS'(n) : '0;
      open_walk |= chosen[n] & context_open_walk[n];
      open_credits |= chosen[n] ? context_open_credits[n] : '0;
    end
  end

  assign open_load = handoff;
  assign open_side = order.side;
  assign open_base_currency = order.base_currency;
  assign open_quote_currency = order.quote_currency;
  assign open_price = order.price;

endmodule
