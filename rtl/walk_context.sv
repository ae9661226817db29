// Walk context with a current and a next order, four buffered quotes and one screen in flight.
module walk_context
  import daphne_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ORDER HAND-OFF
  input  logic                   order_load,
  input  logic [31:0]            order_id,
  input  logic [31:0]            order_quantity,
  input  logic [6:0]             order_taker,
  input  logic                   order_side,
  input  logic [31:0]            order_rate,
  output logic                   accept,
  output logic                   idle,
  output logic                   open_walk,
  output logic [2:0]             open_credits,

  // QUOTES
  output logic [QUOTE_SLOTS-1:0] quote_free,
  input  logic                   quote_write,
  input  logic [QUOTE_SLOTS-1:0] lane_write,
  input  quote_t                 lane_quote [QUOTE_SLOTS],
  input  logic [QUOTE_SLOTS-1:0] lane_zero,      // the lane's quote has quantity 0
  input  logic [1:0]             beat_count [2], // quotes of the beat, by walk bit
  input  logic                   end_write,
  input  logic                   end_walk,

  // SCREEN
  output logic                   screen_valid,
  output logic [BANKS-1:0]       screen_bank,
  output logic [9:0]             screen_addr,
  output logic [31:0]            screen_quantity,
  output logic [31:0]            screen_rate,
  input  logic                   screen_taken,
  input  logic                   result_valid,
  input  logic                   result_grant,

  // BOOK RECORD
  output logic                   book_valid,
  output logic                   book_credit,
  output logic                   book_walk,
  output logic                   book_last,
  output logic                   book_granted,
  output logic [2:0]             book_count,
  input  logic                   book_taken,

  // FILL RECORD
  output logic                   fill_valid,
  output logic                   fill_done,
  output logic                   fill_last,
  output logic [31:0]            fill_order_id,
  output logic [31:0]            fill_order_quantity,
  output logic [6:0]             fill_maker,
  output logic [23:0]            fill_reference,
  output logic [6:0]             fill_taker,
  output logic                   fill_side,
  input  logic                   fill_taken,
  output logic [31:0]            record_quantity,
  output logic [31:0]            record_remaining
);

  localparam int PAIRS = QUOTE_SLOTS * (QUOTE_SLOTS - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * QUOTE_SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [2:0] count_ones(input logic [QUOTE_SLOTS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int s = 0; s < QUOTE_SLOTS; s++) begin
      total = total + 3'(bits[s]);
    end
    return total;
  endfunction

  // WALK STATE
  // Walk bits alternate, so the next order always takes the bit that the current one does not.
  logic current;                        // walk bit of the order in the current slot
  logic [1:0] order_valid;              // walk opened and not yet ended, by walk bit
  logic [1:0] end_pending;              // walk opened and its END not yet seen
  logic [2:0] credits_out [2];
  logic [31:0] remaining;

  // CURRENT AND NEXT ORDER
  // The next order is held inverted. The library's flops have an inverted output only, so the copy
  // into the current slot then needs no inverter.
  logic [6:0] current_taker;
  logic [31:0] current_rate;
  logic [31:0] next_id_n;
  logic [31:0] next_quantity_n;
  logic [6:0] next_taker_n;
  logic next_side_n;
  logic [31:0] next_rate_n;

  // RECORD ORDER
  // The order that the fill records name. It lags the current slot after a walk change until the
  // ended walk's last FILL and its DONE have left, so the next walk need not wait for them.
  logic [31:0] record_id;
  logic [31:0] record_order_quantity;
  logic [6:0] record_taker;
  logic record_side;
  logic [31:0] ended_remaining;         // remaining quantity of the walk that ended by END
  logic record_behind;                  // the record order is the ended one, the current slot has moved up
  logic done_owed;                      // DONE record waits for the fill register

  // QUOTE BUFFER
  logic [QUOTE_SLOTS-1:0] quote_valid;
  logic [31:0] slot_quantity [QUOTE_SLOTS];
  logic [6:0] slot_maker [QUOTE_SLOTS];
  logic [23:0] slot_reference [QUOTE_SLOTS];
  logic [QUOTE_SLOTS-1:0] slot_walk;
  logic [QUOTE_SLOTS-1:0] slot_zero;
  logic [PAIRS-1:0] quote_age;          // set when the lower slot of the pair is older

  // SCREEN
  logic request_valid;
  logic screen_waiting;                 // issued and not yet taken by the crossbar
  logic [QUOTE_SLOTS-1:0] request_slot; // one-hot, clear while no screen is in flight
  logic [31:0] request_quantity;        // quote quantity, before the cap at the remaining quantity
  logic request_final;                  // a grant fills the order
  logic [BANKS-1:0] request_bank;
  logic [9:0] request_addr;
  logic response_pending;
  logic response_grant;

  // QUOTE CLASSES
  logic [QUOTE_SLOTS-1:0] slot_in_walk [2];
  logic [QUOTE_SLOTS-1:0] slot_current;
  logic [QUOTE_SLOTS-1:0] slot_skip;
  logic [QUOTE_SLOTS-1:0] stale;
  logic [QUOTE_SLOTS-1:0] eligible;
  logic older [QUOTE_SLOTS][QUOTE_SLOTS];
  logic [QUOTE_SLOTS-1:0] head;
  logic [31:0] head_quantity;
  logic [6:0] head_maker;
  logic head_skip;
  logic [QUOTE_SLOTS-1:0] stale_pick;
  logic stale_walk;

  assign slot_in_walk[0] = quote_valid & ~slot_walk;
  assign slot_in_walk[1] = quote_valid & slot_walk;
  assign slot_current = current ? slot_in_walk[1] : slot_in_walk[0];
  assign stale = (slot_in_walk[0] & {QUOTE_SLOTS{~order_valid[0]}})
               | (slot_in_walk[1] & {QUOTE_SLOTS{~order_valid[1]}});
  assign eligible = slot_current & ~request_slot;

  // Quotes that are answered without a screen are marked per slot from flops, so that the head
  // only selects the mark.
  for (genvar s = 0; s < QUOTE_SLOTS; s++) begin : g_skip
    assign slot_skip[s] = slot_zero[s] | (slot_maker[s] == current_taker);
  end

  // OLDEST QUOTE OF THE CURRENT WALK
  always_comb begin
    for (int i = 0; i < QUOTE_SLOTS; i++) begin
      older[i][i] = 1'b0;
      for (int j = i + 1; j < QUOTE_SLOTS; j++) begin
        older[i][j] = quote_age[pair_index(i, j)];
        older[j][i] = ~quote_age[pair_index(i, j)];
      end
    end
  end

  always_comb begin
    head_quantity = '0;
    head_maker = '0;
    head_skip = 1'b0;
    for (int s = 0; s < QUOTE_SLOTS; s++) begin
      head[s] = eligible[s];
      for (int j = 0; j < QUOTE_SLOTS; j++) begin
        if (j != s) begin
          head[s] = head[s] & ~(eligible[j] & older[j][s]);
        end
      end
      head_quantity |= head[s] ? slot_quantity[s] : '0;
      head_maker |= head[s] ? slot_maker[s] : '0;
      head_skip |= head[s] & slot_skip[s];
    end
  end

  assign stale_pick = stale & (~stale + 1'b1);
  assign stale_walk = |(stale_pick & slot_walk);

  // PAIR MAPPING
  logic [6:0] distance;
  logic [5:0] column;
  logic row_is_taker;
  logic [6:0] row;

  assign distance = current_taker - head_maker;
  assign column = distance[6] ? ~distance[5:0] : distance[5:0] - 6'd1;
  assign row_is_taker = distance[6] & ((|distance[5:0]) | head_maker[6]);
  assign row = row_is_taker ? current_taker : head_maker;

  // CREDIT ACCOUNTING
  // Free slots go to the current walk while the book engine still serves it, otherwise to the
  // next one. Slots are never shared out ahead, so an OPEN behind a busy walk often carries none.
  logic [2:0] free_slots;
  logic [1:0] live;
  logic credit_walk;
  logic credit_possible;

  assign free_slots = 3'(QUOTE_SLOTS) - count_ones(quote_valid) - credits_out[0] - credits_out[1];
  assign live = order_valid & end_pending;
  assign credit_walk = live[current] ? current : ~current;
  assign credit_possible = (free_slots != 3'd0) & (|live);

  // HAND-OFF
  // A walk bit is taken again only once the book engine has ended its earlier walk and no quote
  // of that walk is left. No hand-off while a record waits, so the OPEN leaves after it. The next
  // slot is also kept while the record order still has to be copied from it.
  assign idle = ~order_valid[current];
  assign open_walk = ~current;
  assign open_credits = free_slots;
  assign accept = ~order_valid[~current] & ~end_pending[~current] & ~(|slot_in_walk[~current])
                & ~book_valid & ~credit_possible & ~record_behind;

  // RESPONSE AND NEXT SCREEN
  logic response_here;
  logic grant_now;
  logic update;
  logic granted;
  logic finish;
  logic walk_active;
  logic ready_to_issue;
  logic skip_answer;
  logic issue;
  logic fill_free;

  // A grant of the next walk waits until the ended walk's records have left the fill register.
  assign fill_free = ~fill_valid & ~record_behind;
  assign response_here = result_valid | response_pending;
  assign grant_now = result_valid ? result_grant : response_grant;
  assign update = response_here & ~book_valid & (fill_free | ~grant_now);
  assign granted = update & grant_now;
  assign finish = granted & request_final;

  // After a skip the next screen is registered in the update cycle itself. After a grant it is
  // registered one cycle later, once the reduced remaining quantity is in its register. The
  // request holds the quote quantity and whether it covers the order, and the cap at the
  // remaining quantity follows the register, so no subtractor or compare lies on the way from
  // the request register to the crossbar.
  assign walk_active = order_valid[current];
  assign ready_to_issue = ~request_valid & walk_active & (|eligible);
  assign skip_answer = ready_to_issue & head_skip & ~book_valid;
  assign issue = (ready_to_issue | (update & ~grant_now & (|eligible))) & ~head_skip;

  // OTHER RECORDS
  logic stale_answer;
  logic done;
  logic done_load;
  logic record_advance;
  logic credit_send;
  logic book_load;
  logic fill_load;
  logic advance;
  logic result_credit;
  logic [QUOTE_SLOTS-1:0] slot_release;

  assign stale_answer = (|stale) & ~book_valid & ~update & ~skip_answer;
  assign done = walk_active & ~end_pending[current] & ~(|slot_current) & ~request_valid & ~record_behind;
  assign done_load = (done | done_owed) & ~fill_valid;
  assign credit_send = credit_possible & ~book_valid & ~update & ~skip_answer & ~(|stale);
  assign book_load = update | skip_answer | stale_answer | credit_send;
  assign fill_load = granted | done_load;
  assign result_credit = (update & ~finish) | skip_answer;
  assign slot_release = (update ? request_slot : '0)
                      | (skip_answer ? head : '0)
                      | (stale_answer ? stale_pick : '0);

  // The next order moves up in the cycle in which the walk ends by END, or in the cycle after the
  // grant that fills the order. The ended order's records read the record order, which is copied
  // from the next slot only once they have left.
  assign advance = (~order_valid[current] | done) & order_valid[~current];
  assign record_advance = record_behind & ~fill_valid & ~done_owed;

  // QUOTE ARRIVAL
  logic [QUOTE_SLOTS-1:0] slot_write;

  assign quote_free = ~quote_valid;
  assign slot_write = quote_write ? lane_write : '0;

  for (genvar s = 0; s < QUOTE_SLOTS; s++) begin : g_slot
    logic slot_clk;
    quote_t held;
    logic held_zero;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_write[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= lane_quote[s];
      held_zero <= lane_zero[s];
    end

    assign slot_quantity[s] = held.quantity;
    assign slot_maker[s] = held.maker;
    assign slot_reference[s] = held.reference;
    assign slot_walk[s] = held.walk;
    assign slot_zero[s] = held_zero;
  end

  // Two quotes of one beat always land with the older one in the lower slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quote_valid <= '0;
      quote_age <= '0;
    end else begin
      quote_valid <= (quote_valid & ~slot_release) | slot_write;
      for (int i = 0; i < QUOTE_SLOTS; i++) begin
        for (int j = i + 1; j < QUOTE_SLOTS; j++) begin
          if (slot_write[j]) begin
            quote_age[pair_index(i, j)] <= 1'b1;
          end else if (slot_write[i]) begin
            quote_age[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // ORDER SLOTS
  logic next_clk;
  logic current_clk;

  clock_gate u_next_gate (
    .clk        (clk),
    .enable     (order_load),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_id_n <= ~order_id;
    next_quantity_n <= ~order_quantity;
    next_taker_n <= ~order_taker;
    next_side_n <= ~order_side;
    next_rate_n <= ~order_rate;
  end

  clock_gate u_current_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_taker <= ~next_taker_n;
    current_rate <= ~next_rate_n;
  end

  // RECORD ORDER SLOT
  logic record_clk;
  logic ended_clk;

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_advance),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_id <= ~next_id_n;
    record_order_quantity <= ~next_quantity_n;
    record_taker <= ~next_taker_n;
    record_side <= ~next_side_n;
  end

  clock_gate u_ended_gate (
    .clk        (clk),
    .enable     (done),
    .test_enable(scan_en),
    .gated_clk  (ended_clk)
  );

  always_ff @(posedge ended_clk) begin
    ended_remaining <= remaining;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_behind <= 1'b0;
      done_owed <= 1'b0;
    end else begin
      record_behind <= advance | (record_behind & ~record_advance);
      done_owed <= (done | done_owed) & ~done_load;
    end
  end

  // WALKS AND CREDITS
  // The sums for each outcome are formed from flops and the outcome only selects one, so the
  // late answer and credit decisions pass a multiplexer and no adder.
  logic [2:0] arrivals [2];
  logic [2:0] credits_kept [2];
  logic [2:0] credits_plus_one [2];
  logic [2:0] credits_plus_free [2];
  logic [1:0] gets_one;
  logic [1:0] gets_free;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      arrivals[w] = quote_write ? {1'b0, beat_count[w]} : 3'd0;
      credits_kept[w] = credits_out[w] - arrivals[w];
      credits_plus_one[w] = credits_kept[w] + 3'd1;
      credits_plus_free[w] = credits_kept[w] + free_slots;
      gets_one[w] = result_credit & (current == 1'(w)) & end_pending[w];
      gets_free[w] = credit_send & (credit_walk == 1'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      order_valid <= '0;
      end_pending <= '0;
      credits_out[0] <= '0;
      credits_out[1] <= '0;
    end else begin
      if (advance) begin
        current <= ~current;
      end

      for (int w = 0; w < 2; w++) begin
        if (order_load && current != 1'(w)) begin
          order_valid[w] <= 1'b1;
          end_pending[w] <= 1'b1;
          credits_out[w] <= open_credits;
        end else begin
          if ((finish || done) && current == 1'(w)) begin
            order_valid[w] <= 1'b0;
          end
          if (end_write && end_walk == 1'(w)) begin
            end_pending[w] <= 1'b0;
            credits_out[w] <= '0;
          end else if (gets_one[w]) begin
            credits_out[w] <= credits_plus_one[w];
          end else if (gets_free[w]) begin
            credits_out[w] <= credits_plus_free[w];
          end else begin
            credits_out[w] <= credits_kept[w];
          end
        end
      end
    end
  end

  // REMAINING QUANTITY
  // The difference is wrong when the grant fills the order, and it is not read again then.
  logic remaining_clk;

  clock_gate u_remaining_gate (
    .clk        (clk),
    .enable     (advance | granted),
    .test_enable(scan_en),
    .gated_clk  (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    remaining <= advance ? ~next_quantity_n : remaining - request_quantity;
  end

  // SCREEN REQUEST
  logic request_clk;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_quantity <= head_quantity;
    request_final <= head_quantity >= remaining;
    request_bank <= BANKS'(1) << column[2:0];
    request_addr <= {row, column[5:3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      screen_waiting <= 1'b0;
      request_slot <= '0;
      response_pending <= 1'b0;
      response_grant <= 1'b0;
    end else begin
      if (issue) begin
        request_valid <= 1'b1;
        request_slot <= head;
      end else if (update) begin
        request_valid <= 1'b0;
        request_slot <= '0;
      end

      if (issue) begin
        screen_waiting <= 1'b1;
      end else if (screen_taken) begin
        screen_waiting <= 1'b0;
      end

      response_pending <= response_here & ~update;
      if (result_valid) begin
        response_grant <= result_grant;
      end
    end
  end

  assign screen_valid = screen_waiting;
  assign screen_bank = request_bank;
  assign screen_addr = request_addr;
  assign screen_quantity = request_final ? remaining : request_quantity;
  assign screen_rate = current_rate;

  // BOOK RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      book_valid <= 1'b0;
    end else begin
      book_valid <= book_load | (book_valid & ~book_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (book_load) begin
      book_credit <= credit_send;
      book_walk <= stale_answer ? stale_walk : (credit_send ? credit_walk : current);
      book_last <= finish;
      book_granted <= granted;
      book_count <= free_slots;
    end
  end

  // FILL RECORD
  // The grant's fields have their own gate, because a DONE loaded behind the grant must not change
  // the quantity that the grant's RESULT still reads.
  logic fill_clk;
  logic grant_clk;
  logic [6:0] screened_maker;
  logic [23:0] screened_reference;

  always_comb begin
    screened_maker = '0;
    screened_reference = '0;
    for (int s = 0; s < QUOTE_SLOTS; s++) begin
      screened_maker |= request_slot[s] ? slot_maker[s] : '0;
      screened_reference |= request_slot[s] ? slot_reference[s] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load | (fill_valid & ~fill_taken);
    end
  end

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_load),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_done <= done_load;
    fill_last <= finish;
  end

  clock_gate u_grant_gate (
    .clk        (clk),
    .enable     (granted),
    .test_enable(scan_en),
    .gated_clk  (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    fill_maker <= screened_maker;
    fill_reference <= screened_reference;
    record_quantity <= screen_quantity;
  end

  assign record_remaining = ended_remaining;
  assign fill_order_id = record_id;
  assign fill_order_quantity = record_order_quantity;
  assign fill_taker = record_taker;
  assign fill_side = record_side;

endmodule
