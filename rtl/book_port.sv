// Book engine link: quote beats into the contexts and packed request beats out.
module book_port
  import daphne_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // BOOK ENGINE
  output logic                     bk_req_valid,
  input  logic                     bk_req_ready,
  output logic [127:0]             bk_req_data,
  input  logic                     bk_quote_valid,
  output logic                     bk_quote_ready,
  input  logic [127:0]             bk_quote_data,
  input  logic [CTX_BITS-1:0]      bk_quote_ctx,
  input  logic [1:0]               bk_quote_keep,

  // QUOTES TO CONTEXTS
  input  logic [QUOTE_SLOTS-1:0]   quote_free [WALK_CONTEXTS],
  output logic [WALK_CONTEXTS-1:0] quote_write,
  output logic [QUOTE_SLOTS-1:0]   lane_write,
  output quote_t                   lane_quote [QUOTE_SLOTS],
  output logic [QUOTE_SLOTS-1:0]   lane_zero,
  output logic [1:0]               beat_count [2],
  output logic [WALK_CONTEXTS-1:0] end_write,
  output logic                     end_walk,

  // RECORDS FROM CONTEXTS
  input  logic [WALK_CONTEXTS-1:0] book_valid,
  input  logic [WALK_CONTEXTS-1:0] book_credit,
  input  logic [WALK_CONTEXTS-1:0] book_walk,
  input  logic [WALK_CONTEXTS-1:0] book_last,
  input  logic [WALK_CONTEXTS-1:0] book_granted,
  input  logic [2:0]               book_count [WALK_CONTEXTS],
  input  logic [31:0]              record_quantity [WALK_CONTEXTS],
  output logic [WALK_CONTEXTS-1:0] book_taken,

  // OPEN FROM ORDER INTAKE
  input  logic                     open_load,
  input  logic [CTX_BITS-1:0]      open_context,
  input  logic                     open_walk,
  input  logic                     open_side,
  input  logic [4:0]               open_base_currency,
  input  logic [4:0]               open_quote_currency,
  input  logic [2:0]               open_credits,
  input  logic [31:0]              open_price,
  output logic                     open_busy
);

  localparam int GROUPS = 3;
  localparam int BEAT_BITS = 3 * SLOT_BITS;

  // QUOTE PORT REGISTER
  // Data, context and keep are captured every cycle straight from the pins. The ready
  // flop is copied alongside, so a beat counts only if ready was high when it arrived.
  logic quote_valid_q;
  logic quote_ready_q;
  logic [127:0] quote_data_q;
  logic [CTX_BITS-1:0] quote_ctx_q;
  logic [1:0] quote_keep_q;
  logic beat;

  // The ready flop is held inverted, so that synthesis does not merge it with the bank reset
  // flops of the same value at the centre of the spine, and the pin is driven straight from it.
  logic quote_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quote_stop <= 1'b1;
    end else begin
      quote_stop <= 1'b0;
    end
  end

  assign bk_quote_ready = ~quote_stop;

  always_ff @(posedge clk) begin
    quote_valid_q <= bk_quote_valid;
    quote_ready_q <= bk_quote_ready;
    quote_data_q <= bk_quote_data;
    quote_ctx_q <= bk_quote_ctx;
    quote_keep_q <= bk_quote_keep;
  end

  // QUOTE DELIVERY
  // The older quote of a beat takes the context's lowest free slot and the younger one its
  // highest, so each slot has one lane and the contexts need no steering of their own.
  logic [WALK_CONTEXTS-1:0] selected;
  logic [QUOTE_SLOTS-1:0] free;
  logic [QUOTE_SLOTS-1:0] lowest_free;
  logic [QUOTE_SLOTS-1:0] highest_free;
  quote_t quote_older;
  quote_t quote_younger;
  logic older_zero;
  logic younger_zero;

  assign beat = quote_valid_q & quote_ready_q;
  assign quote_older = quote_t'(quote_data_q[63:0]);
  assign quote_younger = quote_t'(quote_data_q[127:64]);
  assign end_walk = quote_older.walk;

  always_comb begin
    free = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      selected[c] = quote_ctx_q == CTX_BITS'(c);
      quote_write[c] = beat & quote_keep_q[0] & selected[c];
      end_write[c] = beat & (quote_keep_q == 2'b00) & selected[c];
      free |= selected[c] ? quote_free[c] : '0;
    end
  end

  assign lowest_free = free & (~free + 1'b1);

  always_comb begin
    highest_free = '0;
    for (int s = 0; s < QUOTE_SLOTS; s++) begin
      if (free[s]) begin
        highest_free = QUOTE_SLOTS'(1) << s;
      end
    end
  end

  assign lane_write = quote_keep_q[0] ? (lowest_free | (quote_keep_q[1] ? highest_free : '0)) : '0;

  always_comb begin
    for (int s = 0; s < QUOTE_SLOTS; s++) begin
      lane_quote[s] = (quote_keep_q[1] & highest_free[s]) ? quote_younger : quote_older;
      lane_zero[s] = (quote_keep_q[1] & highest_free[s]) ? younger_zero : older_zero;
    end
  end

  // Quotes of a quantity of 0 are marked once here for every context.
  assign older_zero = quote_older.quantity == 32'd0;
  assign younger_zero = quote_younger.quantity == 32'd0;

  // The credit count of a walk takes the quotes of a beat by their walk bits, which does not
  // depend on the slots that they land in.
  logic [1:0] older_in_walk;
  logic [1:0] younger_in_walk;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      older_in_walk[w] = quote_keep_q[0] & (quote_older.walk == 1'(w));
      younger_in_walk[w] = quote_keep_q[0] & quote_keep_q[1] & (quote_younger.walk == 1'(w));
      beat_count[w] = {older_in_walk[w] & younger_in_walk[w], older_in_walk[w] ^ younger_in_walk[w]};
    end
  end

  // OPEN REGISTER
  logic open_valid;
  logic open_taken;
  logic open_clk;
  logic [CTX_BITS-1:0] open_context_q;
  logic open_walk_q;
  logic open_side_q;
  logic [4:0] open_base_q;
  logic [4:0] open_quote_q;
  logic [2:0] open_credits_q;
  logic [31:0] open_price_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (open_load) begin
      open_valid <= 1'b1;
    end else if (open_taken) begin
      open_valid <= 1'b0;
    end
  end

  clock_gate u_open_gate (
    .clk        (clk),
    .enable     (open_load),
    .test_enable(scan_en),
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_context_q <= open_context;
    open_walk_q <= open_walk;
    open_side_q <= open_side;
    open_base_q <= open_base_currency;
    open_quote_q <= open_quote_currency;
    open_credits_q <= open_credits;
    open_price_q <= open_price;
  end

  assign open_busy = open_valid;

  // RESULT AND CREDIT ARBITERS
  // Contexts are split by index modulo three, one arbiter per slot. A context has at most one
  // record waiting, so its records can never share a beat out of order.
  logic [GROUPS-1:0] group_has;
  logic [GROUPS-1:0] group_used;
  logic [SLOT_BITS-1:0] group_slot [GROUPS];
  logic [WALK_CONTEXTS-1:0] group_taken [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int MEMBERS = (WALK_CONTEXTS - g + GROUPS - 1) / GROUPS;

    logic [MEMBERS-1:0] request;
    logic [MEMBERS-1:0] grant;
    logic [CTX_BITS-1:0] context_index;
    logic credit;
    logic walk;
    logic last;
    logic granted;
    logic [2:0] count;
    logic [31:0] quantity;

    always_comb begin
      for (int k = 0; k < MEMBERS; k++) begin
        request[k] = book_valid[g + GROUPS * k];
      end
    end

    round_robin_arbiter #(
      .WIDTH(MEMBERS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .advance(group_used[g]),
      .grant  (grant)
    );

    always_comb begin
      context_index = '0;
      credit = 1'b0;
      walk = 1'b0;
      last = 1'b0;
      granted = 1'b0;
      count = '0;
      quantity = '0;
      group_taken[g] = '0;
      for (int k = 0; k < MEMBERS; k++) begin
        context_index |= grant[k] ? CTX_BITS'(g + GROUPS * k) : '0;
        credit |= grant[k] & book_credit[g + GROUPS * k];
        walk |= grant[k] & book_walk[g + GROUPS * k];
        last |= grant[k] & book_last[g + GROUPS * k];
        granted |= grant[k] & book_granted[g + GROUPS * k];
        count |= grant[k] ? book_count[g + GROUPS * k] : '0;
        quantity |= grant[k] ? record_quantity[g + GROUPS * k] : '0;
        group_taken[g][g + GROUPS * k] = group_used[g] & grant[k];
      end
    end

    assign group_has[g] = |request;

    // SLOT RECORD
    always_comb begin
      if (!group_has[g]) begin
        group_slot[g] = '0;
      end else if (credit) begin
        group_slot[g] = {30'd0, count, walk, context_index, SLOT_CREDIT};
      end else begin
        group_slot[g] = {granted ? quantity : 32'd0, last, walk, context_index, SLOT_RESULT};
      end
    end
  end

  always_comb begin
    book_taken = '0;
    for (int g = 0; g < GROUPS; g++) begin
      book_taken |= group_taken[g];
    end
  end

  // BEAT PACKING
  // An OPEN takes slots 0 and 1 and one record from a rotating group rides in slot 2.
  logic [GROUPS-1:0] tail_grant;
  logic beat_ready;
  logic beat_valid;
  logic beat_load;
  logic [SLOT_BITS-1:0] open_head;
  logic [SLOT_BITS-1:0] open_tail;
  logic [SLOT_BITS-1:0] tail_slot;
  logic [BEAT_BITS-1:0] beat_data;

  round_robin_arbiter #(
    .WIDTH(GROUPS)
  ) u_tail_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(group_has),
    .advance(beat_load & open_valid),
    .grant  (tail_grant)
  );

  assign beat_valid = open_valid | (|group_has);
  assign beat_load = beat_valid & beat_ready;
  assign open_taken = beat_load & open_valid;
  assign group_used = beat_load ? (open_valid ? tail_grant : group_has) : '0;

  assign open_head = {19'd0, open_credits_q, open_quote_q, open_base_q, open_side_q, open_walk_q, open_context_q, SLOT_OPEN_HEAD};
  assign open_tail = {open_price_q, 1'b0, open_walk_q, open_context_q, SLOT_OPEN_TAIL};

  always_comb begin
    tail_slot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      tail_slot |= tail_grant[g] ? group_slot[g] : '0;
    end
  end

  assign beat_data = open_valid ? {tail_slot, open_tail, open_head} : {group_slot[2], group_slot[1], group_slot[0]};

  // REQUEST PORT REGISTER
  skid_register #(
    .WIDTH(BEAT_BITS)
  ) u_request_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .out_valid(bk_req_valid),
    .out_ready(bk_req_ready),
    .out_data (bk_req_data[BEAT_BITS-1:0])
  );

  assign bk_req_data[127:BEAT_BITS] = '0;

endmodule
