`timescale 1ns/1ps

package daphne_bench_pkg;

  import daphne_pkg::*;
  import daphne_tb_pkg::*;
  import daphne_ahb_pkg::*;

  // The bench lives in a class because Verilator inlines module tasks with timing into their caller,
  // which grew the main sequence into one coroutine of over half a million lines.
  class daphne_bench;

    localparam int CONTEXTS = WALK_CONTEXTS;
    localparam int BOOK_LATENCY = 4;
    localparam int CORE_RESET_CYCLES = 40;
    localparam int BUS_RESET_CYCLES = 8;
    localparam int RESET_GRACE = 4;        // clk edges before the core reset has reached the ports

    port_state ports;
    ahb_master ahb;

    // RUN SETTINGS
    string test_name = "workload";
    int seed = 1;
    real clk_period = 1.176;
    real hclk_period = 4.0;
    longint watchdog_cycles = 150000;
    bit trace = 0;

    bit checks_on = 0;
    bit traffic_on = 0;
    longint cycle = 0;

    function automatic void fail(string reason);
      $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, reason, cycle, $time);
      $fatal(1);
    endfunction

    function automatic string pick(bit condition, string when_true, string when_false);
      return condition ? when_true : when_false;
    endfunction

    function automatic longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    function automatic longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    // ORDERS AND BOOK STATE
    order_c orders[$];
    order_c order_by_id[logic [31:0]];
    order_c order_by_price[logic [31:0]];
    int reference_order[int];
    int reference_delivery[int];
    int next_reference = 1;
    int order_queue[$];
    int presented_order = -1;
    int outstanding_orders = 0;
    bit order_pause = 0;
    int order_gap_percent = 0;
    bit currency_locked[CURRENCIES];
    int waiting_open[CURRENCIES];       // accepted orders of a currency not yet handed to a context
    walk_c walks[2*CONTEXTS];

    // RATE MODEL
    logic [31:0] rate_table[CURRENCIES];
    int rate_version[CURRENCIES];

    // ENTRY MODEL
    longint line_value[ENTRIES][4];
    longint granted_total[ENTRIES];
    longint pending_bound[ENTRIES];
    longint lost_bound[ENTRIES];
    int pending_screens[ENTRIES];
    longint raise_issued[ENTRIES][4];
    longint raise_applied[ENTRIES][4];
    longint lower_issued[ENTRIES][4];
    longint lower_applied[ENTRIES][4];
    byte half_state[ENTRIES][2];
    logic [63:0] half_raw[ENTRIES][2];
    bit entry_touched[ENTRIES];
    int touched_list[$];

    // BANK MODEL
    longint bank_count[BANKS][4];       // grants, skips, corrected, uncorrectable
    bit count_known[BANKS][4];
    int pending_bank[BANKS];
    bit sticky_valid[BANKS];
    int sticky_address[BANKS];
    bit sticky_known[BANKS];
    logic [7:0] error_banks = '0;
    bit error_banks_known = 0;

    // STATISTICS
    longint screens_total = 0;
    longint grants_total = 0;
    longint stale_total = 0;
    longint no_screen_total = 0;
    longint done_total = 0;
    longint fill_total = 0;
    longint result_total = 0;
    longint quote_total = 0;
    longint quote_beats = 0;
    longint end_beats = 0;
    longint window_start = -1;
    longint window_end = -1;
    longint window_screens = 0;
    longint window_grants = 0;
    longint window_orders = 0;
    longint window_quote_beats = 0;
    longint window_request_beats = 0;
    longint bank_screens[BANKS];

    // FILL CADENCE OF ONE BANK
    int cadence_bank = -1;
    longint cadence_cycle[$];            // cycle of each FILL record of a screen on that bank

    // QUOTE BEAT ON THE LINK
    bit beat_pending = 0;
    int beat_walk = 0;
    int beat_count = 0;                  // 0 for an END marker
    quote_t beat_quotes[2];
    int pick_start = 0;

    // BOOK ENGINE SETTINGS
    int book_extra_latency = 0;
    int lone_credit_wait = 12;
    bit book_random_pick = 0;

    // LINK READY PATTERNS
    int fill_ready_percent = 100;
    int request_ready_percent = 100;
    int fill_ready_burst = 0;            // longest run of a held level, 0 for cycle by cycle
    int request_ready_burst = 0;
    int fill_hold_left = 0;
    bit fill_pattern[$];                 // repeating fill_ready levels, used when not empty
    int request_hold_left = 0;

    function new(real clk_ns, real hclk_ns);
      ports = new;
      ahb = new(ports);
      clk_period = clk_ns;
      hclk_period = hclk_ns;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      trace = $test$plusargs("trace");
      void'($urandom(seed));
      for (int w = 0; w < 2*CONTEXTS; w++)
        walks[w] = new;
      for (int c = 0; c < CURRENCIES; c++) begin
        rate_table[c] = '0;
        rate_version[c] = 0;
        currency_locked[c] = 0;
        waiting_open[c] = 0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        half_state[e][0] = HALF_UNKNOWN;
        half_state[e][1] = HALF_UNKNOWN;
        entry_touched[e] = 0;
        granted_total[e] = 0;
        pending_bound[e] = 0;
        lost_bound[e] = 0;
        pending_screens[e] = 0;
        for (int i = 0; i < 4; i++) begin
          line_value[e][i] = 0;
          raise_issued[e][i] = 0;
          raise_applied[e][i] = 0;
          lower_issued[e][i] = 0;
          lower_applied[e][i] = 0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 4; k++) begin
          bank_count[b][k] = 0;
          count_known[b][k] = 0;
        end
        pending_bank[b] = 0;
        sticky_valid[b] = 0;
        sticky_known[b] = 0;
        bank_screens[b] = 0;
      end
    endfunction

    // ORDER CREATION
    function automatic order_c new_order(int taker, bit side, int base, longint quantity);
      order_c o;
      o = new;
      o.index = orders.size();
      o.id = 32'(o.index) * 32'h9E37_79B1 + 32'h0BAD_F00D;
      o.price = 32'(o.index) ^ 32'h5A00_0000;
      o.quantity = 32'(quantity);
      o.taker = 7'(taker);
      o.side = side;
      o.base_currency = 5'(base);
      o.quote_currency = 5'($urandom_range(31, 0));
      o.remaining = quantity;
      o.filled = 0;
      o.decided = 0;
      o.fills_next = 0;
      o.results_seen = 0;
      o.end_delay = 0;
      o.hold = 0;
      o.ctx = -1;
      orders.push_back(o);
      order_by_id[o.id] = o;
      order_by_price[o.price] = o;
      return o;
    endfunction

    function automatic void add_quote(order_c o, int maker, longint quantity);
      quote_t q;
      q.reference = 24'(next_reference);
      q.walk = 0;
      q.maker = 7'(maker);
      q.quantity = 32'(quantity);
      reference_order[next_reference] = o.index;
      next_reference++;
      o.plan.push_back(q);
    endfunction

    function automatic void submit(order_c o);
      order_queue.push_back(o.index);
      outstanding_orders++;
    endfunction

    // ORDER LINK
    function automatic logic [127:0] order_beat(order_c o);
      order_t record;
      record.reserved = 14'($urandom());
      record.quote_currency = o.quote_currency;
      record.base_currency = o.base_currency;
      record.side = o.side;
      record.taker = o.taker;
      record.price = o.price;
      record.quantity = o.quantity;
      record.order_id = o.id;
      return record;
    endfunction

    function automatic void accept_order();
      order_c o;
      if (presented_order < 0)
        fail("order link took a transfer that was not offered");
      o = orders[presented_order];
      if (trace)
        $display("%0d: order %0h accepted, quantity %0d taker %0d", cycle, o.id, o.quantity, o.taker);
      o.accepted = 1;
      o.rate_version_at_accept = rate_version[o.base_currency];
      if (o.quantity != 0)
        waiting_open[o.base_currency]++;
    endfunction

    function automatic void drive_order(bit accepted);
      if (ports.ord_valid && !accepted)
        return;
      presented_order = -1;
      ports.ord_valid = 0;
      ports.ord_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (!traffic_on || order_pause || order_queue.size() == 0)
        return;
      if (order_gap_percent > 0 && $urandom_range(99, 0) < order_gap_percent)
        return;
      if (currency_locked[orders[order_queue[0]].base_currency])
        return;
      begin
        int index;
        index = order_queue.pop_front();
        presented_order = index;
        ports.ord_valid = 1;
        ports.ord_data = order_beat(orders[index]);
      end
    endfunction

    // QUOTE DELIVERY
    function automatic void deliver(order_c o, quote_t q);
      delivery_c d;
      int e;
      longint upper;
      d = new;
      d.quote = q;
      d.outcome = OUTCOME_OPEN;
      d.entry = -1;
      d.bound = 0;
      upper = o.quantity - o.filled;
      if (upper > 0 && q.maker != o.taker && q.quantity != 0) begin
        e = pair_entry(q.maker, o.taker);
        if (half_state[e][0] == HALF_UNKNOWN || half_state[e][1] == HALF_UNKNOWN)
          fail($sformatf("bench: quote on entry %0d that was never loaded", e));
        d.entry = e;
        d.bound = (o.rate == 0) ? 0 : notional(32'(min2(upper, longint'(q.quantity))), o.rate);
        for (int i = 0; i < 4; i++) begin
          d.value_at_delivery[i] = line_value[e][i];
          d.raise_seen[i] = raise_applied[e][i];
          d.lower_seen[i] = lower_applied[e][i];
        end
        d.granted_at_delivery = granted_total[e];
        pending_bound[e] += d.bound;
        pending_screens[e]++;
        pending_bank[entry_bank(e)]++;
      end
      reference_delivery[int'(q.reference)] = o.delivered.size();
      o.delivered.push_back(d);
      quote_total++;
    endfunction

    // OUTCOME OF ONE QUOTE
    function automatic void decide(order_c o, int k, bit granted, string source);
      delivery_c d;
      longint fill;
      longint need;
      longint low;
      longint high;
      longint lowest_low;
      longint lowest_high;
      int e;
      int b;
      bit uncorrectable;
      bit corrected;
      bit can_grant;
      bit must_grant;
      d = o.delivered[k];
      if (k != o.decided)
        fail($sformatf("bench: order %0d quote %0d decided out of order", o.index, k));
      e = d.entry;
      b = (e >= 0) ? entry_bank(e) : 0;
      if (o.remaining == 0) begin
        d.outcome = OUTCOME_STALE;
        stale_total++;
        if (granted)
          fail($sformatf("order %0h: quote %0d (maker %0d) granted after the order was filled (%s)",
                         o.id, k, d.quote.maker, source));
      end else if (d.quote.maker == o.taker || d.quote.quantity == 0) begin
        d.outcome = OUTCOME_NO_SCREEN;
        no_screen_total++;
        if (granted)
          fail($sformatf("order %0h: quote %0d with maker %0d quantity %0d granted, it must not be screened (%s)",
                         o.id, k, d.quote.maker, d.quote.quantity, source));
      end else begin
        if (e < 0)
          fail("bench: screen without an entry");
        fill = min2(o.remaining, longint'(d.quote.quantity));
        need = notional(32'(fill), o.rate);
        uncorrectable = half_state[e][0] == HALF_UNCORRECTABLE || half_state[e][1] == HALF_UNCORRECTABLE;
        corrected = half_state[e][0] inside {HALF_CORRECTABLE, HALF_CORRECTED_MAYBE} ||
                    half_state[e][1] inside {HALF_CORRECTABLE, HALF_CORRECTED_MAYBE};
        lowest_low = 64'h7fff_ffff_ffff_ffff;
        lowest_high = 64'h7fff_ffff_ffff_ffff;
        for (int i = 0; i < 4; i++) begin
          high = d.value_at_delivery[i] + (raise_issued[e][i] - d.raise_seen[i]);
          low = d.value_at_delivery[i] - (granted_total[e] - d.granted_at_delivery) - (pending_bound[e] - d.bound) -
                lost_bound[e] - (lower_issued[e][i] - d.lower_seen[i]);
          lowest_low = min2(lowest_low, low);
          lowest_high = min2(lowest_high, high);
        end
        can_grant = o.rate != 0 && !uncorrectable && need <= lowest_high;
        must_grant = o.rate != 0 && !uncorrectable && need <= lowest_low;
        if (granted && !can_grant)
          fail($sformatf("order %0h: grant of quantity %0d notional %0d on entry %0d (bank %0d address %0d), rate %0d, lowest line at most %0d, word %s (%s)",
                         o.id, fill, need, e, b, entry_address(e), o.rate, lowest_high,
                         pick(uncorrectable, "uncorrectable", "readable"), source));
        if (!granted && must_grant)
          fail($sformatf("order %0h: skip of quantity %0d notional %0d on entry %0d (bank %0d address %0d), rate %0d, lowest line at least %0d (%s)",
                         o.id, fill, need, e, b, entry_address(e), o.rate, lowest_low, source));
        o.screens++;
        screens_total++;
        bank_screens[b]++;
        if (cycle >= window_start && cycle < window_end) begin
          window_screens++;
          if (granted)
            window_grants++;
        end

        word_decoded(e, pending_screens[e] > 1);
        halves_after(e, uncorrectable ? HALF_CORRECTED_MAYBE : HALF_CLEAN);

        if (granted) begin
          d.outcome = OUTCOME_GRANT;
          d.fill_quantity = fill;
          o.remaining -= fill;
          o.filled += fill;
          o.grants++;
          d.last = (o.remaining == 0);
          for (int i = 0; i < 4; i++)
            line_value[e][i] -= need;
          granted_total[e] += need;
          bank_count[b][0]++;
          grants_total++;
        end else begin
          d.outcome = OUTCOME_SKIP;
          bank_count[b][1]++;
        end
      end
      if (e >= 0) begin
        pending_bound[e] -= d.bound;
        pending_screens[e]--;
        pending_bank[b]--;
      end
      o.decided++;
    endfunction

    function automatic string delivered_quantities(order_c o);
      string text;
      text = "";
      foreach (o.delivered[i])
        text = {text, $sformatf("%s%0d", pick(i == 0, "", " "), o.delivered[i].quote.quantity)};
      return text;
    endfunction

    function automatic string outcome_name(byte outcome);
      case (outcome)
        OUTCOME_GRANT: return "grant";
        OUTCOME_SKIP: return "skip";
        OUTCOME_NO_SCREEN: return "no screen";
        OUTCOME_STALE: return "stale";
        default: return "open";
      endcase
    endfunction

    function automatic void complete(order_c o);
      o.completed = 1;
      outstanding_orders--;
      if (cycle >= window_start && cycle < window_end)
        window_orders++;
    endfunction

    // RESULT RECORDS
    function automatic void result_seen(order_c o, int k, bit last, longint consumed);
      delivery_c d;
      if (k > o.decided)
        fail($sformatf("bench: RESULT for order %0h quote %0d ahead of quote %0d", o.id, k, o.decided));
      if (k == o.decided)
        decide(o, k, consumed != 0, "RESULT");
      d = o.delivered[k];
      if (d.result_seen)
        fail($sformatf("bench: second RESULT for order %0h quote %0d", o.id, k));
      d.result_seen = 1;
      o.results_seen++;
      result_total++;
      if (d.outcome == OUTCOME_GRANT) begin
        if (consumed != d.fill_quantity || last != d.last)
          fail($sformatf("order %0h quote %0d: RESULT consumed %0d last %0d, expected %0d last %0d (quotes %s)",
                         o.id, k, consumed, last, d.fill_quantity, d.last, delivered_quantities(o)));
      end else if (consumed != 0 || last) begin
        fail($sformatf("order %0h quote %0d (%s): RESULT consumed %0d last %0d, expected 0 and 0",
                       o.id, k, outcome_name(d.outcome), consumed, last));
      end
    endfunction

    // FILL LINK RECORDS
    function automatic void fill_seen(logic [127:0] record);
      order_c o;
      delivery_c d;
      int k;
      int reference;
      if (trace)
        $display("%0d: fill record %032h", cycle, record);
      if (!order_by_id.exists(record[34:3]))
        fail($sformatf("fill record %032h names no known order", record));
      o = order_by_id[record[34:3]];
      if (!o.accepted)
        fail($sformatf("fill record for order %0h that the order link never took", o.id));
      if (o.lost)
        fail($sformatf("fill record for order %0h that a core reset dropped", o.id));
      if (o.completed)
        fail($sformatf("fill record %032h after order %0h completed", record, o.id));
      if (record[127:114] != 0)
        fail($sformatf("fill record %032h has reserved bits set", record));
      if (record[112:106] != o.taker || record[113] != o.side)
        fail($sformatf("fill record %032h: taker %0d side %0d, expected %0d and %0d",
                       record, record[112:106], record[113], o.taker, o.side));
      if (record[1:0] == FILL_KIND_FILL) begin
        reference = int'(record[90:67]);
        if (record[98:91] != 0)
          fail($sformatf("FILL %032h: bits 98:91 not zero", record));
        if (!reference_order.exists(reference) || reference_order[reference] != o.index ||
            !reference_delivery.exists(reference))
          fail($sformatf("FILL %032h for a quote that order %0h never received", record, o.id));
        k = reference_delivery[reference];
        while (o.decided < k)
          decide(o, o.decided, 0, "FILL of a later quote");
        if (o.decided == k)
          decide(o, k, 1, "FILL");
        d = o.delivered[k];
        if (d.outcome != OUTCOME_GRANT)
          fail($sformatf("FILL for order %0h quote %0d that was answered as %s", o.id, k, outcome_name(d.outcome)));
        if (d.fill_seen)
          fail($sformatf("second FILL for order %0h quote %0d", o.id, k));
        for (int j = o.fills_next; j < k; j++)
          if (o.delivered[j].outcome == OUTCOME_GRANT && !o.delivered[j].fill_seen)
            fail($sformatf("order %0h: FILL of quote %0d arrived before the FILL of granted quote %0d", o.id, k, j));
        o.fills_next = k + 1;
        d.fill_seen = 1;
        fill_total++;
        if (cadence_bank >= 0 && entry_bank(d.entry) == cadence_bank)
          cadence_cycle.push_back(cycle);
        if (record[2] != d.last || record[66:35] != 32'(d.fill_quantity) || record[105:99] != d.quote.maker)
          fail($sformatf("FILL %032h: last %0d quantity %0d maker %0d, expected %0d, %0d and %0d",
                         record, record[2], record[66:35], record[105:99], d.last, d.fill_quantity, d.quote.maker));
        if (d.last)
          complete(o);
      end else if (record[1:0] == FILL_KIND_DONE) begin
        if (o.quantity != 0 && !o.end_delivered)
          fail($sformatf("DONE for order %0h before the book engine ended its walk", o.id));
        while (o.decided < o.delivered.size())
          decide(o, o.decided, 0, "DONE");
        for (int j = o.fills_next; j < o.delivered.size(); j++)
          if (o.delivered[j].outcome == OUTCOME_GRANT && !o.delivered[j].fill_seen)
            fail($sformatf("order %0h: DONE arrived before the FILL of granted quote %0d", o.id, j));
        if (o.quantity != 0 && o.remaining == 0)
          fail($sformatf("DONE for order %0h that its FILLs completed", o.id));
        if (record[2] != 0 || record[66:35] != 32'(o.filled) || record[98:67] != 32'(o.remaining) ||
            record[105:99] != 0)
          fail($sformatf("DONE %032h: last %0d filled %0d remaining %0d maker %0d, expected 0, %0d, %0d and 0",
                         record, record[2], record[66:35], record[98:67], record[105:99], o.filled, o.remaining));
        done_total++;
        if (cadence_bank >= 0)
          fail($sformatf("bench: DONE for order %0h while the FILL cadence of bank %0d is measured", o.id, cadence_bank));
        complete(o);
      end else begin
        fail($sformatf("fill record %032h of unknown kind", record));
      end
    endfunction

    // BOOK REQUEST RECORDS
    function automatic int walk_index(int ctx, bit walk);
      return ctx * 2 + int'(walk);
    endfunction

    function automatic void add_credits(walk_c w, int count);
      for (int i = 0; i < count; i++)
        w.credits.push_back(cycle + BOOK_LATENCY + $urandom_range(book_extra_latency, 0));
      w.credits.sort();
    endfunction

    function automatic void check_budget(int ctx);
      int held;
      held = 0;
      for (int b = 0; b < 2; b++) begin
        walk_c w;
        w = walks[walk_index(ctx, b[0])];
        if (w.open && !w.end_delivered)
          held += w.credits.size();
        held += w.unanswered.size();
      end
      if (beat_pending && beat_walk / 2 == ctx)
        held += beat_count;
      if (held > QUOTE_SLOTS)
        fail($sformatf("context %0d holds %0d quote slots in credits and unanswered quotes, more than %0d",
                       ctx, held, QUOTE_SLOTS));
    endfunction

    function automatic void book_open(int ctx, bit walk, bit side, int base, int quote_currency,
                                      int credits, logic [31:0] price);
      walk_c w;
      order_c o;
      if (ctx >= CONTEXTS)
        fail($sformatf("OPEN names context %0d", ctx));
      w = walks[walk_index(ctx, walk)];
      if (w.open && !w.end_delivered)
        fail($sformatf("OPEN for context %0d walk %0d before the END of its earlier walk", ctx, walk));
      if (w.open && w.unanswered.size() != 0)
        fail($sformatf("OPEN for context %0d walk %0d while %0d quotes of the earlier walk are unanswered",
                       ctx, walk, w.unanswered.size()));
      if (!order_by_price.exists(price))
        fail($sformatf("OPEN with limit price %08h that no order carried", price));
      o = order_by_price[price];
      if (!o.accepted || o.opened || o.lost || o.quantity == 0)
        fail($sformatf("OPEN for order %0h that is not waiting for a walk", o.id));
      if (side != o.side || base != o.base_currency || quote_currency != o.quote_currency)
        fail($sformatf("OPEN for order %0h: side %0d currencies %0d/%0d, expected %0d and %0d/%0d",
                       o.id, side, base, quote_currency, o.side, o.base_currency, o.quote_currency));
      if (credits > QUOTE_SLOTS)
        fail($sformatf("OPEN gives %0d credits", credits));
      if (o.rate_version_at_accept != rate_version[o.base_currency])
        fail($sformatf("bench: rate of currency %0d changed while order %0h waited for a walk", o.base_currency, o.id));
      if (trace)
        $display("%0d: OPEN context %0d walk %0d order %0h credits %0d", cycle, ctx, walk, o.id, credits);
      o.opened = 1;
      o.ctx = ctx;
      o.walk = walk;
      o.rate = rate_table[o.base_currency];
      waiting_open[o.base_currency]--;
      w.open = 1;
      w.order = o.index;
      w.last_seen = 0;
      w.end_delivered = 0;
      w.plan_next = 0;
      w.credits.delete();
      w.unanswered.delete();
      w.exhaust_cycle = cycle + BOOK_LATENCY;
      add_credits(w, credits);
    endfunction

    function automatic void book_credit(int ctx, bit walk, int count);
      walk_c w;
      if (trace)
        $display("%0d: CREDIT context %0d walk %0d count %0d", cycle, ctx, walk, count);
      if (ctx >= CONTEXTS)
        fail($sformatf("CREDIT names context %0d", ctx));
      w = walks[walk_index(ctx, walk)];
      if (!w.open)
        fail($sformatf("CREDIT for context %0d walk %0d that was never opened", ctx, walk));
      if (w.last_seen)
        fail($sformatf("CREDIT for context %0d walk %0d after its last RESULT", ctx, walk));
      if (!w.end_delivered)
        add_credits(w, count);
    endfunction

    function automatic void book_result(int ctx, bit walk, bit last, longint consumed);
      walk_c w;
      order_c o;
      longint slot;
      int order_index;
      if (ctx >= CONTEXTS)
        fail($sformatf("RESULT names context %0d", ctx));
      w = walks[walk_index(ctx, walk)];
      if (!w.open || w.unanswered.size() == 0)
        fail($sformatf("RESULT for context %0d walk %0d with no quote outstanding", ctx, walk));
      slot = w.unanswered.pop_front();
      if (trace)
        $display("%0d: RESULT context %0d walk %0d last %0d consumed %0d for delivery %0d", cycle, ctx, walk, last,
                 consumed, slot % 65536);
      order_index = int'(slot / 65536);
      o = orders[order_index];
      if (last && w.last_seen)
        fail($sformatf("second last RESULT for context %0d walk %0d", ctx, walk));
      result_seen(o, int'(slot % 65536), last, consumed);
      if (last) begin
        w.last_seen = 1;
        w.last_cycle = cycle;
      end else if (!w.last_seen && !w.end_delivered) begin
        add_credits(w, 1);
      end
    endfunction

    function automatic void request_beat(logic [127:0] beat);
      logic [41:0] slot;
      logic [41:0] tail;
      bit touched[CONTEXTS];
      for (int c = 0; c < CONTEXTS; c++)
        touched[c] = 0;
      if (trace)
        $display("%0d: book request beat %032h", cycle, beat);
      if (beat[2:0] == SLOT_EMPTY && beat[44:42] == SLOT_EMPTY && beat[86:84] == SLOT_EMPTY)
        fail($sformatf("book request beat %032h carries no record", beat));
      if (beat[127:126] != 0)
        fail($sformatf("book request beat %032h: bits 127:126 set", beat));
      for (int s = 0; s < 3; s++) begin
        slot = request_slot(beat, s);
        case (slot[2:0])
          SLOT_EMPTY: begin
            if (slot != 0)
              fail($sformatf("book request beat %032h: empty slot %0d not zero", beat, s));
          end
          SLOT_RESULT: begin
            book_result(int'(slot[7:3]), slot[8], slot[9], longint'(slot[41:10]));
            touched[slot[7:3] % CONTEXTS] = 1;
          end
          SLOT_CREDIT: begin
            if (slot[41:12] != 0 || slot[11:9] == 0 || slot[11:9] > 4)
              fail($sformatf("book request beat %032h: malformed CREDIT in slot %0d", beat, s));
            book_credit(int'(slot[7:3]), slot[8], int'(slot[11:9]));
            touched[slot[7:3] % CONTEXTS] = 1;
          end
          SLOT_OPEN_HEAD: begin
            tail = request_slot(beat, 1);
            if (s != 0)
              fail($sformatf("book request beat %032h: OPEN head in slot %0d", beat, s));
            if (tail[2:0] != SLOT_OPEN_TAIL || tail[8:3] != slot[8:3])
              fail($sformatf("book request beat %032h: OPEN head without its tail in slot 1", beat));
            if (slot[41:23] != 0)
              fail($sformatf("book request beat %032h: OPEN head has spare bits set", beat));
            book_open(int'(slot[7:3]), slot[8], slot[9], int'(slot[14:10]), int'(slot[19:15]), int'(slot[22:20]),
                      tail[41:10]);
            touched[slot[7:3] % CONTEXTS] = 1;
          end
          SLOT_OPEN_TAIL: begin
            if (s != 1 || beat[2:0] != SLOT_OPEN_HEAD)
              fail($sformatf("book request beat %032h: OPEN tail in slot %0d without a head", beat, s));
          end
          default: fail($sformatf("book request beat %032h: slot %0d of type %0d", beat, s, slot[2:0]));
        endcase
      end
      for (int c = 0; c < CONTEXTS; c++)
        if (touched[c])
          check_budget(c);
    endfunction

    // QUOTE LINK DRIVER

    function automatic int beat_size(int wi);
      walk_c w;
      order_c o;
      int left;
      int usable;
      w = walks[wi];
      if (!w.open || w.end_delivered)
        return -1;
      o = orders[w.order];
      left = o.plan.size() - w.plan_next;
      if (w.last_seen)
        return (cycle >= w.last_cycle + BOOK_LATENCY + o.end_delay) ? 0 : -1;
      if (left == 0)
        return (cycle >= w.exhaust_cycle + o.end_delay) ? 0 : -1;
      if (o.hold)
        return -1;
      usable = 0;
      foreach (w.credits[i])
        if (w.credits[i] <= cycle)
          usable++;
      if (usable >= 2 && left >= 2)
        return 2;
      if (usable >= 1 && (left == 1 || w.unanswered.size() == 0 || cycle >= w.credits[0] + lone_credit_wait))
        return 1;
      return -1;
    endfunction

    function automatic void drive_quotes(bit accepted);
      int chosen;
      int size;
      int candidates[$];
      int sizes[$];
      if (beat_pending && !accepted && ports.rst_n && traffic_on)
        return;
      beat_pending = 0;
      ports.bk_quote_valid = 0;
      ports.bk_quote_ctx = 5'($urandom());
      ports.bk_quote_keep = 2'($urandom());
      ports.bk_quote_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (!traffic_on || !ports.rst_n)
        return;
      for (int n = 0; n < 2*CONTEXTS; n++) begin
        int wi;
        wi = (pick_start + n) % (2*CONTEXTS);
        size = beat_size(wi);
        if (size >= 0) begin
          candidates.push_back(wi);
          sizes.push_back(size);
          if (!book_random_pick)
            break;
        end
      end
      if (candidates.size() == 0)
        return;
      chosen = book_random_pick ? $urandom_range(candidates.size() - 1, 0) : 0;
      begin
        walk_c w;
        order_c o;
        logic [127:0] data;
        int wi;
        wi = candidates[chosen];
        size = sizes[chosen];
        pick_start = (wi / 2 + 1) * 2 % (2*CONTEXTS);
        w = walks[wi];
        o = orders[w.order];
        data = {$urandom(), $urandom(), $urandom(), $urandom()};
        for (int q = 0; q < size; q++) begin
          beat_quotes[q] = o.plan[w.plan_next];
          beat_quotes[q].walk = wi[0];
          data[64*q +: 64] = beat_quotes[q];
          w.plan_next++;
          void'(w.credits.pop_front());
        end
        if (size == 0)
          data[39] = wi[0];
        beat_pending = 1;
        beat_walk = wi;
        beat_count = size;
        ports.bk_quote_valid = 1;
        ports.bk_quote_ctx = 5'(wi / 2);
        ports.bk_quote_keep = (size == 2) ? 2'b11 : (size == 1) ? 2'b01 : 2'b00;
        ports.bk_quote_data = data;
      end
    endfunction

    function automatic void quote_beat_taken();
      walk_c w;
      order_c o;
      w = walks[beat_walk];
      o = orders[w.order];
      beat_pending = 0;
      if (trace)
        $display("%0d: quote beat context %0d walk %0d count %0d quantities %0d %0d data %032h", cycle, beat_walk / 2,
                 beat_walk % 2, beat_count, beat_quotes[0].quantity, beat_quotes[1].quantity, ports.bk_quote_data);
      if (beat_count == 0) begin
        w.end_delivered = 1;
        w.credits.delete();
        o.end_delivered = 1;
        end_beats++;
      end else begin
        for (int q = 0; q < beat_count; q++) begin
          w.unanswered.push_back(longint'(o.index) * 65536 + o.delivered.size());
          deliver(o, beat_quotes[q]);
        end
        if (w.plan_next == o.plan.size())
          w.exhaust_cycle = cycle + 1;
        quote_beats++;
        if (cycle >= window_start && cycle < window_end)
          window_quote_beats++;
      end
    endfunction

    // READY PATTERNS
    function automatic bit next_ready(int percent, int burst, ref int hold_left, input bit current);
      if (percent >= 100)
        return 1;
      if (burst == 0)
        return $urandom_range(99, 0) < percent;
      if (hold_left > 0) begin
        hold_left--;
        return current;
      end
      hold_left = $urandom_range(burst, 1);
      return $urandom_range(99, 0) < percent;
    endfunction

    // PORT MONITOR
    int core_reset_edges = 0;
    bit request_waiting = 0;
    logic [127:0] request_waiting_data;
    bit fill_waiting = 0;
    logic [127:0] fill_waiting_data;

    // One rising clk edge: sample every link, then drive the next values.
    function automatic void clock_edge();
      bit order_taken;
      bit quote_taken;
      order_taken = 0;
      quote_taken = 0;

      if (!ports.rst_n)
        core_reset_edges++;
      else
        core_reset_edges = 0;
      if (checks_on && core_reset_edges >= RESET_GRACE) begin
        if (ports.ord_ready === 1'b1)
          fail("ord_ready high while the core is in reset");
        if (ports.bk_quote_ready === 1'b1)
          fail("bk_quote_ready high while the core is in reset");
        if (ports.bk_req_valid === 1'b1)
          fail("bk_req_valid high while the core is in reset");
        if (ports.fill_valid === 1'b1)
          fail("fill_valid high while the core is in reset");
      end

      if (traffic_on && ports.ord_valid && ports.ord_ready === 1'b1) begin
        accept_order();
        order_taken = 1;
      end
      if (traffic_on && beat_pending && ports.bk_quote_ready === 1'b1) begin
        quote_beat_taken();
        quote_taken = 1;
      end

      if (checks_on) begin
        if (request_waiting && ports.rst_n && core_reset_edges == 0) begin
          if (ports.bk_req_valid !== 1'b1 || ports.bk_req_data !== request_waiting_data)
            fail($sformatf("book request beat %032h withdrawn or changed before it was taken", request_waiting_data));
        end
        if (ports.bk_req_valid === 1'b1 && ports.bk_req_ready) begin
          request_beat(ports.bk_req_data);
          if (cycle >= window_start && cycle < window_end)
            window_request_beats++;
        end
        request_waiting = ports.bk_req_valid === 1'b1 && !ports.bk_req_ready && ports.rst_n;
        request_waiting_data = ports.bk_req_data;

        if (fill_waiting && ports.rst_n && core_reset_edges == 0) begin
          if (ports.fill_valid !== 1'b1 || ports.fill_data !== fill_waiting_data)
            fail($sformatf("fill record %032h withdrawn or changed before it was taken", fill_waiting_data));
        end
        if (ports.fill_valid === 1'b1 && ports.fill_ready)
          fill_seen(ports.fill_data);
        fill_waiting = ports.fill_valid === 1'b1 && !ports.fill_ready && ports.rst_n;
        fill_waiting_data = ports.fill_data;
      end

      drive_order(order_taken);
      drive_quotes(quote_taken);
      if (traffic_on) begin
        if (fill_pattern.size() != 0)
          ports.fill_ready = fill_pattern[cycle % fill_pattern.size()];
        else
          ports.fill_ready = next_ready(fill_ready_percent, fill_ready_burst, fill_hold_left, ports.fill_ready);
        ports.bk_req_ready = next_ready(request_ready_percent, request_ready_burst, request_hold_left, ports.bk_req_ready);
      end else begin
        ports.fill_ready = 0;
        ports.bk_req_ready = 0;
      end
      cycle++;
    endfunction

    // AHB ACCESS
    bit ahb_lock = 0;
    logic [31:0] staged[4];
    bit staged_known[4] = '{0, 0, 0, 0};

    task automatic ahb_acquire();
      while (ahb_lock)
        @(ports.hclk_edge);
      ahb_lock = 1;
    endtask

    task automatic ahb_release();
      ahb_lock = 0;
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input int expect_resp);
      int resp;
      ahb.write(address, data, resp);
      if (expect_resp >= 0 && resp != expect_resp)
        fail($sformatf("AHB write of %08h to 0x%03h answered %0d, expected %0d", data, address, resp, expect_resp));
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input int expect_resp);
      int resp;
      ahb.read(address, data, resp);
      if (expect_resp >= 0 && resp != expect_resp)
        fail($sformatf("AHB read of 0x%03h answered %0d, expected %0d", address, resp, expect_resp));
    endtask

    task automatic stage(input int entry, input int select, input logic [31:0] data0, input logic [31:0] data1,
                         output int resp);
      logic [31:0] values[4];
      int ids[4];
      logic [31:0] unused;
      int write_resp;
      values[0] = 32'(entry);
      values[1] = 32'(select);
      values[2] = data0;
      values[3] = data1;
      resp = RESP_OKAY;
      for (int r = 0; r < 4; r++) begin
        ids[r] = -1;
        if (!staged_known[r] || staged[r] != values[r]) begin
          ids[r] = ahb.post(1, REG_OP_ENTRY + 16'(4*r), values[r], 3'd2, 1);
          staged[r] = values[r];
          staged_known[r] = 1;
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (ids[r] >= 0) begin
          ahb.finish(ids[r], unused, write_resp);
          if (write_resp != RESP_OKAY) begin
            staged_known[r] = 0;
            resp = write_resp;
          end
        end
      end
    endtask

    // Runs one bank operation through the staging registers and OP_COMMAND.
    task automatic bank_op(input int kind, input int entry, input int select, input logic [31:0] data0,
                           input logic [31:0] data1, output logic [63:0] result, output logic [1:0] status,
                           output int resp);
      int ids[3];
      logic [31:0] words[3];
      int word_resp;
      result = '0;
      status = '0;
      stage(entry, select, data0, data1, resp);
      if (resp != RESP_OKAY)
        return;
      ahb.write(REG_OP_COMMAND, 32'(kind), resp);
      if (resp != RESP_OKAY)
        return;
      ids[0] = ahb.post(0, REG_OP_RESULT0, '0, 3'd2, 1);
      ids[1] = ahb.post(0, REG_OP_RESULT1, '0, 3'd2, 1);
      ids[2] = ahb.post(0, REG_OP_STATUS, '0, 3'd2, 1);
      for (int r = 0; r < 3; r++) begin
        ahb.finish(ids[r], words[r], word_resp);
        if (word_resp != RESP_OKAY)
          fail($sformatf("AHB read of a result register answered %0d", word_resp));
      end
      result = {words[1], words[0]};
      status = words[2][1:0];
      if (words[2][31:2] != 0)
        fail($sformatf("OP_STATUS %08h has bits above 1 set", words[2]));
    endtask

    task automatic bank_op_okay(input int kind, input int entry, input int select, input logic [31:0] data0,
                                input logic [31:0] data1, output logic [63:0] result, output logic [1:0] status);
      int resp;
      bank_op(kind, entry, select, data0, data1, result, status, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("bank operation %0d on entry %0d answered %0d", kind, entry, resp));
    endtask

    // LINE OPERATIONS
    function automatic void touch(int e);
      if (!entry_touched[e]) begin
        entry_touched[e] = 1;
        touched_list.push_back(e);
      end
    endfunction

    // Status of a line operation on half h: bit 1 for its own half, bit 0 for either half.
    function automatic void expect_status(string what, logic [1:0] status, int e, int h);
      bit maybe_corrected;
      bit maybe_uncorrectable;
      logic [1:0] expected;
      expected[1] = half_state[e][h] == HALF_UNCORRECTABLE;
      expected[0] = half_state[e][0] == HALF_CORRECTABLE || half_state[e][1] == HALF_CORRECTABLE;
      maybe_corrected = pending_screens[e] != 0 || half_state[e][0] == HALF_CORRECTED_MAYBE ||
                        half_state[e][1] == HALF_CORRECTED_MAYBE;
      maybe_uncorrectable = half_state[e][1-h] == HALF_UNCORRECTABLE;
      if ((status[1] != expected[1] && !maybe_uncorrectable) || (status[0] != expected[0] && !maybe_corrected))
        fail($sformatf("%s: status %02b, expected %02b", what, status, expected));
    endfunction

    // Counters, sticky error and bank error bit after a request that decoded entry e.
    function automatic void word_decoded(int e, bit concurrent);
      int b;
      bit corrected;
      bit maybe;
      b = entry_bank(e);
      corrected = half_state[e][0] == HALF_CORRECTABLE || half_state[e][1] == HALF_CORRECTABLE;
      maybe = half_state[e][0] == HALF_CORRECTED_MAYBE || half_state[e][1] == HALF_CORRECTED_MAYBE;
      if (half_state[e][0] == HALF_UNCORRECTABLE || half_state[e][1] == HALF_UNCORRECTABLE) begin
        bank_count[b][3]++;
        if (!sticky_valid[b]) begin
          sticky_valid[b] = 1;
          sticky_address[b] = entry_address(e);
          if (pending_bank[b] > 1)
            sticky_known[b] = 0;
        end
        error_banks[b] = 1;
      end
      if (maybe || (corrected && concurrent))
        count_known[b][2] = 0;
      else if (corrected)
        bank_count[b][2]++;
    endfunction

    // A corrected half is written back by a request that rewrites the word.
    function automatic void halves_after(int e, byte corrected_becomes);
      for (int h = 0; h < 2; h++)
        if (half_state[e][h] inside {HALF_CORRECTABLE, HALF_CORRECTED_MAYBE})
          half_state[e][h] = corrected_becomes;
    endfunction

    task automatic line_write(input int e, input int line, input longint value);
      logic [63:0] result;
      logic [1:0] status;
      longint stored;
      int h;
      byte state;
      h = line / 2;
      if (pending_screens[e] != 0)
        fail($sformatf("bench: line write on entry %0d with screens in flight", e));
      ahb_acquire();
      bank_op_okay(REQ_LINE_WRITE, e, line, 32'(value), '0, result, status);
      ahb_release();
      stored = min2(value, LINE_FULL);
      state = half_state[e][h];
      if (state == HALF_UNKNOWN)
        fail($sformatf("bench: line write on entry %0d whose half %0d was never loaded", e, h));
      if (result[27:0] != 28'(stored))
        fail($sformatf("line write of %0d to entry %0d line %0d returned %0d, expected %0d",
                       value, e, line, result[27:0], stored));
      expect_status($sformatf("line write to entry %0d line %0d", e, line), status, e, h);
      word_decoded(e, 0);
      line_value[e][line] = stored;
      if (state == HALF_UNCORRECTABLE)
        line_value[e][line ^ 1] = 0;
      half_state[e][h] = HALF_CLEAN;
      halves_after(e, HALF_CLEAN);
      touch(e);
    endtask

    task automatic line_adjust(input int e, input int line, input longint delta, output longint new_value,
                               output longint unapplied);
      logic [63:0] result;
      logic [1:0] status;
      longint prior;
      longint applied;
      longint value_at_issue;
      longint granted_at_issue;
      longint high;
      longint low;
      int h;
      byte state;
      h = line / 2;
      ahb_acquire();
      value_at_issue = line_value[e][line];
      granted_at_issue = granted_total[e];
      if (delta > 0)
        raise_issued[e][line] += delta;
      else
        lower_issued[e][line] -= delta;
      bank_op_okay(REQ_LINE_ADJUST, e, line, 32'(delta), '0, result, status);
      ahb_release();
      state = half_state[e][h];
      expect_status($sformatf("line adjust of entry %0d line %0d", e, line), status, e, h);
      word_decoded(e, pending_screens[e] != 0);
      new_value = longint'(result[27:0]);
      unapplied = longint'(result[63:32]);
      if (state == HALF_UNCORRECTABLE) begin
        applied = 0;
        halves_after(e, HALF_CORRECTED_MAYBE);
      end else begin
        if (result[31:30] != 0)
          fail($sformatf("line adjust of entry %0d line %0d: bits 31:30 of the result set", e, line));
        if (result[28] && result[29])
          fail($sformatf("line adjust of entry %0d line %0d clamped at both ends", e, line));
        if (result[28]) begin
          prior = -delta - unapplied;
          if (new_value != 0)
            fail($sformatf("line adjust of entry %0d line %0d clamped at 0 but left %0d", e, line, new_value));
        end else if (result[29]) begin
          prior = LINE_FULL - delta + unapplied;
          if (new_value != LINE_FULL)
            fail($sformatf("line adjust of entry %0d line %0d clamped at the maximum but left %0d", e, line, new_value));
        end else begin
          prior = new_value - delta;
          if (unapplied != 0)
            fail($sformatf("line adjust of entry %0d line %0d unclamped with %0d unapplied", e, line, unapplied));
        end
        high = value_at_issue;
        low = value_at_issue - (granted_total[e] - granted_at_issue) - pending_bound[e] - lost_bound[e];
        if (prior < max2(low, 0) || prior > high || prior > LINE_FULL)
          fail($sformatf("line adjust by %0d of entry %0d line %0d: result %0d clamp %0d%0d unapplied %0d implies %0d before, expected %0d to %0d",
                         delta, e, line, new_value, result[29], result[28], unapplied, prior, low, high));
        if (result[28] != (prior + delta < 0) || result[29] != (prior + delta > LINE_FULL))
          fail($sformatf("line adjust by %0d of entry %0d line %0d from %0d: clamp flags %0d%0d",
                         delta, e, line, prior, result[29], result[28]));
        applied = new_value - prior;
        line_value[e][line] += applied;
        halves_after(e, HALF_CLEAN);
      end
      if (delta > 0)
        raise_applied[e][line] += delta;
      else
        lower_applied[e][line] -= delta;
      touch(e);
    endtask

    task automatic line_read(input int e, input int line, output longint value);
      logic [63:0] result;
      logic [1:0] status;
      longint value_at_issue;
      longint granted_at_issue;
      longint low;
      int h;
      byte state;
      h = line / 2;
      ahb_acquire();
      value_at_issue = line_value[e][line];
      granted_at_issue = granted_total[e];
      bank_op_okay(REQ_LINE_READ, e, line, '0, '0, result, status);
      ahb_release();
      state = half_state[e][h];
      value = longint'(result[27:0]);
      expect_status($sformatf("line read of entry %0d line %0d", e, line), status, e, h);
      word_decoded(e, pending_screens[e] != 0);
      if (state == HALF_UNCORRECTABLE) begin
        logic [27:0] stored;
        stored = line[0] ? half_raw[e][h][55:28] : half_raw[e][h][27:0];
        if (result[27:0] != stored)
          fail($sformatf("line read of uncorrectable entry %0d line %0d returned %07h, stored bits %07h",
                         e, line, result[27:0], stored));
      end else begin
        low = value_at_issue - (granted_total[e] - granted_at_issue) - pending_bound[e] - lost_bound[e] -
              (lower_issued[e][line] - lower_applied[e][line]);
        if (value > value_at_issue || value < low)
          fail($sformatf("line read of entry %0d line %0d returned %0d, expected %0d%s",
                         e, line, value, value_at_issue,
                         pick(low != value_at_issue, $sformatf(" down to %0d", low), "")));
      end
      halves_after(e, HALF_CORRECTED_MAYBE);
      if (result[63:28] != 0)
        fail($sformatf("line read of entry %0d line %0d: result bits 63:28 set (%016h)", e, line, result));
    endtask

    task automatic check_entry_lines(input int e);
      longint value;
      for (int line = 0; line < 4; line++)
        line_read(e, line, value);
    endtask

    // Lines after a core reset: every decrement seen on a link is present, lost screens may be.
    task automatic reconcile_entry(input int e);
      logic [63:0] result;
      logic [1:0] status;
      longint low;
      for (int line = 0; line < 4; line++) begin
        ahb_acquire();
        bank_op_okay(REQ_LINE_READ, e, line, '0, '0, result, status);
        ahb_release();
        if (half_state[e][line / 2] == HALF_UNCORRECTABLE)
          continue;
        low = line_value[e][line] - lost_bound[e] - pending_bound[e];
        if (longint'(result[27:0]) > line_value[e][line])
          fail($sformatf("after core reset entry %0d line %0d reads %0d, above %0d: a granted decrement is missing",
                         e, line, result[27:0], line_value[e][line]));
        if (longint'(result[27:0]) < low)
          fail($sformatf("after core reset entry %0d line %0d reads %0d, below %0d", e, line, result[27:0], low));
        line_value[e][line] = longint'(result[27:0]);
      end
      lost_bound[e] = 0;
    endtask

    task automatic raw_write(input int e, input int h, input logic [63:0] bits);
      logic [63:0] result;
      logic [1:0] status;
      logic [55:0] corrected;
      byte state;
      if (pending_screens[e] != 0)
        fail($sformatf("bench: raw write on entry %0d with screens in flight", e));
      ahb_acquire();
      bank_op_okay(REQ_RAW_WRITE, e, h, bits[31:0], bits[63:32], result, status);
      ahb_release();
      if (result != 0)
        fail($sformatf("raw write to entry %0d half %0d returned %016h", e, h, result));
      state = decode_half(bits, corrected);
      half_state[e][h] = state;
      half_raw[e][h] = bits;
      if (state != HALF_UNCORRECTABLE) begin
        line_value[e][2*h] = longint'(corrected[27:0]);
        line_value[e][2*h+1] = longint'(corrected[55:28]);
      end
      touch(e);
    endtask

    task automatic raw_read(input int e, input int h, output logic [63:0] bits);
      logic [63:0] result;
      logic [1:0] status;
      logic [63:0] clean;
      ahb_acquire();
      bank_op_okay(REQ_RAW_READ, e, h, '0, '0, result, status);
      ahb_release();
      bits = result;
      clean = encode_half(line_value[e][2*h], line_value[e][2*h+1]);
      case (half_state[e][h])
        HALF_CLEAN: begin
          if (result != clean)
            fail($sformatf("raw read of entry %0d half %0d returned %016h, expected %016h", e, h, result, clean));
        end
        HALF_CORRECTED_MAYBE: begin
          if (result == clean)
            half_state[e][h] = HALF_CLEAN;
          else if (result != half_raw[e][h])
            fail($sformatf("raw read of entry %0d half %0d returned %016h, expected %016h or %016h",
                           e, h, result, half_raw[e][h], clean));
        end
        default: begin
          if (result != half_raw[e][h])
            fail($sformatf("raw read of entry %0d half %0d returned %016h, stored %016h", e, h, result, half_raw[e][h]));
        end
      endcase
    endtask

    task automatic load_entry(input int e, input longint l0, input longint l1, input longint l2, input longint l3);
      raw_write(e, 0, encode_half(l0, l1));
      raw_write(e, 1, encode_half(l2, l3));
    endtask

    // COUNTERS
    task automatic counter_read(input int b, input int index, input bit clear, output logic [31:0] value);
      logic [63:0] result;
      logic [1:0] status;
      longint count_at_issue;
      int pending_at_issue;
      count_at_issue = (index < 4) ? bank_count[b][index] : 0;
      pending_at_issue = pending_bank[b];
      ahb_acquire();
      bank_op_okay(REQ_COUNTER_READ, b, clear ? 4 : 0, 32'(index), '0, result, status);
      ahb_release();
      value = result[31:0];
      if (status != 0)
        fail($sformatf("counter read of bank %0d index %0d: status %02b", b, index, status));
      if (index < 4) begin
        longint highest;
        highest = bank_count[b][index] + pending_bank[b];
        if (count_known[b][index]) begin
          if (value < 32'(count_at_issue) || value > 32'(highest))
            fail($sformatf("bank %0d counter %0d reads %0d, expected %0d%s", b, index, value, count_at_issue,
                           pick(highest != count_at_issue, $sformatf(" to %0d", highest), "")));
        end else if (pending_at_issue == 0 && pending_bank[b] == 0 && bank_count[b][index] == count_at_issue) begin
          bank_count[b][index] = longint'(value);
          count_known[b][index] = 1;
        end
      end else if (index > 4) begin
        if (value != 0)
          fail($sformatf("bank %0d counter %0d reads %08h, expected 0", b, index, value));
      end else if (index == 4) begin
        if (value[30:10] != 0)
          fail($sformatf("bank %0d sticky error %08h has spare bits set", b, value));
        if (sticky_known[b]) begin
          if (value[31] != sticky_valid[b] || (sticky_valid[b] && value[9:0] != 10'(sticky_address[b])))
            fail($sformatf("bank %0d sticky error %08h, expected valid %0d address %0d",
                           b, value, sticky_valid[b], sticky_address[b]));
        end else if (pending_bank[b] == 0) begin
          sticky_known[b] = 1;
        end
        sticky_valid[b] = clear ? 0 : value[31];
        sticky_address[b] = int'(value[9:0]);
      end
    endtask

    task automatic check_counters();
      logic [31:0] value;
      for (int b = 0; b < BANKS; b++)
        for (int index = 0; index < 5; index++)
          counter_read(b, index, 0, value);
    endtask

    task automatic check_error_banks();
      logic [31:0] value;
      ahb_acquire();
      ahb_read(REG_ERROR_BANKS, value, RESP_OKAY);
      ahb_release();
      if (value[31:8] != 0)
        fail($sformatf("ERROR_BANKS %08h has spare bits set", value));
      if (error_banks_known && value[7:0] != error_banks)
        fail($sformatf("ERROR_BANKS reads %02h, expected %02h", value[7:0], error_banks));
      error_banks = value[7:0];
      error_banks_known = 1;
    endtask

    task automatic clear_error_banks(input logic [7:0] mask);
      ahb_acquire();
      ahb_write(REG_ERROR_BANKS, {24'h0, mask}, RESP_OKAY);
      ahb_release();
      error_banks = error_banks & ~mask;
    endtask

    // RATES
    task automatic set_rate(input int currency, input logic [31:0] value);
      logic [31:0] readback;
      currency_locked[currency] = 1;
      while (waiting_open[currency] != 0 || (ports.ord_valid && presented_order >= 0 &&
             orders[presented_order].base_currency == currency))
        @(ports.clk_edge);
      ahb_acquire();
      ahb_write(REG_RATE_BASE + 16'(4*currency), value, RESP_OKAY);
      rate_table[currency] = value;
      rate_version[currency]++;
      ahb_read(REG_RATE_BASE + 16'(4*currency), readback, RESP_OKAY);
      ahb_release();
      currency_locked[currency] = 0;
      if (readback != value)
        fail($sformatf("RATE[%0d] reads %08h after writing %08h", currency, readback, value));
    endtask

    task automatic check_rate(input int currency);
      logic [31:0] value;
      ahb_acquire();
      ahb_read(REG_RATE_BASE + 16'(4*currency), value, RESP_OKAY);
      ahb_release();
      if (value != rate_table[currency])
        fail($sformatf("RATE[%0d] reads %08h, expected %08h", currency, value, rate_table[currency]));
    endtask

    // TRAFFIC CONTROL
    function automatic bit quiet();
      if (order_queue.size() != 0 || ports.ord_valid || outstanding_orders != 0 || beat_pending)
        return 0;
      for (int w = 0; w < 2*CONTEXTS; w++)
        if (walks[w].open && (!walks[w].end_delivered || walks[w].unanswered.size() != 0))
          return 0;
      return 1;
    endfunction

    task automatic report_open_orders();
      int shown;
      shown = 0;
      foreach (orders[i]) begin
        order_c o;
        o = orders[i];
        if (!o.completed && !o.lost && shown < 8) begin
          $display("  order %0h: accepted %0d opened %0d context %0d walk %0d quotes %0d/%0d decided %0d results %0d end %0d remaining %0d",
                   o.id, o.accepted, o.opened, o.ctx, o.walk, o.delivered.size(), o.plan.size(), o.decided,
                   o.results_seen, o.end_delivered, o.remaining);
          shown++;
        end
      end
      for (int w = 0; w < 2*CONTEXTS; w++)
        if (walks[w].open && (!walks[w].end_delivered || walks[w].unanswered.size() != 0))
          $display("  context %0d walk %0d: order %0d last %0d end %0d credits %0d unanswered %0d",
                   w / 2, w % 2, walks[w].order, walks[w].last_seen, walks[w].end_delivered,
                   walks[w].credits.size(), walks[w].unanswered.size());
    endtask

    task automatic wait_quiet(input int limit);
      int waited;
      waited = 0;
      while (!quiet()) begin
        repeat (16) @(ports.clk_edge);
        waited += 16;
        if (waited > limit) begin
          report_open_orders();
          fail($sformatf("traffic did not drain within %0d cycles (%0d orders open, %0d queued)",
                         limit, outstanding_orders, order_queue.size()));
        end
      end
    endtask

    task automatic wait_orders_below(input int count);
      while (order_queue.size() >= count)
        @(ports.clk_edge);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) @(ports.clk_edge);
    endtask

    task automatic wait_opened(input order_c o);
      int waited;
      waited = 0;
      while (!o.opened && !o.completed) begin
        @(ports.clk_edge);
        waited++;
        if (waited > 20000)
          fail($sformatf("order %0h never got a walk", o.id));
      end
    endtask

    // RESETS
    task automatic wait_core_up();
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        ahb_acquire();
        ahb_read(REG_STATUS, status, RESP_OKAY);
        ahb_release();
        tries++;
        if (tries > 200)
          fail("STATUS still shows the core in reset");
      end while (status[0]);
    endtask

    task automatic power_on_reset();
      longint bus_up;
      ports.rst_n = 0;
      -> ports.reset_change;
      ports.hresetn = 0;
      -> ports.reset_change;
      repeat (CORE_RESET_CYCLES + 8) @(ports.clk_edge);
      checks_on = 1;
      ahb.checks_on = 1;
      traffic_on = 1;
      #(clk_period * ($urandom_range(99, 0) / 100.0));
      ports.hresetn = 1;
      -> ports.reset_change;
      bus_up = ahb.cycle;
      #(clk_period * $urandom_range(8, 1));
      ports.rst_n = 1;
      -> ports.reset_change;

      // The bus slave refuses transfers in the two hclk cycles after hresetn rises, and the core
      // reset may end within them.
      while (ahb.cycle < bus_up + 2)
        @(ports.hclk_edge);
      wait_core_up();
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 4; k++) begin
          bank_count[b][k] = 0;
          count_known[b][k] = 1;
        end
        sticky_valid[b] = 0;
        sticky_known[b] = 1;
      end
      error_banks = '0;
      error_banks_known = 1;
    endtask

    // The core's own state after its reset: walks gone, rates and counters cleared.
    function automatic void core_state_lost();
      foreach (orders[i]) begin
        order_c o;
        o = orders[i];
        if (o.accepted && !o.completed && !o.lost) begin
          o.lost = 1;
          outstanding_orders--;
          if (!o.opened && o.quantity != 0)
            waiting_open[o.base_currency]--;
          for (int k = o.decided; k < o.delivered.size(); k++) begin
            delivery_c d;
            d = o.delivered[k];
            if (d.entry >= 0) begin
              pending_bound[d.entry] -= d.bound;
              lost_bound[d.entry] += d.bound;
              pending_screens[d.entry]--;
            end
          end
        end
      end
      for (int w = 0; w < 2*CONTEXTS; w++) begin
        walks[w].open = 0;
        walks[w].credits.delete();
        walks[w].unanswered.delete();
      end
      beat_pending = 0;
      for (int c = 0; c < CURRENCIES; c++) begin
        rate_table[c] = 0;
        rate_version[c]++;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 4; k++) begin
          bank_count[b][k] = 0;
          count_known[b][k] = 1;
        end
        pending_bank[b] = 0;
        sticky_valid[b] = 0;
        sticky_known[b] = 1;
      end
      error_banks = '0;
      error_banks_known = 1;
    endfunction

    // WATCHDOG
    task automatic watchdog();
      forever begin
        @(ports.clk_edge);
        if (cycle > watchdog_cycles)
          fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      end
    endtask

    // PAIR HELPERS
    function automatic bit entry_valid(int e);
      return (e % 64) != 63 || e / 64 < 64;
    endfunction

    function automatic void entry_pair(int e, output int maker, output int taker);
      int row;
      int column;
      row = e / 64;
      column = e % 64 + 1;
      maker = row;
      taker = (row + column) % 128;
    endfunction

    function automatic longint random_between(longint low, longint high);
      return low + longint'($urandom()) % (high - low + 1);
    endfunction

    // WORKLOAD POOL
    // Each taker gets eight makers whose entries fall in eight different banks; half of them carry credit.
    int pool_takers[$];
    int pool_maker[int];                 // taker * 8 + slot
    bit pool_ample[int];

    task automatic build_pool(input int takers, input longint ample_value, input longint zero_value);
      pool_takers.delete();
      pool_maker.delete();
      pool_ample.delete();
      for (int t = 0; t < takers; t++) begin
        int ample_slots[$];
        pool_takers.push_back(t);
        for (int slot = 0; slot < 8; slot++)
          ample_slots.push_back(slot);
        ample_slots.shuffle();
        for (int slot = 0; slot < 8; slot++) begin
          int distance;
          int options[$];
          for (int r = 0; r < 8; r++) begin
            distance = 1 + slot + 8*r;
            if (distance >= t + 1 && distance < 64)
              options.push_back(distance);
          end
          options.shuffle();
          distance = options[0];
          pool_maker[t*8 + slot] = t + 128 - distance;
          pool_ample[t*8 + slot] = 0;
        end
        for (int a = 0; a < 4; a++)
          pool_ample[t*8 + ample_slots[a]] = 1;
      end
      foreach (pool_maker[key]) begin
        int e;
        longint value;
        e = pair_entry(pool_maker[key], key / 8);
        value = pool_ample[key] ? ample_value : zero_value;
        load_entry(e, value, value, value, value);
      end
    endtask

    // An order whose book ends with the quote that fills it, so no quote goes stale.
    function automatic order_c pool_order(int grants, int currencies);
      order_c o;
      int t;
      int got;
      longint total;
      t = pool_takers[$urandom_range(pool_takers.size() - 1, 0)];
      o = new_order(t, $urandom_range(1, 0), $urandom_range(currencies - 1, 0), 0);
      got = 0;
      total = 0;
      while (got < grants) begin
        int slot;
        longint quantity;
        slot = $urandom_range(7, 0);
        quantity = random_between(200, 20000);
        add_quote(o, pool_maker[t*8 + slot], quantity);
        if (pool_ample[t*8 + slot]) begin
          got++;
          total += quantity;
        end
      end
      o.quantity = 32'(total);
      o.remaining = total;
      return o;
    endfunction

    task automatic check_sample_entries(input int per_bank);
      int seen[BANKS];
      for (int b = 0; b < BANKS; b++)
        seen[b] = 0;
      foreach (touched_list[i]) begin
        int e;
        e = touched_list[i];
        if (seen[entry_bank(e)] < per_bank && half_state[e][0] == HALF_CLEAN && half_state[e][1] == HALF_CLEAN) begin
          seen[entry_bank(e)]++;
          check_entry_lines(e);
        end
      end
    endtask

    task automatic check_all_entries();
      foreach (touched_list[i])
        if (half_state[touched_list[i]][0] != HALF_UNCORRECTABLE && half_state[touched_list[i]][1] != HALF_UNCORRECTABLE)
          check_entry_lines(touched_list[i]);
    endtask

    // WORKLOAD
    task automatic test_workload();
      int grants_per_order;
      int warmup;
      int window;
      longint orders_before;
      longint screens_before;
      real screens_per_order;
      real grant_ratio;
      real rate;
      grants_per_order = 4;
      warmup = 2000;
      window = 16000;
      void'($value$plusargs("grants_per_order=%d", grants_per_order));
      void'($value$plusargs("window=%d", window));

      build_pool(8, 64'd200_000_000, 0);
      for (int c = 0; c < 4; c++)
        set_rate(c, 32'(random_between(64'h4000_0000, 64'h8000_0000)));

      window_start = cycle + warmup;
      window_end = window_start + window;
      orders_before = orders.size();
      screens_before = screens_total;
      while (cycle < window_end) begin
        wait_orders_below(24);
        submit(pool_order(grants_per_order, 4));
      end
      wait_quiet(20000);

      screens_per_order = real'(screens_total - screens_before) / real'(orders.size() - orders_before);
      grant_ratio = real'(window_grants) / real'(window_screens);
      rate = real'(window_screens) * 1000.0 / real'(window);
      $display("workload: %0d walk contexts, book engine latency %0d cycles from OPEN or RESULT to the next quotes",
               CONTEXTS, BOOK_LATENCY);
      $display("workload: %0.2f screens per order, grant ratio %0.3f, %0d orders",
               screens_per_order, grant_ratio, orders.size() - orders_before);
      $display("workload: window of %0d cycles: %0d screens, %0d orders, %0.3f quote beats and %0.3f request beats per cycle",
               window, window_screens, window_orders, real'(window_quote_beats) / window,
               real'(window_request_beats) / window);
      begin
        string spread;
        spread = "";
        for (int b = 0; b < BANKS; b++)
          spread = {spread, $sformatf(" %0d", bank_screens[b])};
        $display("workload: screens per bank%s; %0d quote beats, %0d of them END markers", spread,
                 quote_beats + end_beats, end_beats);
      end
      $display("FIGURE screens_per_kcycle %0d", int'(rate));
      $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * clk_period));
      $display("FIGURE window_end_ns %0d", longint'(real'(window_end) * clk_period));
      $display("FIGURE walk_contexts %0d", CONTEXTS);

      check_counters();
      check_sample_entries(1);
    endtask

    // WORKLOAD OF WALKS ENDED BY END
    // Orders that no book can fill, so every walk ends by the END after its eighth quote and the
    // next walk of the context takes over while the DONE record is still on its way.
    task automatic test_workload_end();
      int warmup;
      int window;
      int goal;
      int takers[4];
      int makers[4][16];
      longint orders_before;
      longint done_before;
      real grant_ratio;
      real rate;
      warmup = 4000;
      window = 30000;
      void'($value$plusargs("window=%d", window));
      goal = 1700 * CONTEXTS / 16;

      // Sixteen makers per taker, two SRAMs of every bank, and the four takers cover all 32 SRAMs
      for (int t = 0; t < 4; t++) begin
        takers[t] = 16 + 32 * t;
        for (int m = 0; m < 16; m++) begin
          int offset;
          int column;
          offset = m % 8 + 8 * ((m % 8 + m / 8 + 2 * (t % 2)) % 4);
          column = offset + 1;
          makers[t][m] = (takers[t] + 128 - column) % 128;
          load_entry(pair_entry(makers[t][m], takers[t]), LINE_FULL, LINE_FULL, LINE_FULL, LINE_FULL);
        end
      end
      set_rate(0, 32'h4000_0000);
      book_extra_latency = 0;
      lone_credit_wait = 1_000_000;

      window_start = cycle + warmup;
      window_end = window_start + window;
      window_screens = 0;
      window_grants = 0;
      window_orders = 0;
      window_quote_beats = 0;
      window_request_beats = 0;
      orders_before = orders.size();
      done_before = done_total;
      while (cycle < window_end) begin
        order_c o;
        int t;
        int kinds[$];
        wait_orders_below(CONTEXTS);
        t = $urandom_range(3, 0);
        o = new_order(takers[t], $urandom_range(1, 0), 0, 64'hFFFF_FFFF);
        kinds = '{0, 0, 0, 0, 1, 1, 1, 1};
        kinds.shuffle();
        foreach (kinds[q])
          add_quote(o, makers[t][$urandom_range(15, 0)], kinds[q] ? 64'h8000_0000 : 64'd1);
        o.end_delay = 3;
        submit(o);
      end
      wait_quiet(20000);

      grant_ratio = real'(window_grants) / real'(window_screens);
      rate = real'(window_screens) * 1000.0 / real'(window);
      $display("workload_end: %0d walk contexts, %0d orders, %0d DONE records, grant ratio %0.3f",
               CONTEXTS, orders.size() - orders_before, done_total - done_before, grant_ratio);
      $display("workload_end: window of %0d cycles after %0d: %0d screens, %0d orders, %0.3f quote beats and %0.3f request beats per cycle",
               window, warmup, window_screens, window_orders, real'(window_quote_beats) / window,
               real'(window_request_beats) / window);
      $display("FIGURE end_walk_screens_per_kcycle %0d", int'(rate));
      if (done_total - done_before != orders.size() - orders_before)
        fail($sformatf("%0d DONE records for %0d orders", done_total - done_before, orders.size() - orders_before));
      if (int'(rate) < goal)
        fail($sformatf("walks ended by END: %0d screens per 1000 cycles, below %0d at %0d walk contexts", int'(rate), goal,
                       CONTEXTS));

      check_counters();
      check_sample_entries(2);
    endtask

    // SAME PAIR
    function automatic order_c pair_order(int maker, int taker, int quotes, longint quantity_low,
                                          longint quantity_high, int currency, bit fill_all);
      order_c o;
      longint total;
      o = new_order(taker, $urandom_range(1, 0), currency, 0);
      total = 0;
      for (int q = 0; q < quotes; q++) begin
        longint quantity;
        quantity = random_between(quantity_low, quantity_high);
        add_quote(o, maker, quantity);
        total += quantity;
      end
      if (!fill_all)
        total = total + 1;
      o.quantity = 32'(total);
      o.remaining = total;
      return o;
    endfunction

    function automatic longint entry_grants(int e, longint granted_before, longint each);
      return (granted_total[e] - granted_before) / each;
    endfunction

    task automatic expect_grants(input string what, input int e, input longint granted_before, input longint each,
                                 input longint expected);
      longint got;
      got = entry_grants(e, granted_before, each);
      if (got * each != granted_total[e] - granted_before || got != expected)
        fail($sformatf("%s: entry %0d granted %0d of notional %0d (total %0d), expected %0d",
                       what, e, got, each, granted_total[e] - granted_before, expected));
      $display("%s: entry %0d granted %0d screens as expected", what, e, got);
    endtask

    task automatic test_same_pair();
      int maker;
      int taker;
      int e;
      int target;
      int stream_entries[$];
      longint prior;
      order_c held[$];

      set_rate(0, 32'h8000_0000);
      set_rate(1, 32'hFFFF_FFFF);

      // One pair from every context at once, all granted
      e = pair_entry(70, 3);
      load_entry(e, LINE_FULL - 1000, LINE_FULL - 2000, 200_000_000, 250_000_000);
      for (int n = 0; n < 3*CONTEXTS; n++)
        submit(pair_order(70, 3, 6, 1000, 9000, 0, 1));
      wait_quiet(40000);
      check_entry_lines(e);
      $display("same_pair: %0d screens on entry %0d granted, lines now %0d %0d %0d %0d",
               bank_count[entry_bank(e)][0], e, line_value[e][0], line_value[e][1], line_value[e][2], line_value[e][3]);

      // Equal notionals run the lines out, whatever order the bank sees them in
      e = pair_entry(101, 40);
      load_entry(e, 37*1000 + 123, 40*1000, 38*1000 + 5, LINE_FULL);
      prior = granted_total[e];
      for (int n = 0; n < 2*CONTEXTS; n++)
        submit(pair_order(101, 40, 6, 1000, 1000, 1, 0));
      wait_quiet(40000);
      expect_grants("same_pair exhaustion", e, prior, 1000, 37);
      check_entry_lines(e);

      // Eight entries of one SRAM, one of them running out
      target = $urandom_range(31, 0);
      for (int x = $urandom_range(255, 0); stream_entries.size() < 8; x = (x + 37) % 256) begin
        int candidate;
        candidate = x * 32 + target;
        if (entry_valid(candidate) && !entry_touched[candidate] && !(candidate inside {stream_entries})) begin
          entry_pair(candidate, maker, taker);
          if (maker != taker)
            stream_entries.push_back(candidate);
        end
      end
      foreach (stream_entries[i]) begin
        if (i == 0)
          load_entry(stream_entries[i], 20*1000 + 7, 20*1000 + 7, 21*1000, 30*1000);
        else
          load_entry(stream_entries[i], LINE_FULL, LINE_FULL - 5, LINE_FULL - 77, 100_000_000);
      end
      prior = granted_total[stream_entries[0]];
      for (int n = 0; n < 48; n++) begin
        int which;
        which = (n % 3 == 0) ? 0 : 1 + n % 7;
        entry_pair(stream_entries[which], maker, taker);
        if (which == 0)
          submit(pair_order(maker, taker, 6, 1000, 1000, 1, 0));
        else
          submit(pair_order(maker, taker, 6, 500, 30000, $urandom_range(1, 0), 1));
      end
      wait_quiet(40000);
      expect_grants("same_pair one SRAM", stream_entries[0], prior, 1000, 20);
      foreach (stream_entries[i])
        check_entry_lines(stream_entries[i]);

      // Every context opens first, then all quotes go at once
      e = pair_entry(70, 3);
      for (int n = 0; n < CONTEXTS; n++) begin
        order_c o;
        o = pair_order(70, 3, 8, 100, 5000, 0, 1);
        o.hold = 1;
        held.push_back(o);
        submit(o);
      end
      foreach (held[i])
        wait_opened(held[i]);
      wait_cycles(10);
      foreach (held[i])
        held[i].hold = 0;
      wait_quiet(40000);
      check_entry_lines(e);

      // Bursts from every context against lines that run out mid-burst
      e = pair_entry(33, 120);
      load_entry(e, 50*777 + 776, LINE_FULL, LINE_FULL, 60*777);
      prior = granted_total[e];
      held.delete();
      for (int n = 0; n < CONTEXTS; n++) begin
        order_c o;
        o = new_order(120, n % 2, 1, 0);
        for (int q = 0; q < 8; q++)
          add_quote(o, 33, 777);
        o.quantity = 32'(8 * 777);
        o.remaining = 8 * 777;
        o.hold = 1;
        held.push_back(o);
        submit(o);
      end
      foreach (held[i])
        wait_opened(held[i]);
      foreach (held[i])
        held[i].hold = 0;
      wait_quiet(40000);
      expect_grants("same_pair burst", e, prior, 777, 50);
      check_entry_lines(e);
      check_counters();

      same_pair_stream();
    endtask

    // SAME-PAIR STREAM RATE
    // Every context streams grants on one pair, first alone and then while software writes lines
    // of other pairs of the same SRAM, seven unless +stream_writes says fewer. The bank reads that
    // SRAM in every cycle of the stream, so those writes wait in the write buffer beside the
    // stream's own entry, and the specification lets up to seven wait without a stall.
    // The rate is read on the fill link. Every screen of the bank is granted and gives one FILL,
    // and a context's records of one screen have left before its next response, so the bank's
    // FILLs leave one per cycle while the bank answers one screen per cycle. A line write takes
    // one bank cycle without a FILL, and any other cycle without one is a stall.
    localparam int STREAM_QUOTES = 90;
    localparam int STREAM_SETTLE = 48;   // FILLs before the count starts, every context busy
    localparam int STREAM_ALONE = 200;

    function automatic longint cadence_gaps(int first);
      return (cadence_cycle[$] - cadence_cycle[first]) - longint'(cadence_cycle.size() - 1 - first);
    endfunction

    task automatic same_pair_stream();
      int writes;
      int target;
      int hot;
      int others[$];
      int maker;
      int taker;
      int first;
      bit context_used[CONTEXTS];
      longint gaps;
      order_c streams[$];

      writes = 7;
      void'($value$plusargs("stream_writes=%d", writes));
      if (writes < 0 || writes > 7)
        fail($sformatf("bench: +stream_writes=%0d, at most 7", writes));
      target = $urandom_range(31, 0);
      for (int x = $urandom_range(255, 0); others.size() < 8; x = (x + 97) % 256) begin
        int candidate;
        candidate = x * 32 + target;
        if (entry_valid(candidate) && !entry_touched[candidate] && !(candidate inside {others}))
          others.push_back(candidate);
      end
      hot = others.pop_front();
      load_entry(hot, LINE_FULL - 3, LINE_FULL - 50_000, 200_000_000, LINE_FULL);
      foreach (others[k])
        load_random_entry(others[k]);

      // Every context opens one long walk on the pair, and all start together
      entry_pair(hot, maker, taker);
      for (int n = 0; n < CONTEXTS; n++) begin
        order_c o;
        o = pair_order(maker, taker, STREAM_QUOTES, 100, 5000, 0, 1);
        o.hold = 1;
        streams.push_back(o);
        submit(o);
      end
      foreach (streams[i])
        wait_opened(streams[i]);
      foreach (context_used[c])
        context_used[c] = 0;
      foreach (streams[i]) begin
        if (context_used[streams[i].ctx])
          fail("bench: two stream walks share a context");
        context_used[streams[i].ctx] = 1;
      end
      cadence_cycle.delete();
      cadence_bank = entry_bank(hot);
      foreach (streams[i])
        streams[i].hold = 0;

      // The stream alone
      while (cadence_cycle.size() < STREAM_SETTLE + STREAM_ALONE)
        @(ports.clk_edge);
      first = STREAM_SETTLE - 1;
      gaps = cadence_gaps(first);
      $display("same_pair stream: bank %0d answered %0d screens on entry %0d in %0d cycles",
               cadence_bank, STREAM_ALONE, hot, STREAM_ALONE + gaps);
      if (gaps != 0)
        fail($sformatf("same-pair stream on entry %0d stalled %0d cycles in %0d screens with no other request on bank %0d",
                       hot, gaps, STREAM_ALONE, cadence_bank));

      // Line writes to the other pairs, one at a time
      first = cadence_cycle.size() - 1;
      for (int k = 0; k < writes; k++) begin
        line_write(others[k], k % 4, random_between(0, LINE_FULL));
        wait_cycles(30);
        foreach (streams[i])
          if (streams[i].completed)
            fail("bench: a stream walk ended before the line writes did");
        gaps = cadence_gaps(first);
        $display("same_pair stream: %0d line writes waiting, %0d cycles without a FILL", k + 1, gaps);
        if (gaps < k + 1)
          fail($sformatf("bench: %0d line writes on bank %0d left only %0d cycles without a FILL", k + 1,
                         cadence_bank, gaps));
        if (gaps > k + 1)
          fail($sformatf("same-pair stream on entry %0d stalled %0d cycles with %0d writes to other entries of its SRAM waiting",
                         hot, gaps - (k + 1), k + 1));
      end
      cadence_bank = -1;
      wait_quiet(40000);
      check_entry_lines(hot);
      foreach (others[k])
        check_entry_lines(others[k]);
    endtask

    // CONFIGURATION
    task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
      logic [31:0] value;
      ahb_acquire();
      ahb_read(address, value, RESP_OKAY);
      ahb_release();
      if (value != (expected & mask))
        fail($sformatf("register 0x%03h reads %08h, expected %08h", address, value, expected & mask));
    endtask

    task automatic bad_size_transfer(input bit write, input logic [15:0] address, input logic [2:0] size);
      int id;
      int resp;
      logic [31:0] data;
      ahb_acquire();
      id = ahb.post(write, address, $urandom(), size, 1);
      ahb.finish(id, data, resp);
      ahb_release();
      if (resp != RESP_ERROR)
        fail($sformatf("%s of size %0d at 0x%03h answered %0d, expected ERROR", pick(write, "write", "read"),
                       size, address, resp));
    endtask

    task automatic test_config();
      logic [31:0] value;
      logic [63:0] bits;
      logic [63:0] result;
      logic [1:0] status;
      longint new_value;
      longint unapplied;
      int resp;
      int e;
      int entries[$];
      order_c o;
      order_c running[$];
      logic [15:0] unmapped[7];

      unmapped = '{16'h008, 16'h00C, 16'h034, 16'h0FC, 16'h180, 16'h800, 16'hFFFC};

      // Registers
      expect_register(REG_ID, '1, ID_VALUE);
      expect_register(REG_STATUS, 32'h1, 32'h0);
      foreach (unmapped[i]) begin
        logic [15:0] address;
        address = unmapped[i];
        ahb_acquire();
        ahb_write(address, 32'hDEAD_BEEF, RESP_OKAY);
        ahb_release();
        expect_register(address, '1, 32'h0);
      end
      for (int r = 0; r < 4; r++) begin
        value = $urandom();
        ahb_acquire();
        ahb_write(REG_OP_ENTRY + 16'(4*r), value, RESP_OKAY);
        ahb_release();
        staged_known[r] = 0;
        expect_register(REG_OP_ENTRY + 16'(4*r), (r == 0) ? 32'h1FFF : (r == 1) ? 32'h7 : '1, value);
      end

      // Read-only registers ignore writes, OP_COMMAND reads 0
      ahb_acquire();
      ahb_write(REG_ID, 32'h0, RESP_OKAY);
      ahb_write(REG_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
      ahb_write(REG_OP_RESULT0, 32'h1234_5678, RESP_OKAY);
      ahb_write(REG_OP_STATUS, 32'h3, RESP_OKAY);
      ahb_release();
      expect_register(REG_ID, '1, ID_VALUE);
      expect_register(REG_STATUS, '1, 32'h0);
      expect_register(REG_OP_COMMAND, '1, 32'h0);
      expect_register(REG_OP_STATUS, '1, 32'h0);

      // Transfers this slave never sees
      ahb_acquire();
      begin
        int ids[4];
        logic [31:0] unused;
        ahb.other_wait_percent = 60;
        ids[0] = ahb.post(1, REG_OP_DATA0, 32'h1234_5678, 3'd2, 1);
        ids[1] = ahb.post(1, REG_OP_DATA0, 32'hFFFF_0000, 3'd2, 0);
        ids[2] = ahb.post(0, REG_OP_DATA0, '0, 3'd2, 0);
        ids[3] = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_READ), 3'd2, 0);
        for (int r = 0; r < 4; r++)
          ahb.finish(ids[r], unused, resp);
        ahb.other_wait_percent = 0;
      end
      ahb_release();
      staged_known[2] = 0;
      expect_register(REG_OP_DATA0, '1, 32'h1234_5678);

      // Wrong sizes and operation kinds
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        bad_size_transfer(1, REG_OP_DATA0, 3'(size));
        bad_size_transfer(0, REG_ID, 3'(size));
        bad_size_transfer(1, REG_RATE_BASE + 16'h8, 3'(size));
        bad_size_transfer(0, REG_RATE_BASE + 16'h8, 3'(size));
        bad_size_transfer(1, REG_OP_COMMAND, 3'(size));
      end
      expect_register(REG_OP_DATA0, '1, 32'h1234_5678);
      check_rate(2);
      e = pair_entry(5, 77);
      load_entry(e, 1111, 2222, 3333, 4444);
      for (int kind = 0; kind < 8; kind += 7) begin
        ahb_acquire();
        stage(e, 0, 32'(-5), '0, resp);
        ahb_write(REG_OP_COMMAND, 32'(kind), RESP_ERROR);
        ahb_release();
        expect_register(REG_STATUS, 32'h3, 32'h2);
      end
      check_entry_lines(e);
      expect_register(REG_STATUS, 32'h3, 32'h0);

      // Line writes and reads in every bank
      for (int b = 0; b < BANKS; b++) begin
        int maker;
        int taker;
        do begin
          e = b + 8 * $urandom_range(1015, 0);
        end while (!entry_valid(e) || entry_touched[e]);
        entries.push_back(e);
        load_entry(e, random_between(0, LINE_FULL), random_between(0, LINE_FULL), random_between(0, LINE_FULL),
                   random_between(0, LINE_FULL));
        for (int line = 0; line < 4; line++) begin
          line_write(e, line, random_between(0, LINE_FULL));
          check_entry_lines(e);
        end
        line_write(e, b % 4, LINE_FULL + 1);
        line_write(e, (b + 1) % 4, 64'hFFFF_FFFF);
        line_write(e, (b + 2) % 4, 0);
        check_entry_lines(e);
      end

      // Adjusts with nothing in flight
      e = entries[0];
      line_write(e, 0, 1000);
      line_adjust(e, 0, 250, new_value, unapplied);
      line_adjust(e, 0, -1250, new_value, unapplied);
      if (new_value != 0 || unapplied != 0)
        fail($sformatf("adjust to exactly 0 left %0d with %0d unapplied", new_value, unapplied));
      line_adjust(e, 0, -700, new_value, unapplied);
      if (new_value != 0 || unapplied != 700)
        fail($sformatf("adjust below 0 left %0d with %0d unapplied, expected 0 and 700", new_value, unapplied));
      line_write(e, 1, LINE_FULL - 10);
      line_adjust(e, 1, 10, new_value, unapplied);
      line_adjust(e, 1, 5000, new_value, unapplied);
      if (new_value != LINE_FULL || unapplied != 5000)
        fail($sformatf("adjust above the maximum left %0d with %0d unapplied, expected %0d and 5000",
                       new_value, unapplied, LINE_FULL));
      line_adjust(e, 2, 0, new_value, unapplied);
      line_adjust(e, 3, -64'sd2147483648, new_value, unapplied);
      line_adjust(e, 3, 64'sd2147483647, new_value, unapplied);
      line_adjust(e, 2, -1, new_value, unapplied);
      check_entry_lines(e);

      // Adjusts racing grants of one pair
      set_rate(3, 32'hFFFF_FFFF);
      e = pair_entry(44, 100);
      load_entry(e, 150_000_000, 150_000_000, LINE_FULL - 200_000, 150_000_000);
      for (int n = 0; n < 3*CONTEXTS; n++)
        submit(pair_order(44, 100, 6, 1000, 40000, 3, 1));
      for (int n = 0; n < 12; n++) begin
        wait_cycles($urandom_range(60, 10));
        line_adjust(e, n % 4, (n % 2) ? -longint'($urandom_range(900_000, 1)) : longint'($urandom_range(900_000, 1)),
                    new_value, unapplied);
      end
      line_adjust(e, 2, 64'sd2_000_000_000, new_value, unapplied);
      wait_quiet(40000);
      check_entry_lines(e);

      // Clamping while grants are in flight
      e = pair_entry(45, 101);
      load_entry(e, 40*1000, LINE_FULL, LINE_FULL - 30*1000, LINE_FULL);
      for (int n = 0; n < 2*CONTEXTS; n++)
        submit(pair_order(45, 101, 6, 1000, 1000, 3, 1));
      wait_cycles(150);
      line_adjust(e, 2, 64'sd2_000_000, new_value, unapplied);
      $display("config: adjust at the maximum in flight left %0d with %0d unapplied", new_value, unapplied);
      wait_cycles(40);
      line_adjust(e, 0, -64'sd1_000_000, new_value, unapplied);
      $display("config: adjust below 0 in flight left %0d with %0d unapplied", new_value, unapplied);
      wait_quiet(40000);
      check_entry_lines(e);

      // Rate write against running walks
      set_rate(5, 32'h4000_0000);
      begin
        int old_entry;
        int new_entry;
        longint old_before;
        longint new_before;
        old_entry = pair_entry(60, 9);
        new_entry = pair_entry(61, 9);
        load_entry(old_entry, 60_000, 60_000, 60_000, 60_000);
        load_entry(new_entry, 60_000, 60_000, 60_000, 60_000);
        old_before = granted_total[old_entry];
        new_before = granted_total[new_entry];
        for (int n = 0; n < 4; n++) begin
          o = new_order(9, 0, 5, 0);
          for (int q = 0; q < 3; q++)
            add_quote(o, 60, 40_000);
          o.quantity = 32'(3 * 40_000);
          o.remaining = 3 * 40_000;
          o.hold = 1;
          running.push_back(o);
          submit(o);
        end
        foreach (running[i])
          wait_opened(running[i]);
        set_rate(5, 32'hFFFF_FFFF);
        for (int n = 0; n < 4; n++) begin
          o = new_order(9, 1, 5, 0);
          for (int q = 0; q < 3; q++)
            add_quote(o, 61, 40_000);
          o.quantity = 32'(3 * 40_000);
          o.remaining = 3 * 40_000;
          submit(o);
        end
        foreach (running[i])
          running[i].hold = 0;
        wait_quiet(40000);
        expect_grants("config old rate", old_entry, old_before, 10_000, 6);
        expect_grants("config new rate", new_entry, new_before, 40_000, 1);
        check_entry_lines(old_entry);
        check_entry_lines(new_entry);
      end

      // Counters, sticky error and ERROR_BANKS
      check_counters();
      for (int b = 0; b < BANKS; b++)
        for (int index = 5; index < 8; index++)
          counter_read(b, index, 0, value);
      check_error_banks();
      e = entries[3];
      raw_write(e, 1, encode_half(5, 6) ^ 64'h0000_0000_0000_0101);
      line_read(e, 2, new_value);
      check_error_banks();
      clear_error_banks(8'h00);
      check_error_banks();
      clear_error_banks(8'hFF ^ (8'h1 << entry_bank(e)));
      check_error_banks();
      clear_error_banks(8'h1 << entry_bank(e));
      check_error_banks();
      line_write(e, 2, 5);
      line_write(e, 3, 6);
      check_entry_lines(e);
      for (int c = 0; c < 8; c++)
        check_rate(c);

      // Commands back to back with new data each time, rate accesses between them
      for (int n = 0; n < 16; n++) begin
        e = entries[n % BANKS];
        line_write(e, n % 4, random_between(0, LINE_FULL));
        set_rate(8 + n % 8, $urandom());
        line_adjust(e, (n + 1) % 4, random_between(-200_000, 200_000), new_value, unapplied);
        check_rate(8 + (n + 3) % 8);
        line_read(e, (n + 2) % 4, new_value);
        check_error_banks();
      end

      // Raw reads in every bank
      foreach (entries[b]) begin
        raw_read(entries[b], 0, bits);
        raw_read(entries[b], 1, bits);
      end
    endtask

    // ECC
    function automatic logic [63:0] flip(logic [63:0] bits, int position);
      bits[position] = ~bits[position];
      return bits;
    endfunction

    task automatic screen_once(input int maker, input int taker, input longint quantity, input int currency);
      order_c o;
      o = new_order(taker, 0, currency, quantity);
      add_quote(o, maker, quantity);
      submit(o);
    endtask

    task automatic test_ecc();
      int maker;
      int taker;
      int e;
      int f;
      int entries[$];
      logic [63:0] bits;
      logic [31:0] value;
      longint new_value;
      longint unapplied;
      int same_sram[$];
      order_c held;

      set_rate(0, 32'hFFFF_FFFF);
      for (int b = 0; b < BANKS; b++) begin
        for (int n = 0; n < 2; n++) begin
          do begin
            e = b + 8 * $urandom_range(1015, 0);
            entry_pair(e, maker, taker);
          end while (!entry_valid(e) || entry_touched[e] || maker == taker);
          entries.push_back(e);
          load_entry(e, 100, 50_000_000, 50_000_000, 50_000_000);
        end
      end

      // Raw data is stored as written and never used uncorrected
      e = entries[0];
      entry_pair(e, maker, taker);
      bits = flip(encode_half(100, 50_000_000), 20);
      raw_write(e, 0, bits);
      raw_read(e, 0, bits);
      screen_once(maker, taker, 1000, 0);
      wait_quiet(4000);
      counter_read(entry_bank(e), 2, 0, value);
      raw_read(e, 0, bits);
      line_read(e, 0, new_value);
      counter_read(entry_bank(e), 1, 0, value);

      // Every bit position, data and check, corrected and written back
      for (int round = 0; round < 4; round++) begin
        foreach (entries[i]) begin
          int position;
          int h;
          position = (round * 16 + i) % 64;
          h = (i + round) % 2;
          line_write(entries[i], 0, 50_000_000);
          bits = flip(encode_half(line_value[entries[i]][2*h], line_value[entries[i]][2*h+1]), position);
          raw_write(entries[i], h, bits);
        end
        foreach (entries[i]) begin
          entry_pair(entries[i], maker, taker);
          screen_once(maker, taker, random_between(1, 5000), 0);
        end
        wait_quiet(8000);
        for (int b = 0; b < BANKS; b++)
          counter_read(b, 2, 0, value);
        foreach (entries[i]) begin
          raw_read(entries[i], 0, bits);
          raw_read(entries[i], 1, bits);
        end
      end

      // Raw write kept away from the screen behind it while the SRAM stays busy
      e = entries[2];
      for (int x = 1; x < 1024 && same_sram.size() < 6; x++) begin
        f = (e + 32*x) % ENTRIES;
        entry_pair(f, maker, taker);
        if (entry_valid(f) && !entry_touched[f] && maker != taker) begin
          same_sram.push_back(f);
          load_entry(f, LINE_FULL, LINE_FULL, LINE_FULL, LINE_FULL);
        end
      end
      line_write(e, 0, 100);
      for (int n = 0; n < 3*CONTEXTS; n++) begin
        entry_pair(same_sram[n % same_sram.size()], maker, taker);
        submit(pair_order(maker, taker, 8, 1, 3000, 0, 1));
      end
      entry_pair(e, maker, taker);
      held = new_order(taker, 0, 0, 1000);
      add_quote(held, maker, 1000);
      held.hold = 1;
      order_queue.push_front(held.index);
      outstanding_orders++;
      wait_opened(held);
      wait_cycles(100);
      raw_write(e, 0, flip(encode_half(100, line_value[e][1]), 25));
      held.hold = 0;
      wait_quiet(20000);
      raw_read(e, 0, bits);
      check_entry_lines(e);
      foreach (same_sram[i])
        check_entry_lines(same_sram[i]);

      // Uncorrectable words are skipped and reported with their address
      e = entries[4];
      f = entries[5];
      check_counters();
      counter_read(entry_bank(e), 4, 1, value);
      raw_write(e, 0, flip(flip(encode_half(9_000_000, 8_000_000), 3), 40));
      entry_pair(e, maker, taker);
      screen_once(maker, taker, 10, 0);
      wait_quiet(4000);
      counter_read(entry_bank(e), 3, 0, value);
      counter_read(entry_bank(e), 1, 0, value);
      counter_read(entry_bank(e), 4, 0, value);
      raw_write(f, 1, flip(flip(encode_half(7_000_000, 6_000_000), 57), 62));
      entry_pair(f, maker, taker);
      screen_once(maker, taker, 10, 0);
      wait_quiet(4000);
      counter_read(entry_bank(f), 4, 0, value);
      counter_read(entry_bank(e), 4, 1, value);
      counter_read(entry_bank(e), 4, 0, value);
      check_error_banks();
      raw_read(e, 0, bits);
      raw_read(f, 1, bits);

      // Line operations on an uncorrectable half
      line_read(e, 0, new_value);
      line_read(e, 1, new_value);
      line_adjust(e, 1, 5000, new_value, unapplied);
      raw_read(e, 0, bits);
      line_write(e, 0, 9_000_001);
      raw_read(e, 0, bits);
      entry_pair(e, maker, taker);
      screen_once(maker, taker, 10, 0);
      wait_quiet(4000);
      line_write(e, 1, 8_000_000);
      screen_once(maker, taker, 10, 0);
      wait_quiet(4000);
      line_write(f, 3, 6_000_000);
      line_write(f, 2, 7_000_000);
      entry_pair(f, maker, taker);
      screen_once(maker, taker, 10, 0);
      wait_quiet(4000);
      check_entry_lines(e);
      check_entry_lines(f);
      check_error_banks();
      clear_error_banks(8'hFF);
      check_error_banks();

      // One double error per bank, in both halves
      foreach (entries[i]) begin
        if (i == 4 || i == 5)
          continue;
        bits = flip(flip(encode_half(line_value[entries[i]][2*(i%2)], line_value[entries[i]][2*(i%2)+1]), i), 63 - i);
        raw_write(entries[i], i % 2, bits);
      end
      for (int b = 0; b < BANKS; b++)
        counter_read(b, 4, 1, value);
      foreach (entries[i]) begin
        if (i == 4 || i == 5)
          continue;
        entry_pair(entries[i], maker, taker);
        screen_once(maker, taker, 10, 0);
        wait_quiet(4000);
      end
      check_counters();
      check_error_banks();
      foreach (entries[i]) begin
        if (i == 4 || i == 5)
          continue;
        line_write(entries[i], 2*(i%2), 1_000_000);
        line_write(entries[i], 2*(i%2) + 1, 2_000_000);
      end
      check_all_entries();
    endtask

    // WALKS
    task automatic test_walks();
      order_c o;
      int e;
      longint prior;
      build_pool(8, 64'd200_000_000, 0);
      set_rate(0, 32'h8000_0000);
      set_rate(1, 32'hFFFF_FFFF);
      set_rate(2, 32'h4000_0000);
      set_rate(3, 0);

      // Overlapped walks, three orders per context
      for (int n = 0; n < 3*CONTEXTS; n++)
        submit(pool_order(3, 3));
      wait_quiet(20000);

      // Stale quotes: the first quote fills the order while more are on the way
      for (int n = 0; n < 2*CONTEXTS; n++) begin
        int t;
        int slot;
        t = $urandom_range(7, 0);
        do slot = $urandom_range(7, 0); while (!pool_ample[t*8 + slot]);
        o = new_order(t, 1, 1, 5000);
        for (int q = 0; q < 6; q++)
          add_quote(o, pool_maker[t*8 + slot], 5000 + q);
        submit(o);
      end
      wait_quiet(20000);
      $display("walks: %0d stale quotes answered so far", stale_total);

      // A third order on a context waits for the END of the first walk with its bit
      for (int n = 0; n < 3*CONTEXTS; n++) begin
        o = pool_order(2, 2);
        o.end_delay = 60;
        submit(o);
      end
      wait_quiet(40000);

      // Maker equal to taker, zero quantities, zero rate
      for (int n = 0; n < CONTEXTS; n++) begin
        int t;
        t = $urandom_range(7, 0);
        o = new_order(t, 0, n % 3, 0);
        add_quote(o, t, 5000);
        add_quote(o, pool_maker[t*8 + 0], 0);
        add_quote(o, t, 0);
        for (int slot = 0; slot < 8; slot++)
          add_quote(o, pool_maker[t*8 + slot], 3000);
        add_quote(o, t, 7000);
        o.quantity = 32'(4 * 3000);
        o.remaining = 4 * 3000;
        submit(o);
        o = new_order(t, 1, $urandom_range(3, 0), 0);
        submit(o);
        o = new_order(t, 1, 3, 9000);
        for (int slot = 0; slot < 8; slot++)
          add_quote(o, pool_maker[t*8 + slot], 3000);
        submit(o);
      end
      wait_quiet(20000);

      // Walks with no quotes and walks that run out
      for (int n = 0; n < CONTEXTS; n++) begin
        int t;
        t = $urandom_range(7, 0);
        o = new_order(t, 0, 0, 1000);
        submit(o);
        o = new_order(t, 1, 1, 100_000);
        for (int slot = 0; slot < 8; slot++)
          add_quote(o, pool_maker[t*8 + slot], 2000 + slot);
        submit(o);
        o = new_order(t, 0, 1, 32'hFFFF_FFFF);
        for (int slot = 0; slot < 4; slot++)
          add_quote(o, pool_maker[t*8 + slot], 32'hFFFF_FFFF);
        submit(o);
      end
      wait_quiet(20000);

      // Notional at both ends of the line
      set_rate(4, 32'h4000_0000);
      set_rate(5, 32'hFFFF_FFFF);
      e = pair_entry(111, 50);
      load_entry(e, LINE_FULL, LINE_FULL, LINE_FULL, LINE_FULL);
      prior = granted_total[e];
      o = new_order(50, 0, 4, 64'h8000_0000);
      add_quote(o, 111, 64'h8000_0000);
      submit(o);
      wait_quiet(4000);
      o = new_order(50, 0, 5, 64'h1000_0000);
      add_quote(o, 111, 64'h1000_0000);
      submit(o);
      wait_quiet(4000);
      o = new_order(50, 1, 5, LINE_FULL + 1);
      add_quote(o, 111, LINE_FULL + 1);
      submit(o);
      wait_quiet(4000);
      set_rate(6, 32'h8000_0000);
      o = new_order(50, 1, 6, 64'h2000_0000);
      add_quote(o, 111, 64'h1FFF_FFFF);
      add_quote(o, 111, 64'h1FFF_FFFE);
      submit(o);
      wait_quiet(4000);
      o = new_order(50, 1, 5, LINE_FULL);
      add_quote(o, 111, LINE_FULL);
      submit(o);
      wait_quiet(4000);
      check_entry_lines(e);
      if (granted_total[e] - prior != LINE_FULL)
        fail($sformatf("notional ends: entry %0d granted %0d in all, expected %0d", e, granted_total[e] - prior, LINE_FULL));
      o = new_order(50, 1, 5, 1);
      add_quote(o, 111, 1);
      submit(o);
      wait_quiet(4000);
      line_write(e, 2, 1);
      o = new_order(50, 1, 5, 1);
      add_quote(o, 111, 1);
      submit(o);
      wait_quiet(4000);
      check_entry_lines(e);
      $display("walks: %0d orders, %0d screens, %0d grants, %0d stale, %0d not screened, %0d DONE records",
               orders.size(), screens_total, grants_total, stale_total, no_screen_total, done_total);
      check_counters();
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      build_pool(12, 64'd200_000_000, 0);
      for (int c = 0; c < 4; c++)
        set_rate(c, 32'(random_between(64'h4000_0000, 64'hFFFF_FFFF)));
      book_random_pick = 1;
      for (int phase = 0; phase < 4; phase++) begin
        case (phase)
          0: begin
            fill_ready_percent = 30;
            fill_ready_burst = 0;
            request_ready_percent = 100;
          end
          1: begin
            fill_ready_percent = 100;
            request_ready_percent = 25;
            request_ready_burst = 0;
          end
          2: begin
            fill_ready_percent = 50;
            fill_ready_burst = 200;
            request_ready_percent = 50;
            request_ready_burst = 150;
          end
          default: begin
            fill_ready_percent = 60;
            fill_ready_burst = 8;
            request_ready_percent = 40;
            request_ready_burst = 5;
            order_gap_percent = 30;
          end
        endcase
        for (int n = 0; n < 120; n++) begin
          wait_orders_below(12);
          submit(pool_order($urandom_range(4, 1), 4));
        end
        if (phase == 2) begin
          // Both links stopped while the core keeps walking
          fill_ready_percent = 0;
          request_ready_percent = 0;
          wait_cycles(600);
          fill_ready_percent = 50;
          request_ready_percent = 50;
        end
        wait_quiet(60000);
        $display("backpressure phase %0d: %0d orders, %0d fills, %0d results so far", phase, orders.size(),
                 fill_total, result_total);
      end
      fill_ready_percent = 100;
      request_ready_percent = 100;
      order_gap_percent = 0;

      // Single-cycle stalls inside a row of fill records, each one caught by the skid register
      book_random_pick = 0;
      for (int pattern = 0; pattern < 4; pattern++) begin
        case (pattern)
          0: fill_pattern = '{1, 0};
          1: fill_pattern = '{1, 1, 0};
          2: fill_pattern = '{1, 0, 1, 1, 0};
          default: fill_pattern = '{1, 1, 1, 0, 1, 0, 0, 1};
        endcase
        for (int n = 0; n < 40; n++) begin
          wait_orders_below(12);
          submit(pool_order($urandom_range(6, 3), 4));
        end
        wait_quiet(20000);
      end
      fill_pattern.delete();
      $display("backpressure: %0d orders, %0d fills after the stall patterns", orders.size(), fill_total);
      check_counters();
      check_sample_entries(2);
    endtask

    // RANDOM TRAFFIC
    int random_parties[$];
    bit random_stop = 0;

    function automatic order_c random_order(int currencies);
      order_c o;
      int t;
      int quotes;
      longint quantity;
      t = random_parties[$urandom_range(random_parties.size() - 1, 0)];
      case ($urandom_range(19, 0))
        0: quantity = 0;
        1: quantity = 64'hFFFF_FFFF;
        2, 3: quantity = random_between(1, 100);
        default: quantity = random_between(1, 60_000);
      endcase
      o = new_order(t, $urandom_range(1, 0), $urandom_range(currencies - 1, 0), quantity);
      quotes = $urandom_range(10, 0);
      for (int q = 0; q < quotes; q++) begin
        int maker;
        longint size;
        maker = ($urandom_range(15, 0) == 0) ? t : random_parties[$urandom_range(random_parties.size() - 1, 0)];
        case ($urandom_range(15, 0))
          0: size = 0;
          1: size = 64'hFFFF_FFFF;
          default: size = random_between(1, 30_000);
        endcase
        add_quote(o, maker, size);
      end
      if ($urandom_range(9, 0) == 0)
        o.end_delay = $urandom_range(40, 1);
      return o;
    endfunction

    task automatic random_pool(input int parties);
      random_parties.delete();
      while (random_parties.size() < parties) begin
        int p;
        p = $urandom_range(127, 0);
        if (!(p inside {random_parties}))
          random_parties.push_back(p);
      end
      foreach (random_parties[i]) begin
        for (int j = i + 1; j < random_parties.size(); j++) begin
          int e;
          longint lines[4];
          e = pair_entry(random_parties[i], random_parties[j]);
          case ($urandom_range(3, 0))
            0: foreach (lines[k]) lines[k] = random_between(LINE_FULL - 10_000_000, LINE_FULL);
            1: foreach (lines[k]) lines[k] = random_between(0, 20);
            2: foreach (lines[k]) lines[k] = random_between(0, 400_000);
            default: foreach (lines[k]) lines[k] = ($urandom_range(3, 0) == 0) ? random_between(0, 30_000) :
                                                                                  random_between(0, 50_000_000);
          endcase
          load_entry(e, lines[0], lines[1], lines[2], lines[3]);
        end
      end
    endtask

    task automatic random_config_activity();
      longint value;
      longint new_value;
      longint unapplied;
      logic [31:0] word;
      while (!random_stop) begin
        int e;
        e = pair_entry(random_parties[0], random_parties[1]);
        wait_cycles($urandom_range(300, 20));
        if (random_stop)
          break;
        do
          e = pair_entry(random_parties[$urandom_range(random_parties.size() - 1, 0)],
                         random_parties[$urandom_range(random_parties.size() - 1, 0)]);
        while (e < 0 || !entry_touched[e] || half_state[e][0] != HALF_CLEAN || half_state[e][1] != HALF_CLEAN);
        case ($urandom_range(9, 0))
          0, 1, 2: line_read(e, $urandom_range(3, 0), value);
          3: counter_read($urandom_range(7, 0), $urandom_range(4, 0), 0, word);
          4, 5: line_adjust(e, $urandom_range(3, 0), random_between(-50_000, 50_000), new_value, unapplied);
          6: set_rate($urandom_range(4, 0), 32'(random_between(1, 64'hFFFF_FFFF)));
          7: check_rate($urandom_range(7, 0));
          8: check_error_banks();
          default: expect_register(REG_STATUS, 32'h1, 32'h0);
        endcase
      end
    endtask

    task automatic random_links();
      fill_ready_percent = $urandom_range(100, 20);
      fill_ready_burst = $urandom_range(1, 0) ? 0 : $urandom_range(30, 1);
      request_ready_percent = $urandom_range(100, 20);
      request_ready_burst = $urandom_range(1, 0) ? 0 : $urandom_range(30, 1);
      order_gap_percent = $urandom_range(2, 0) * 20;
      book_extra_latency = $urandom_range(6, 0);
      lone_credit_wait = $urandom_range(20, 0);
    endtask

    task automatic test_random();
      int total;
      total = 900;
      void'($value$plusargs("orders=%d", total));
      book_random_pick = 1;
      random_pool(11);
      for (int c = 0; c < 5; c++)
        set_rate(c, 32'(random_between(1, 64'hFFFF_FFFF)));
      set_rate(5, 0);
      random_stop = 0;
      fork
        random_config_activity();
      join_none
      for (int n = 0; n < total; n++) begin
        if (n % 150 == 0)
          random_links();
        wait_orders_below($urandom_range(20, 1));
        submit(random_order(6));
      end
      random_stop = 1;
      while (ahb_lock)
        @(ports.clk_edge);
      fill_ready_percent = 100;
      request_ready_percent = 100;
      wait_quiet(60000);
      $display("random: %0d orders, %0d screens, %0d grants, %0d stale, %0d not screened, %0d DONE records",
               orders.size(), screens_total, grants_total, stale_total, no_screen_total, done_total);
      check_counters();
      check_all_entries();
      check_error_banks();
    endtask

    // CORE RESET
    // Keeps the order queue topped up until stopped.
    task automatic feed_pool_orders(input int depth, input int currencies);
      while (!random_stop) begin
        wait_orders_below(depth);
        if (!random_stop)
          submit(pool_order($urandom_range(5, 1), currencies));
      end
    endtask

    task automatic restart_after_core_reset(input int currencies);
      logic [31:0] value;
      for (int c = 0; c < 8; c++)
        check_rate(c);
      check_counters();
      foreach (touched_list[i])
        reconcile_entry(touched_list[i]);
      for (int c = 0; c < currencies; c++)
        set_rate(c, 32'(random_between(64'h4000_0000, 64'hFFFF_FFFF)));
    endtask

    task automatic core_reset_pulse(input int probe);
      int first_id;
      int resp;
      logic [31:0] data;
      logic [31:0] first_rate;
      bit core_probe_done;
      first_rate = 32'(random_between(1, 64'hFFFF_FFFF));
      core_probe_done = 0;
      #(clk_period * ($urandom_range(99, 0) / 100.0));
      ports.rst_n = 0;
      -> ports.reset_change;
      fork
        begin
          ahb_acquire();
          repeat (5) @(ports.hclk_edge);
          ahb_read(REG_STATUS, data, RESP_OKAY);
          if (!data[0])
            fail("STATUS does not show the core in reset");
          if (probe == 0)
            ahb_read(REG_RATE_BASE, data, RESP_ERROR);
          else
            ahb_write(REG_OP_COMMAND, 32'(REQ_LINE_READ), RESP_ERROR);
          core_probe_done = 1;
        end
      join_none
      #(clk_period * CORE_RESET_CYCLES);
      if (!core_probe_done)
        fail("a remote AHB access during the core reset was not answered before the reset ended");
      ports.rst_n = 1;
      -> ports.reset_change;
      first_id = ahb.post(1, REG_RATE_BASE + 16'h1C, first_rate, 3'd2, 1);
      core_state_lost();
      order_pause = 1;
      ahb.finish(first_id, data, resp);
      ahb_release();
      if (resp != RESP_ERROR)
        fail($sformatf("rate write in the first hclk cycle after the core reset answered %0d, expected ERROR", resp));
      wait_core_up();
    endtask

    // Sweeps the start of a core reset across one remote access at a time, on a quiet core.
    task automatic core_reset_during_access();
      int e;
      int id;
      int resp;
      int steps;
      int refused;
      int applied;
      real start_ns;
      real handshake_ns;
      longint expected;
      logic [31:0] data;
      logic [31:0] answer;
      logic [31:0] rate;
      logic [63:0] result;
      logic [1:0] status;

      do begin
        e = $urandom_range(ENTRIES - 1, 0);
      end while (!entry_valid(e) || entry_touched[e]);
      load_entry(e, 5000, 6000, 7000, 8000);

      // Length of one command, address phase to completion
      ahb_acquire();
      stage(e, 0, 32'd1, '0, resp);
      id = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), 3'd2, 1);
      while (ahb.address_cycle(id) < 0)
        @(ports.hclk_edge);
      start_ns = $realtime;
      ahb.finish(id, data, resp);
      handshake_ns = $realtime - start_ns;
      ahb_release();
      if (resp != RESP_OKAY)
        fail($sformatf("line adjust on a running core answered %0d", resp));
      line_value[e][0] += 1;
      steps = int'((handshake_ns + 2 * hclk_period) / clk_period) + 2;

      refused = 0;
      applied = 0;
      for (int step = 0; step < steps; step++) begin
        bit rate_access;
        rate_access = step % 2 == 1;
        expected = line_value[e][0];
        rate = 32'(random_between(1, 64'hFFFF_FFFF));
        if (rate_access)
          set_rate(9, rate);
        ahb_acquire();
        if (rate_access) begin
          id = ahb.post(0, REG_RATE_BASE + 16'(4*9), '0, 3'd2, 1);
        end else begin
          stage(e, 0, 32'd1, '0, resp);
          id = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), 3'd2, 1);
        end
        while (ahb.address_cycle(id) < 0)
          @(ports.hclk_edge);
        #(clk_period * step + 0.01);
        ports.rst_n = 0;
        -> ports.reset_change;
        #(clk_period * CORE_RESET_CYCLES);
        ports.rst_n = 1;
        -> ports.reset_change;
        ahb.finish(id, answer, resp);
        core_state_lost();

        // ERROR unless the acknowledge crossed before the reset, and STATUS[1] follows the answer
        if (resp != RESP_OKAY && resp != RESP_ERROR)
          fail($sformatf("access pending across a core reset answered %0d", resp));
        if (step == 0 && resp != RESP_ERROR)
          fail("access whose address phase met the core reset answered OKAY, expected ERROR");
        ahb_read(REG_STATUS, data, RESP_OKAY);
        if (data[1] != (resp == RESP_ERROR))
          fail($sformatf("STATUS reads %08h after a remote access answered %0d", data, resp));
        if (resp == RESP_ERROR)
          refused++;
        if (rate_access && resp == RESP_OKAY && answer != rate)
          fail($sformatf("RATE[9] read across a core reset answered OKAY with %08h, expected %08h", answer, rate));
        ahb_release();
        wait_core_up();
        if (rate_access)
          check_rate(9);

        // The interrupted command either ran or did not, and an OKAY means it ran
        if (!rate_access) begin
          ahb_acquire();
          bank_op_okay(REQ_LINE_READ, e, 0, '0, '0, result, status);
          ahb_release();
          if (longint'(result[27:0]) != expected && longint'(result[27:0]) != expected + 1)
            fail($sformatf("core reset %0d ns into a line adjust: line went from %0d to %0d",
                           int'(clk_period * step), expected, result[27:0]));
          if (resp == RESP_OKAY && longint'(result[27:0]) != expected + 1)
            fail($sformatf("line adjust answered OKAY across a core reset, but the line holds %0d, expected %0d",
                           result[27:0], expected + 1));
          if (longint'(result[27:0]) != expected)
            applied++;
          line_value[e][0] = longint'(result[27:0]);
        end
        expect_register(REG_STATUS, 32'h3, 32'h0);
      end
      $display("core_reset: %0d of %0d accesses refused, %0d of %0d adjusts ran", refused, steps, applied,
               (steps + 1) / 2);
      check_entry_lines(e);
    endtask

    // Registers behind the core reset synchronizer take their reset values at the third clk edge
    // after rst_n falls and run again from the third edge after it rises. A record is held on each
    // outgoing link so that every output register can be seen to clear.
    task automatic expect_core_ports(input string when, input logic ready, input logic held);
      if (ports.ord_ready !== ready || ports.bk_quote_ready !== ready || ports.bk_req_valid !== held ||
          ports.fill_valid !== held)
        fail($sformatf("%s: ord_ready %b, bk_quote_ready %b, bk_req_valid %b, fill_valid %b, expected %b, %b, %b and %b",
                       when, ports.ord_ready, ports.bk_quote_ready, ports.bk_req_valid, ports.fill_valid,
                       ready, ready, held, held));
    endtask

    task automatic core_reset_timing();
      int waited;
      fill_ready_percent = 0;
      request_ready_percent = 0;
      submit(new_order(5, 0, 0, 1000));
      submit(new_order(6, 1, 0, 0));
      waited = 0;
      do begin
        @(ports.clk_edge);
        waited++;
        if (waited > 400)
          fail("bench: no OPEN and DONE held on the links before the core reset");
      end while (ports.bk_req_valid !== 1'b1 || ports.fill_valid !== 1'b1 || ports.ord_ready !== 1'b1 ||
                 order_queue.size() != 0 || ports.ord_valid);

      // After each clk_edge event the ports hold what the design drove after the edge before it.
      #(clk_period * 0.3);
      ports.rst_n = 0;
      -> ports.reset_change;
      for (int k = 1; k <= 4; k++) begin
        @(ports.clk_edge);
        expect_core_ports($sformatf("after clk edge %0d of the core reset", k - 1), k < 4, k < 4);
      end
      repeat (CORE_RESET_CYCLES - 4)
        @(ports.clk_edge);
      #(clk_period * 0.3);
      ports.rst_n = 1;
      -> ports.reset_change;
      core_state_lost();
      for (int k = 1; k <= 4; k++) begin
        @(ports.clk_edge);
        expect_core_ports($sformatf("after clk edge %0d behind the core reset", k - 1), k == 4, 1'b0);
      end
      fill_ready_percent = 100;
      request_ready_percent = 100;
      wait_core_up();
    endtask

    task automatic test_core_reset();
      core_reset_timing();
      build_pool(4, 64'd200_000_000, 0);
      foreach (pool_maker[key])
        if (!pool_ample[key] && key % 2 == 0) begin
          int e;
          e = pair_entry(pool_maker[key], key / 8);
          load_entry(e, 40_000, 45_000, 50_000, 60_000);
          pool_ample[key] = 1;
        end
      for (int c = 0; c < 4; c++)
        set_rate(c, 32'(random_between(64'h4000_0000, 64'hFFFF_FFFF)));
      fill_ready_percent = 70;
      request_ready_percent = 80;

      for (int pulse = 0; pulse < 2; pulse++) begin
        random_stop = 0;
        fork
          feed_pool_orders(16, 4);
        join_none
        wait_cycles($urandom_range(2500, 1500));
        core_reset_pulse(pulse);
        random_stop = 1;
        restart_after_core_reset(4);
        order_pause = 0;
        wait_quiet(20000);
      end

      core_reset_during_access();
      restart_after_core_reset(4);

      random_stop = 0;
      fork
        feed_pool_orders(16, 4);
      join_none
      wait_cycles(1500);
      random_stop = 1;
      wait_quiet(20000);
      check_counters();
      check_all_entries();
    endtask

    // BUS RESET
    // A master outside the bus reset offers a stream of transfers across one hresetn pulse. Those
    // whose address phase falls in the slave's reset, from the third hclk edge after hresetn falls
    // to the second after it rises, get ERROR and have no effect. Later ones are served.
    task automatic transfers_during_bus_reset(input int e, input int offset);
      localparam int STREAM = 7;
      int ids[STREAM];
      int kinds[STREAM];
      logic [31:0] values[STREAM];
      longint fall_edge;
      longint window_end;
      longint address;
      int resp;
      int adjusts;
      logic [31:0] data;
      logic [31:0] data1;
      logic [63:0] result;
      logic [1:0] status;
      longint value;

      ahb_acquire();
      stage(e, 1, 32'd1, 32'(offset), resp);
      data1 = staged[3];
      value = line_value[e][1];
      ahb.outside_reset = 1;
      @(ports.hclk_edge);
      #(hclk_period * 0.3);
      ports.hresetn = 0;
      -> ports.reset_change;
      fall_edge = ahb.cycle + 1;
      window_end = fall_edge + BUS_RESET_CYCLES + 1;
      while (ahb.cycle < fall_edge + offset)
        @(ports.hclk_edge);
      for (int n = 0; n < STREAM; n++) begin
        kinds[n] = (n + 2 * offset) % 5;
        values[n] = 32'h7100_0000 + 32'(16 * offset + n);
        case (kinds[n])
          0: ids[n] = ahb.post(0, REG_ID, '0, 3'd2, 1);
          1: ids[n] = ahb.post(1, REG_OP_DATA1, values[n], 3'd2, 1);
          2: ids[n] = ahb.post(1, REG_RATE_BASE + 16'(4*6), values[n], 3'd2, 1);
          3: ids[n] = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), 3'd2, 1);
          default: ids[n] = ahb.post(0, REG_ERROR_BANKS, '0, 3'd2, 1);
        endcase
      end
      while (ahb.cycle < fall_edge + BUS_RESET_CYCLES - 1)
        @(ports.hclk_edge);
      #(hclk_period * 0.3);
      ports.hresetn = 1;
      -> ports.reset_change;

      adjusts = 0;
      for (int n = 0; n < STREAM; n++) begin
        ahb.finish(ids[n], data, resp);
        address = ahb.finished_address_cycle;
        if (address < fall_edge + 2)
          fail($sformatf("bench: transfer %0d of the bus reset stream started before the reset", n));
        if (address <= window_end) begin
          if (resp != RESP_ERROR)
            fail($sformatf("transfer of kind %0d in hclk cycle %0d of a bus reset answered %0d, expected ERROR",
                           kinds[n], address - fall_edge, resp));
          continue;
        end
        if (resp != RESP_OKAY)
          fail($sformatf("transfer of kind %0d %0d hclk cycles after a bus reset answered %0d, expected OKAY",
                         kinds[n], address - window_end, resp));
        case (kinds[n])
          0: begin
            if (data != ID_VALUE)
              fail($sformatf("ID reads %08h after a bus reset", data));
          end
          1: data1 = values[n];
          2: begin
            rate_table[6] = values[n];
            rate_version[6]++;
          end
          3: adjusts++;
          default: begin
            if (error_banks_known && data[7:0] != error_banks)
              fail($sformatf("ERROR_BANKS reads %02h after a bus reset, expected %02h", data[7:0], error_banks));
          end
        endcase
      end
      ahb.outside_reset = 0;
      ahb_release();

      // Only the transfers after the reset took effect
      expect_register(REG_OP_ENTRY, 32'h1FFF, 32'(e));
      expect_register(REG_OP_DATA1, '1, data1);
      staged[3] = data1;
      check_rate(6);
      ahb_acquire();
      bank_op_okay(REQ_LINE_READ, e, 1, '0, '0, result, status);
      ahb_release();
      if (longint'(result[27:0]) != value + adjusts)
        fail($sformatf("line reads %0d after %0d adjusts behind a bus reset, expected %0d", result[27:0], adjusts,
                       value + adjusts));
      line_value[e][1] = value + adjusts;
    endtask

    // With scan_mode high both resets act at the first edge of their clock after a change.
    task automatic resets_in_test_mode();
      int id;
      int resp;
      longint edge_expected;
      logic [31:0] data;

      ahb_acquire();
      @(ports.clk_edge);
      #(clk_period * 0.3);
      ports.scan_mode = 1;
      -> ports.reset_change;

      // Bus reset: a read at the first edge after hresetn falls is refused, one at the first edge
      // after it rises is served
      ahb.outside_reset = 1;
      @(ports.hclk_edge);
      id = ahb.post(0, REG_ID, '0, 3'd2, 1);
      @(ports.hclk_edge);
      #(hclk_period * 0.3);
      ports.hresetn = 0;
      -> ports.reset_change;
      edge_expected = ahb.cycle + 1;
      ahb.finish(id, data, resp);
      if (ahb.finished_address_cycle != edge_expected)
        fail("bench: ID read did not meet the first edge of the bus reset");
      if (resp != RESP_ERROR)
        fail($sformatf("ID read at the first hclk edge of a bus reset in test mode answered %0d, expected ERROR", resp));
      while (ahb.cycle < edge_expected + BUS_RESET_CYCLES - 2)
        @(ports.hclk_edge);
      id = ahb.post(0, REG_ID, '0, 3'd2, 1);
      @(ports.hclk_edge);
      #(hclk_period * 0.3);
      ports.hresetn = 1;
      -> ports.reset_change;
      edge_expected = ahb.cycle + 1;
      ahb.finish(id, data, resp);
      if (ahb.finished_address_cycle != edge_expected)
        fail("bench: ID read did not meet the first edge after the bus reset");
      if (resp != RESP_OKAY || data != ID_VALUE)
        fail($sformatf("ID read at the first hclk edge after a bus reset in test mode answered %0d with %08h",
                       resp, data));
      ahb.outside_reset = 0;
      ahb_release();

      // Core reset: the link readies fall at the first clk edge after rst_n falls, and the quote
      // link is ready again at the first edge after it rises
      @(ports.clk_edge);
      if (ports.ord_ready !== 1'b1 || ports.bk_quote_ready !== 1'b1)
        fail("ord_ready or bk_quote_ready low on an idle core");
      #(clk_period * 0.3);
      ports.rst_n = 0;
      -> ports.reset_change;
      repeat (2)
        @(ports.clk_edge);
      if (ports.ord_ready !== 1'b0 || ports.bk_quote_ready !== 1'b0)
        fail($sformatf("ord_ready %b and bk_quote_ready %b after the first clk edge of a core reset in test mode",
                       ports.ord_ready, ports.bk_quote_ready));
      repeat (CORE_RESET_CYCLES - 2)
        @(ports.clk_edge);
      #(clk_period * 0.3);
      ports.rst_n = 1;
      -> ports.reset_change;
      core_state_lost();
      repeat (2)
        @(ports.clk_edge);
      if (ports.bk_quote_ready !== 1'b1)
        fail("bk_quote_ready low after the first clk edge behind a core reset in test mode");
      wait_core_up();

      @(ports.clk_edge);
      #(clk_period * 0.3);
      ports.scan_mode = 0;
      -> ports.reset_change;
    endtask

    // The slave behind the bus reset synchronizer refuses transfers from the third hclk edge after
    // hresetn falls to the second edge after it rises. Single reads land on each of those edges
    // and on the edges next to them, the first three in one pulse and the last in another.
    task automatic expect_bus_read(input int id, input longint edge_expected, input int expect_resp, input string when);
      int resp;
      logic [31:0] data;
      ahb.finish(id, data, resp);
      if (ahb.finished_address_cycle != edge_expected)
        fail($sformatf("bench: ID read meant for the %s landed %0d hclk edges away from it", when,
                       ahb.finished_address_cycle - edge_expected));
      if (resp != expect_resp || (resp == RESP_OKAY && data != ID_VALUE))
        fail($sformatf("ID read at the %s answered %0d with %08h, expected %0d", when, resp, data, expect_resp));
    endtask

    task automatic bus_reset_timing();
      int first;
      int second;
      longint fall;
      longint rise;
      ahb_acquire();
      ahb.outside_reset = 1;

      // A read posted after an edge event has its address phase two edges later.
      @(ports.hclk_edge);
      first = ahb.post(0, REG_ID, '0, 3'd2, 1);
      second = ahb.post(0, REG_ID, '0, 3'd2, 1);
      fall = ahb.cycle;
      #(hclk_period * 0.3);
      ports.hresetn = 0;
      -> ports.reset_change;
      expect_bus_read(first, fall + 2, RESP_OKAY, "second hclk edge after hresetn fell");
      expect_bus_read(second, fall + 3, RESP_ERROR, "third hclk edge after hresetn fell");
      while (ahb.cycle < fall + BUS_RESET_CYCLES)
        @(ports.hclk_edge);
      first = ahb.post(0, REG_ID, '0, 3'd2, 1);
      rise = ahb.cycle;
      #(hclk_period * 0.3);
      ports.hresetn = 1;
      -> ports.reset_change;
      expect_bus_read(first, rise + 2, RESP_ERROR, "second hclk edge after hresetn rose");

      repeat (4)
        @(ports.hclk_edge);
      #(hclk_period * 0.3);
      ports.hresetn = 0;
      -> ports.reset_change;
      fall = ahb.cycle;
      while (ahb.cycle < fall + BUS_RESET_CYCLES)
        @(ports.hclk_edge);
      rise = ahb.cycle;
      #(hclk_period * 0.3);
      ports.hresetn = 1;
      -> ports.reset_change;
      @(ports.hclk_edge);
      first = ahb.post(0, REG_ID, '0, 3'd2, 1);
      expect_bus_read(first, rise + 3, RESP_OKAY, "third hclk edge after hresetn rose");
      ahb.outside_reset = 0;
      ahb_release();
    endtask

    task automatic test_bus_reset();
      int e;
      int f;
      longint value;
      longint expected;
      real handshake_ns;
      real start_ns;
      int steps;
      int executed;
      int id;
      int resp;
      logic [31:0] data;
      logic [63:0] result;
      logic [1:0] status;

      bus_reset_timing();
      e = pair_entry(12, 99);
      f = pair_entry(13, 99);
      load_entry(e, 1000, 2000, 3000, 4000);
      load_entry(f, 11, 22, 33_333, 44);

      // Length of one command, address phase to completion
      ahb_acquire();
      stage(e, 0, 32'd1, '0, resp);
      id = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), 3'd2, 1);
      while (ahb.address_cycle(id) < 0)
        @(ports.hclk_edge);
      start_ns = $realtime;
      ahb.finish(id, data, resp);
      handshake_ns = $realtime - start_ns;
      ahb_release();
      line_value[e][0] += 1;
      steps = int'((handshake_ns + 3 * hclk_period) / clk_period) + 2;
      $display("bus_reset: a command takes %0.1f ns from its address phase, sweeping %0d reset starts", handshake_ns, steps);

      executed = 0;
      for (int step = 0; step < steps; step++) begin
        expected = line_value[e][0];
        ahb_acquire();
        stage(e, 0, 32'd1, '0, resp);
        id = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), 3'd2, 1);
        while (ahb.address_cycle(id) < 0)
          @(ports.hclk_edge);
        #(clk_period * step + 0.01);
        ports.hresetn = 0;
        -> ports.reset_change;
        #(hclk_period * BUS_RESET_CYCLES);
        ports.hresetn = 1;
        -> ports.reset_change;

        // The slave refuses transfers in the first two hclk cycles after its reset, then serves them.
        if (step % 2 == 0) begin
          ahb_read(REG_ID, data, RESP_ERROR);
          ahb_read(REG_ID, data, RESP_OKAY);
          if (data != ID_VALUE)
            fail($sformatf("ID reads %08h after the bus reset", data));
          ahb_read(REG_STATUS, data, RESP_OKAY);
          if (data != 0)
            fail($sformatf("STATUS reads %08h after the bus reset", data));
          ahb_read(REG_OP_RESULT0, data, RESP_OKAY);
          if (data != 0)
            fail($sformatf("OP_RESULT0 reads %08h after the bus reset", data));
          ahb_read(REG_OP_RESULT1, data, RESP_OKAY);
          if (data != 0)
            fail($sformatf("OP_RESULT1 reads %08h after the bus reset", data));
          ahb_read(REG_OP_STATUS, data, RESP_OKAY);
          if (data != 0)
            fail($sformatf("OP_STATUS reads %08h after the bus reset", data));
        end else begin
          ahb_write(REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), RESP_ERROR);
          ahb_write(REG_OP_COMMAND, 32'(REQ_LINE_ADJUST), RESP_OKAY);
          expected += 1;
        end
        ahb_release();

        // Staging survives, the next command answers for itself
        expect_register(REG_OP_ENTRY, 32'h1FFF, 32'(e));
        expect_register(REG_OP_SELECT, 32'h7, 32'h0);
        expect_register(REG_OP_DATA0, '1, 32'd1);
        if (step % 2 == 1) begin
          expect_register(REG_OP_STATUS, 32'h3, 32'h0);
          ahb_acquire();
          ahb_read(REG_OP_RESULT0, data, RESP_OKAY);
          ahb_release();
          value = longint'(data[27:0]);
        end
        ahb_acquire();
        bank_op_okay(REQ_LINE_READ, f, 2, '0, '0, result, status);
        ahb_release();
        if (result[27:0] != 28'd33_333 || status != 0)
          fail($sformatf("line read after the bus reset returned %0d status %02b, expected 33333", result[27:0], status));
        ahb_acquire();
        bank_op_okay(REQ_LINE_READ, e, 0, '0, '0, result, status);
        ahb_release();
        if (longint'(result[27:0]) != expected && longint'(result[27:0]) != expected + 1)
          fail($sformatf("bus reset %0d ns into a command: line went from %0d to %0d",
                         int'(clk_period * step), expected - ((step % 2) ? 1 : 0), result[27:0]));
        if (step % 2 == 1 && value != longint'(result[27:0]))
          fail($sformatf("command after the bus reset returned %0d, the line holds %0d", value, result[27:0]));
        if (longint'(result[27:0]) != expected)
          executed++;
        line_value[e][0] = longint'(result[27:0]);
      end
      $display("bus_reset: the interrupted command ran in %0d of %0d sweeps", executed, steps);

      // Reset in the middle of staging writes and remote reads
      for (int step = 0; step < 12; step++) begin
        int ids[4];
        ahb_acquire();
        for (int r = 0; r < 4; r++)
          ids[r] = ahb.post(r % 2, (r < 2) ? REG_OP_DATA1 : REG_RATE_BASE + 16'h10, 32'(step), 3'd2, 1);
        repeat (step) @(ports.hclk_edge);
        #(hclk_period * 0.3);
        ports.hresetn = 0;
        -> ports.reset_change;
        #(hclk_period * BUS_RESET_CYCLES);
        ports.hresetn = 1;
        -> ports.reset_change;
        for (int r = 0; r < 4; r++)
          ahb.finish(ids[r], data, resp);
        repeat (3) @(ports.hclk_edge);
        ahb_release();
        staged_known[3] = 0;
        rate_version[4]++;
        ahb_acquire();
        ahb_read(REG_RATE_BASE + 16'h10, data, RESP_OKAY);
        ahb_release();
        if (data != rate_table[4] && data != 32'(step))
          fail($sformatf("RATE[4] reads %08h after a bus reset in the write of %08h over %08h", data, step, rate_table[4]));
        rate_table[4] = data;
      end

      // Transfers from a master outside the bus reset
      for (int offset = 0; offset < 3; offset++)
        transfers_during_bus_reset(e, offset);

      resets_in_test_mode();
      wait_cycles(200);
      check_entry_lines(e);
      check_entry_lines(f);
    endtask

    // BOTH RESETS
    task automatic test_both_resets();
      int first_id;
      int second_id;
      int resp;
      logic [31:0] data;
      logic [31:0] first_rate;
      logic [31:0] second_rate;
      int e;
      int id;
      logic [31:0] kept[4];

      random_pool(10);
      for (int c = 0; c < 5; c++)
        set_rate(c, 32'(random_between(1, 64'hFFFF_FFFF)));
      book_random_pick = 1;
      random_links();
      for (int n = 0; n < 150; n++) begin
        wait_orders_below(12);
        submit(random_order(5));
      end
      random_stop = 0;
      fork
        while (!random_stop) begin
          wait_orders_below(12);
          if (!random_stop)
            submit(random_order(5));
        end
      join_none
      wait_cycles($urandom_range(800, 100));

      // A command in flight when both resets hit
      e = random_parties.size() > 1 ? pair_entry(random_parties[0], random_parties[1]) : 0;
      ahb_acquire();
      stage(e, 1, '0, '0, resp);
      for (int r = 0; r < 4; r++)
        kept[r] = staged[r];
      id = ahb.post(1, REG_OP_COMMAND, 32'(REQ_LINE_READ), 3'd2, 1);
      repeat ($urandom_range(6, 0)) @(ports.hclk_edge);
      #(clk_period * ($urandom_range(99, 0) / 100.0));
      first_rate = 32'(random_between(1, 64'hFFFF_FFFF));
      second_rate = 32'(random_between(1, 64'hFFFF_FFFF));
      ports.rst_n = 0;
      -> ports.reset_change;
      ports.hresetn = 0;
      -> ports.reset_change;
      #(hclk_period * BUS_RESET_CYCLES);
      ports.hresetn = 1;
      -> ports.reset_change;
      first_id = ahb.post(1, REG_RATE_BASE + 16'h18, first_rate, 3'd2, 1);
      #(clk_period * CORE_RESET_CYCLES - hclk_period * BUS_RESET_CYCLES);
      ports.rst_n = 1;
      -> ports.reset_change;
      second_id = ahb.post(1, REG_RATE_BASE + 16'h1C, second_rate, 3'd2, 1);
      random_stop = 1;
      order_pause = 1;
      core_state_lost();
      ahb.finish(id, data, resp);
      ahb.finish(first_id, data, resp);
      if (resp != RESP_ERROR)
        fail($sformatf("rate write in the first hclk cycle after the bus reset answered %0d, expected ERROR", resp));
      ahb.finish(second_id, data, resp);
      if (resp != RESP_ERROR)
        fail($sformatf("rate write in the first hclk cycle after the core reset answered %0d, expected ERROR", resp));
      ahb_release();
      wait_core_up();
      for (int r = 0; r < 4; r++)
        expect_register(REG_OP_ENTRY + 16'(4*r), (r == 0) ? 32'h1FFF : (r == 1) ? 32'h7 : '1, kept[r]);
      restart_after_core_reset(5);
      order_pause = 0;
      random_stop = 0;
      fork
        while (!random_stop) begin
          wait_orders_below(12);
          if (!random_stop)
            submit(random_order(5));
        end
      join_none
      wait_cycles(2000);
      random_stop = 1;
      fill_ready_percent = 100;
      request_ready_percent = 100;
      wait_quiet(40000);
      check_counters();
      check_all_entries();
    endtask

    // BANK SWEEPS
    localparam real BANK_RATE_MIN = 0.9;   // screens per cycle with every context on one bank

    int bank_zero[BANKS][$];             // entries with all four lines at 0
    int bank_barrier[BANKS];             // entry that only raw reads touch

    // Untouched entries of bank b, in SRAM s, or in any SRAM when s is negative.
    function automatic void bank_entries(int b, int s, int count, ref int found[$]);
      int start;
      int wanted;
      start = $urandom_range(1023, 0);
      wanted = found.size() + count;
      for (int n = 0; n < 1024 && found.size() < wanted; n++) begin
        int address;
        int e;
        address = (start + 389 * n) % 1024;
        e = 8 * address + b;
        if (entry_valid(e) && !entry_touched[e] && (s < 0 || address % 4 == s) && !(e inside {found}))
          found.push_back(e);
      end
      if (found.size() < wanted)
        fail($sformatf("bench: bank %0d has too few free entries", b));
    endfunction

    function automatic order_c entry_order(int e, int currency, longint quantity, int quotes);
      order_c o;
      int maker;
      int taker;
      entry_pair(e, maker, taker);
      o = new_order(taker, $urandom_range(1, 0), currency, quantity * quotes);
      for (int q = 0; q < quotes; q++)
        add_quote(o, maker, quantity);
      return o;
    endfunction

    function automatic logic [31:0] odd_inverse(logic [31:0] value);
      logic [31:0] inverse;
      inverse = value;
      repeat (5)
        inverse = inverse * (32'd2 - value * inverse);
      return inverse;
    endfunction

    function automatic logic [31:0] dense_odd(int width);
      return (32'($urandom()) & ((32'd1 << width) - 1)) | (32'd1 << (width - 1)) | 32'd1;
    endfunction

    task automatic load_random_entry(input int e);
      load_entry(e, random_between(1_000_000, 200_000_000), random_between(1_000_000, 200_000_000),
                 random_between(1_000_000, 200_000_000), random_between(1_000_000, 200_000_000));
    endtask

    // Waits for bank b to settle into its stream and measures its rate, then keeps raw reads
    // going until the stream ends. Each raw read stops intake while the contexts keep sending,
    // so the input queue fills up to the credits the top holds.
    task automatic bank_stream(input int b, input longint base, input int first, input int last,
                               input int total);
      longint start_cycle;
      real rate;
      logic [63:0] bits;
      int reads;
      while (bank_screens[b] - base < first)
        @(ports.clk_edge);
      start_cycle = cycle;
      while (bank_screens[b] - base < last)
        @(ports.clk_edge);
      rate = real'(last - first) / real'(cycle - start_cycle);
      $display("banks: bank %0d took %0.3f screens per cycle from every context", b, rate);
      if (rate < BANK_RATE_MIN)
        fail($sformatf("bank %0d took %0.3f screens per cycle with every context waiting on it, expected at least %0.2f",
                       b, rate, BANK_RATE_MIN));
      reads = 0;
      while (bank_screens[b] - base < total - 48) begin
        raw_read(bank_barrier[b], reads % 2, bits);
        reads++;
      end
      wait_quiet(20000);
    endtask

    // Quantity 2^i at rate 2^j on lines of 0 always skips. A lost partial product or sum bit
    // gives notional 0, which these lines grant.
    task automatic bank_one_hot(input int b);
      longint base;
      int barrier[$];
      bank_entries(b, -1, 4, bank_zero[b]);
      foreach (bank_zero[b][k])
        load_entry(bank_zero[b][k], 0, 0, 0, 0);
      bank_entries(b, -1, 1, barrier);
      bank_barrier[b] = barrier[0];
      load_random_entry(bank_barrier[b]);

      base = bank_screens[b];
      for (int j = 0; j < 32; j++) begin
        order_c o;
        int maker;
        int taker;
        entry_pair(bank_zero[b][j % 4], maker, taker);
        o = new_order(taker, j % 2, j, 64'hFFFF_FFFF);
        for (int i = 0; i < 32; i++)
          add_quote(o, maker, 64'd1 << ((i + j) % 32));
        submit(o);
      end
      bank_stream(b, base, 128, 640, 1024);

      // Lines at exactly the notional, and one line short of it
      for (int k = 0; k < 4; k++) begin
        int i;
        int j;
        int picked[$];
        longint need;
        longint lines[4];
        do begin
          i = $urandom_range(31, 0);
          j = $urandom_range(31, 0);
        end while (i + j < 33 || i + j > 59);
        need = notional(32'd1 << i, 32'd1 << j);
        foreach (lines[n])
          lines[n] = need;
        if (k % 2 == 1)
          lines[$urandom_range(3, 0)] = need - 1;
        bank_entries(b, -1, 1, picked);
        load_entry(picked[0], lines[0], lines[1], lines[2], lines[3]);
        submit(entry_order(picked[0], j, 64'd1 << i, 1));
      end
      wait_quiet(4000);
    endtask

    // Dense operands whose product is 1 to 8 above or below a multiple of 2^32, so that a lost or
    // added bit anywhere in the carry-save tree moves the rounded notional. The narrow operand
    // keeps the notional below 2^27, so several grants fit on one entry. A given bit of a given
    // adder is lost only under about one product in twelve, hence the number of products.
    logic [31:0] dense_quantity[$];
    int dense_currency[$];

    task automatic dense_vectors();
      int currency;
      int rate_widths[8];
      int quantity_widths[4];
      rate_widths = '{27, 26, 25, 24, 23, 22, 21, 20};
      quantity_widths = '{27, 26, 25, 24};
      currency = 0;
      foreach (rate_widths[n]) begin
        logic [31:0] rate;
        logic [31:0] inverse;
        rate = dense_odd(rate_widths[n]);
        inverse = odd_inverse(rate);
        set_rate(currency, rate);
        for (int k = 1; k <= 8; k++) begin
          dense_quantity.push_back(32'(k) * inverse);
          dense_currency.push_back(currency);
          dense_quantity.push_back(-(32'(k) * inverse));
          dense_currency.push_back(currency);
        end
        currency++;
      end
      foreach (quantity_widths[n]) begin
        for (int sign = 0; sign < 2; sign++) begin
          logic [31:0] quantity;
          quantity = dense_odd(quantity_widths[n]);
          set_rate(currency, sign ? -odd_inverse(quantity) : odd_inverse(quantity));
          dense_quantity.push_back(quantity);
          dense_currency.push_back(currency);
          currency++;
        end
      end
    endtask

    // Packs the dense vectors onto full entries of bank b, all granted.
    task automatic bank_dense(input int b, ref int loaded[$]);
      int shuffled[$];
      longint room;
      room = -1;
      foreach (dense_quantity[n])
        shuffled.push_back(n);
      shuffled.shuffle();
      foreach (shuffled[k]) begin
        int n;
        longint need;
        n = shuffled[k];
        need = notional(dense_quantity[n], rate_table[dense_currency[n]]);
        if (need > room) begin
          bank_entries(b, -1, 1, loaded);
          load_entry(loaded[$], LINE_FULL, LINE_FULL, LINE_FULL, LINE_FULL);
          room = LINE_FULL;
        end
        room -= need;
        submit(entry_order(loaded[$], dense_currency[n], longint'(dense_quantity[n]), 1));
      end
    endtask

    // Every bit position of both halves flipped once in every bank, then corrected and written
    // back. Even rounds carry rate 0, so only the correction rewrites the word.
    task automatic bank_single_errors(input int currency_grant, input int currency_zero);
      int entry[BANKS];
      logic [63:0] bits;
      logic [31:0] value;
      for (int b = 0; b < BANKS; b++) begin
        int picked[$];
        bank_entries(b, -1, 1, picked);
        entry[b] = picked[0];
        load_random_entry(entry[b]);
      end
      for (int round = 0; round < 64; round++) begin
        for (int b = 0; b < BANKS; b++) begin
          int e;
          e = entry[b];
          raw_write(e, 0, flip(encode_half(line_value[e][0], line_value[e][1]), (round + 7*b) % 64));
          raw_write(e, 1, flip(encode_half(line_value[e][2], line_value[e][3]), (round + 32 + 7*b) % 64));
        end
        for (int b = 0; b < BANKS; b++)
          submit(entry_order(entry[b], (round % 2) ? currency_grant : currency_zero, random_between(1, 3000), 1));
        wait_quiet(4000);
        for (int b = 0; b < BANKS; b++) begin
          raw_read(entry[b], 0, bits);
          raw_read(entry[b], 1, bits);
        end
      end
      for (int b = 0; b < BANKS; b++)
        counter_read(b, 2, 0, value);

      // Double errors, every pair of check bits and data bits paired with a check bit
      for (int h = 0; h < 2; h++) begin
        for (int first = 0; first < 8; first++) begin
          for (int second = first + 1; second < 8; second++) begin
            for (int b = 0; b < BANKS; b++) begin
              int e;
              e = entry[b];
              raw_write(e, h, flip(flip(encode_half(line_value[e][2*h], line_value[e][2*h+1]), 56 + first),
                                   56 + second));
            end
            for (int b = 0; b < BANKS; b++)
              submit(entry_order(entry[b], currency_grant, random_between(1, 3000), 1));
            wait_quiet(4000);
          end
        end
        for (int k = 0; k < 14; k++) begin
          for (int b = 0; b < BANKS; b++) begin
            int e;
            e = entry[b];
            raw_write(e, h, flip(flip(encode_half(line_value[e][2*h], line_value[e][2*h+1]), (4*k + b + 2*h) % 56),
                                 56 + (k + b + h) % 8));
          end
          for (int b = 0; b < BANKS; b++)
            submit(entry_order(entry[b], currency_grant, random_between(1, 3000), 1));
          wait_quiet(4000);
        end
        for (int b = 0; b < BANKS; b++)
          raw_write(entry[b], h, encode_half(line_value[entry[b]][2*h], line_value[entry[b]][2*h+1]));
      end
      check_counters();
      for (int b = 0; b < BANKS; b++)
        counter_read(b, 4, 1, value);
      check_error_banks();
      clear_error_banks(8'hFF);
      for (int b = 0; b < BANKS; b++)
        check_entry_lines(entry[b]);
    endtask

    // Corrections in bank b until its corrected counter carries into bit 10. Two pairs with the
    // same lines take turns, so each screen runs while the other pair's error is written and only
    // OP_ENTRY is staged again. Rate 0 leaves the lines unchanged.
    task automatic bank_corrected_carry(input int b, input int currency_zero);
      int pairs[$];
      order_c screens[2];
      logic [63:0] planted;
      logic [31:0] value;
      longint first_line;
      longint second_line;
      longint count;
      int flips;
      bank_entries(b, -1, 2, pairs);
      first_line = random_between(0, LINE_FULL);
      second_line = random_between(0, LINE_FULL);
      foreach (pairs[k])
        load_entry(pairs[k], first_line, second_line, first_line, second_line);
      planted = flip(encode_half(first_line, second_line), $urandom_range(63, 0));

      counter_read(b, 2, 0, value);
      if (!count_known[b][2])
        fail($sformatf("bench: corrected count of bank %0d unknown before the carry case", b));
      count = bank_count[b][2];
      flips = count[10] ? 0 : 1024 - int'(count % 1024);
      for (int n = 0; n < flips; n++) begin
        int k;
        k = n % 2;
        if (screens[k] != null)
          while (!screens[k].completed)
            @(ports.clk_edge);
        raw_write(pairs[k], 0, planted);
        screens[k] = entry_order(pairs[k], currency_zero, random_between(1, 3000), 1);
        submit(screens[k]);
      end
      wait_quiet(4000);
      counter_read(b, 2, 0, value);
      if (!value[10])
        fail($sformatf("bank %0d corrected counter reads %0d after the carry case", b, value));
    endtask

    // Writes, reads and adjusts on every line, with the other three lines all different.
    task automatic bank_line_operations(input int b);
      int picked[$];
      int e;
      longint new_value;
      longint unapplied;
      bank_entries(b, -1, 1, picked);
      e = picked[0];
      load_random_entry(e);
      for (int line = 0; line < 4; line++)
        line_write(e, line, random_between(0, LINE_FULL));
      check_entry_lines(e);

      // Values above the maximum, one high bit each
      for (int line = 0; line < 4; line++)
        line_write(e, line, (64'd1 << (28 + line)) + random_between(0, LINE_FULL));
      check_entry_lines(e);

      for (int line = 0; line < 4; line++) begin
        logic [27:0] pattern;
        line_write(e, line, random_between(1_000_000, LINE_FULL - 1_000_000));
        line_adjust(e, line, random_between(1, 900_000), new_value, unapplied);
        line_adjust(e, line, -random_between(1, 900_000), new_value, unapplied);
        check_entry_lines(e);

        // Clamps at both ends, the low bits of the delta complemented between them
        pattern = 28'($urandom());
        line_adjust(e, line, (64'd1 << 28) + longint'(pattern) + (longint'(line) << 29), new_value, unapplied);
        line_adjust(e, line, (64'd1 << 28) + longint'(~pattern), new_value, unapplied);
        line_adjust(e, line, -((64'd1 << 28) + longint'(pattern)), new_value, unapplied);
        check_entry_lines(e);
        line_adjust(e, line, random_between(1, LINE_FULL), new_value, unapplied);
        line_adjust(e, line, -((64'd1 << 28) + longint'(~pattern) + (longint'(line) << 29)), new_value, unapplied);
        line_write(e, line, random_between(0, LINE_FULL));
        check_entry_lines(e);
      end
    endtask

    // Screens on a hot pair among screens on other pairs of its bank, all granted, with line
    // operations racing them.
    task automatic forwarding_stream(input int hot, input int others[$], input int orders, input int currency);
      longint new_value;
      longint unapplied;
      longint value;
      for (int n = 0; n < orders; n++) begin
        int e;
        e = (n % 3 == 0) ? hot : others[$urandom_range(others.size() - 1, 0)];
        submit(entry_order(e, currency, random_between(500, 20_000), 6));
      end
      for (int n = 0; n < 6; n++) begin
        int e;
        wait_cycles($urandom_range(40, 5));
        e = (n % 2 == 0) ? hot : others[$urandom_range(others.size() - 1, 0)];
        case (n % 3)
          0: line_adjust(e, $urandom_range(3, 0), random_between(1, 100_000), new_value, unapplied);
          1: line_adjust(e, $urandom_range(3, 0), -random_between(1, 100_000), new_value, unapplied);
          default: line_read(e, $urandom_range(3, 0), value);
        endcase
      end
      wait_quiet(20000);
      check_entry_lines(hot);
      foreach (others[k]) begin
        line_read(others[k], 0, value);
        line_read(others[k], 3, value);
      end
    endtask

    // First with eleven other pairs of the hot pair's SRAM, more than the write buffer holds, so
    // the buffer fills and the hot entry waits in it. Then with one pair in each other SRAM, so
    // the hot entry drains between its screens.
    task automatic bank_forwarding(input int b, input int currency);
      int sram;
      int same[$];
      int apart[$];
      int hot;
      sram = $urandom_range(3, 0);
      bank_entries(b, sram, 12, same);
      for (int s = 0; s < 4; s++)
        if (s != sram)
          bank_entries(b, s, 1, apart);
      foreach (same[k])
        load_entry(same[k], random_between(100_000_000, LINE_FULL), random_between(100_000_000, LINE_FULL),
                   random_between(100_000_000, LINE_FULL), random_between(100_000_000, LINE_FULL));
      foreach (apart[k])
        load_entry(apart[k], random_between(100_000_000, LINE_FULL), random_between(100_000_000, LINE_FULL),
                   random_between(100_000_000, LINE_FULL), random_between(100_000_000, LINE_FULL));
      hot = same.pop_front();
      forwarding_stream(hot, same, 30, currency);
      forwarding_stream(hot, apart, 18, currency);
      same.push_front(hot);
      buffer_limit_stream(same, 16, currency);
    endtask

    // Every context on its own pair of one SRAM, all granted. The SRAM is read in nearly every
    // cycle, so the write buffer gets more pairs than it has entries and intake waits for room.
    // The walks are opened first and released together to keep the bank busy from the start.
    task automatic buffer_limit_stream(input int pairs[$], input int quotes, input int currency);
      order_c streams[$];
      longint value;
      for (int k = 0; k < pairs.size() && k < CONTEXTS; k++) begin
        order_c o;
        o = entry_order(pairs[k], currency, random_between(500, 20_000), quotes);
        o.hold = 1;
        streams.push_back(o);
        submit(o);
      end
      foreach (streams[k])
        wait_opened(streams[k]);
      foreach (streams[k])
        streams[k].hold = 0;
      wait_quiet(20000);

      // A lost write-back leaves all four lines of its pair high, so one line each is enough.
      foreach (streams[k])
        line_read(pairs[k], k % 4, value);
    endtask

    task automatic test_banks();
      int loaded[$];
      longint value;
      logic [63:0] value_bits;
      if (!$test$plusargs("watchdog="))
        watchdog_cycles = 600_000;

      // ONE-HOT NOTIONAL AND BANK RATE
      for (int j = 0; j < 32; j++)
        set_rate(j, 32'd1 << j);
      for (int b = 0; b < BANKS; b++)
        bank_one_hot(b);
      check_counters();

      // DENSE PRODUCTS
      dense_vectors();
      for (int b = 0; b < BANKS; b++)
        bank_dense(b, loaded);
      wait_quiet(20000);
      foreach (loaded[k]) begin
        line_read(loaded[k], 0, value);
        line_read(loaded[k], 3, value);
      end

      // SEC-DED
      set_rate(8, 32'hFFFF_FFFF);
      set_rate(9, 32'h0);
      bank_single_errors(8, 9);
      bank_corrected_carry(0, 9);

      // LINE OPERATIONS
      for (int b = 0; b < BANKS; b++)
        bank_line_operations(b);

      // FORWARDING
      set_rate(10, 32'hFFFF_FFFF);
      for (int b = 0; b < BANKS; b++)
        bank_forwarding(b, 10);
      check_counters();

      // BANK CREDITS AND RATE AFTER CORE RESETS
      // A bank that returns other than six credits after its reset leaves the top's credit
      // counter wrong by an amount that depends on the cycles of its first requests, and only
      // the rate shows it. Three resets start those requests 0, 3 and 6 cycles after the core is
      // up, and the later two measure with shorter streams.
      for (int round = 0; round < 3; round++) begin
        int orders;
        orders = (round == 0) ? 32 : 12;
        reset_with_prelude(3 * round);
        check_counters();
        set_rate(0, 32'hFFFF_FFFF);
        for (int b = 0; b < BANKS; b++) begin
          longint base;
          base = bank_screens[b];
          for (int n = 0; n < orders; n++) begin
            order_c o;
            int maker;
            int taker;
            entry_pair(bank_zero[b][n % 4], maker, taker);
            o = new_order(taker, n % 2, 0, 64'hFFFF_FFFF);
            for (int q = 0; q < 12; q++)
              add_quote(o, maker, random_between(1, 64'hFFFF_FFFF));
            submit(o);
          end
          if (round == 0)
            bank_stream(b, base, 64, 256, 384);
          else
            bank_stream(b, base, 24, 88, 144);
        end
        check_counters();
      end

      // SRAM ADDRESS BITS
      // Word 0 and the eight one-hot words of every SRAM get words of their own, so that an address
      // bit stuck at either level reads another word.
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 4; k++) begin
          for (int i = -1; i < 8; i++)
            raw_write(b + 8 * (k + 4 * (i < 0 ? 0 : 1 << i)), 0, encode_half(longint'(i + 2), longint'(b * 4 + k)));
          for (int i = -1; i < 8; i++)
            raw_read(b + 8 * (k + 4 * (i < 0 ? 0 : 1 << i)), 0, value_bits);
        end
    endtask

    // Orders wait through a core reset and are offered a set number of cycles after the core is
    // up. Every context walks a pair with lines of 0 at rate 0, some pairs in each bank, so the
    // delay alone sets the cycles in which each bank takes its first requests.
    task automatic reset_with_prelude(input int delay);
      order_pause = 1;
      for (int c = 0; c < CONTEXTS; c++)
        submit(entry_order(bank_zero[c % BANKS][c / BANKS % 4], 0, random_between(1, 3000), 8));
      #(clk_period * ($urandom_range(99, 0) / 100.0));
      ports.rst_n = 0;
      -> ports.reset_change;
      #(clk_period * CORE_RESET_CYCLES);
      ports.rst_n = 1;
      -> ports.reset_change;
      core_state_lost();
      while (ports.ord_ready !== 1'b1)
        @(ports.clk_edge);
      repeat (delay)
        @(ports.clk_edge);
      order_pause = 0;
      wait_quiet(4000);
      wait_core_up();
    endtask

    // REFERENCE VECTORS
    task automatic check_reference_functions();
      int errors;
      int file;
      string line;
      errors = 0;
      // Known points of the pair mapping, notional and code
      if (pair_entry(0, 1) != 0 || pair_entry(1, 0) != 0 || pair_entry(0, 64) != 63 || pair_entry(64, 0) != 63 ||
          pair_entry(127, 0) != 127 * 64 || pair_entry(0, 127) != 127 * 64)
        fail("pair mapping does not give its known entries");
      if (notional(32'h8000_0000, 32'h4000_0000) != NOTIONAL_SATURATED || notional(1, 1) != 1 ||
          notional(32'hFFFF_FFFF, 32'hFFFF_FFFF) != NOTIONAL_SATURATED || notional(0, 32'hFFFF_FFFF) != 0 ||
          notional(1000, 32'hFFFF_FFFF) != 1000 || notional(32'h1000_0000, 32'hFFFF_FFFF) != NOTIONAL_SATURATED ||
          notional(32'h0FFF_FFFF, 32'hFFFF_FFFF) != LINE_FULL || notional(32'h2000_0000, 32'h8000_0000) != NOTIONAL_SATURATED)
        fail("notional does not give its known values");
      if (hsiao_column(0) != 8'h07 || hsiao_column(1) != 8'h0B || hsiao_column(2) != 8'h0D ||
          hsiao_column(3) != 8'h0E || hsiao_column(4) != 8'h13 || hsiao_column(55) != 8'hE0)
        fail("Hsiao columns are not the weight-3 values in order");
      for (int p = 0; p < 64; p++) begin
        logic [55:0] corrected;
        logic [63:0] word;
        word = encode_half(28'h0ABCDEF, 28'h1234567);
        if (decode_half(flip(word, p), corrected) != HALF_CORRECTABLE || corrected != word[55:0])
          fail($sformatf("decoder does not correct bit %0d", p));
        if (decode_half(flip(flip(word, p), (p + 17) % 64), corrected) != HALF_UNCORRECTABLE)
          fail($sformatf("decoder misses a double error at bits %0d and %0d", p, (p + 17) % 64));
      end
    endtask

    function automatic bit data_line(string line);
      return line.len() > 2 && line.substr(0, 1) != "//";
    endfunction

    task automatic check_reference_vectors();
      int file;
      int records;
      string line;
      logic [63:0] fields[9];
      logic [55:0] corrected;
      byte state;

      file = $fopen("tests/cases/notional.hex", "r");
      if (file == 0)
        fail("tests/cases/notional.hex is missing");
      records = 0;
      while ($fgets(line, file) != 0) begin
        if (!data_line(line))
          continue;
        if ($sscanf(line, "%h %h %h", fields[0], fields[1], fields[2]) != 3)
          fail($sformatf("notional.hex: cannot read '%s'", line));
        if (notional(32'(fields[0]), 32'(fields[1])) != longint'(fields[2]))
          fail($sformatf("notional of %08h at rate %08h is %0h here, %0h in the reference vectors",
                         fields[0], fields[1], notional(32'(fields[0]), 32'(fields[1])), fields[2]));
        records++;
      end
      $fclose(file);

      file = $fopen("tests/cases/secded_encode.hex", "r");
      if (file == 0)
        fail("tests/cases/secded_encode.hex is missing");
      while ($fgets(line, file) != 0) begin
        if (!data_line(line))
          continue;
        if ($sscanf(line, "%h %h", fields[0], fields[1]) != 2)
          fail($sformatf("secded_encode.hex: cannot read '%s'", line));
        if (hsiao_check(56'(fields[0])) != 8'(fields[1]))
          fail($sformatf("check bits of %014h are %02h here, %02h in the reference vectors",
                         fields[0], hsiao_check(56'(fields[0])), fields[1]));
        records++;
      end
      $fclose(file);

      file = $fopen("tests/cases/secded_decode.hex", "r");
      if (file == 0)
        fail("tests/cases/secded_decode.hex is missing");
      while ($fgets(line, file) != 0) begin
        if (!data_line(line))
          continue;
        if ($sscanf(line, "%h %h %h %h", fields[0], fields[1], fields[2], fields[3]) != 4)
          fail($sformatf("secded_decode.hex: cannot read '%s'", line));
        state = decode_half(fields[0], corrected);
        if (corrected != 56'(fields[1]) || 8'(fields[2]) != (fields[0][63:56] ^ hsiao_check(fields[0][55:0])) ||
            int'(state) - 1 != int'(fields[3]))
          fail($sformatf("decoding %016h gives %014h outcome %0d here, %014h outcome %0d in the reference vectors",
                         fields[0], corrected, int'(state) - 1, fields[1], fields[3]));
        records++;
      end
      $fclose(file);

      file = $fopen("tests/cases/pair_map.hex", "r");
      if (file == 0)
        fail("tests/cases/pair_map.hex is missing");
      while ($fgets(line, file) != 0) begin
        int e;
        if (!data_line(line))
          continue;
        if ($sscanf(line, "%h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                    fields[5], fields[6], fields[7], fields[8]) != 9)
          fail($sformatf("pair_map.hex: cannot read '%s'", line));
        e = pair_entry(int'(fields[0]), int'(fields[1]));
        if (e != int'(fields[4]) || entry_bank(e) != int'(fields[5]) || entry_address(e) != int'(fields[6]) ||
            entry_address(e) % 4 != int'(fields[7]) || entry_address(e) / 4 != int'(fields[8]))
          fail($sformatf("maker %0d taker %0d map to entry %0d here, %0d in the reference vectors",
                         fields[0], fields[1], e, fields[4]));
        records++;
      end
      $fclose(file);
      $display("daphne_me_tb: %0d reference vectors agree with the scoreboard functions", records);
    endtask


    // MAIN SEQUENCE
    task automatic run();
      check_reference_functions();
      check_reference_vectors();
      $display("daphne_me_tb: test %s seed %0d, clk %0.3f ns, hclk %0.3f ns, %0d walk contexts",
               test_name, seed, clk_period, hclk_period, CONTEXTS);
      fork
        watchdog();
      join_none

      power_on_reset();
      case (test_name)
        "workload": begin
          test_workload();
          test_workload_end();
        end
        "workload_end": test_workload_end();
        "same_pair": test_same_pair();
        "config": test_config();
        "ecc": test_ecc();
        "walks": test_walks();
        "backpressure": test_backpressure();
        "core_reset": test_core_reset();
        "bus_reset": test_bus_reset();
        "both_resets": test_both_resets();
        "random": test_random();
        "banks": test_banks();
        default: fail($sformatf("no test named %s", test_name));
      endcase
      if (!quiet())
        fail("traffic still open at the end of the test");
      $display("%s: %0d orders, %0d quotes, %0d screens, %0d grants, %0d FILL and %0d DONE records, %0d cycles",
               test_name, orders.size(), quote_total, screens_total, grants_total, fill_total, done_total, cycle);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
