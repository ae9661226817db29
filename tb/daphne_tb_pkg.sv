package daphne_tb_pkg;

  import daphne_pkg::*;

  localparam longint LINE_FULL = 64'd268435455;   // 2^28 - 1
  localparam longint NOTIONAL_SATURATED = 64'd268435456;
  localparam int ENTRIES = 8192;

  // OUTCOMES OF A DELIVERED QUOTE
  localparam byte OUTCOME_OPEN = 0;
  localparam byte OUTCOME_GRANT = 1;
  localparam byte OUTCOME_SKIP = 2;
  localparam byte OUTCOME_NO_SCREEN = 3;
  localparam byte OUTCOME_STALE = 4;

  // ECC STATE OF A STORED HALF
  localparam byte HALF_UNKNOWN = 0;
  localparam byte HALF_CLEAN = 1;
  localparam byte HALF_CORRECTABLE = 2;
  localparam byte HALF_UNCORRECTABLE = 3;
  localparam byte HALF_CORRECTED_MAYBE = 4;  // corrected by a read that may or may not write back

  // PAIR MAPPING
  function automatic int pair_entry(int maker, int taker);
    int distance;
    int row;
    int column;
    distance = (taker - maker) & 127;
    if (distance < 64) begin
      row = maker;
      column = distance;
    end else if (distance > 64) begin
      row = taker;
      column = 128 - distance;
    end else begin
      row = (maker < taker) ? maker : taker;
      column = 64;
    end
    return row * 64 + column - 1;
  endfunction

  function automatic int entry_bank(int entry);
    return entry & 7;
  endfunction

  function automatic int entry_address(int entry);
    return entry >> 3;
  endfunction

  // NOTIONAL
  function automatic longint notional(logic [31:0] quantity, logic [31:0] rate);
    logic [63:0] product;
    logic [63:0] result;
    product = 64'(quantity) * 64'(rate);
    result = (product >> 32) + 64'(product[31:0] != 0);
    if (result > 64'(NOTIONAL_SATURATED))
      result = 64'(NOTIONAL_SATURATED);
    return longint'(result);
  endfunction

  // HSIAO (64,56)
  function automatic logic [447:0] hsiao_table();
    logic [447:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3 && found < 56) begin
        columns[8*found +: 8] = 8'(value);
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [447:0] HSIAO_COLUMNS = hsiao_table();

  function automatic logic [7:0] hsiao_column(int bit_index);
    return HSIAO_COLUMNS[8*bit_index +: 8];
  endfunction

  function automatic logic [7:0] hsiao_check(logic [55:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 56; i++)
      if (data[i])
        check = check ^ hsiao_column(i);
    return check;
  endfunction

  function automatic logic [63:0] encode_half(longint first_line, longint second_line);
    logic [55:0] data;
    data = {28'(second_line), 28'(first_line)};
    return {hsiao_check(data), data};
  endfunction

  // Returns HALF_CLEAN, HALF_CORRECTABLE or HALF_UNCORRECTABLE and the corrected data bits.
  function automatic byte decode_half(logic [63:0] stored, output logic [55:0] corrected);
    logic [7:0] syndrome;
    corrected = stored[55:0];
    syndrome = stored[63:56] ^ hsiao_check(stored[55:0]);
    if (syndrome == 8'h00)
      return HALF_CLEAN;
    if ($countones(syndrome) == 1)
      return HALF_CORRECTABLE;
    for (int i = 0; i < 56; i++) begin
      if (syndrome == hsiao_column(i)) begin
        corrected[i] = ~corrected[i];
        return HALF_CORRECTABLE;
      end
    end
    return HALF_UNCORRECTABLE;
  endfunction

  // BOOK REQUEST SLOTS
  function automatic logic [41:0] request_slot(logic [127:0] beat, int slot);
    return beat[42*slot +: 42];
  endfunction

  // FILL RECORDS
  function automatic logic [127:0] fill_record(logic [1:0] kind, logic last, logic [31:0] order_id,
                                               logic [31:0] quantity, logic [31:0] third,
                                               logic [6:0] maker, logic [6:0] taker, logic side);
    logic [127:0] record;
    record = '0;
    record[1:0] = kind;
    record[2] = last;
    record[34:3] = order_id;
    record[66:35] = quantity;
    record[98:67] = third;
    record[105:99] = maker;
    record[112:106] = taker;
    record[113] = side;
    return record;
  endfunction

  // ORDER STATE
  class delivery_c;
    quote_t quote;
    int entry;                   // -1 when the quote can never reach a bank
    longint bound;               // largest notional it could take from the entry
    longint value_at_delivery[4];
    longint granted_at_delivery;
    longint raise_seen[4];       // adjust totals already applied when the quote arrived
    longint lower_seen[4];
    byte outcome;
    bit fill_seen;
    bit result_seen;
    longint fill_quantity;
    bit last;
  endclass

  class order_c;
    int index;
    logic [31:0] id;
    logic [31:0] quantity;
    logic [31:0] price;
    logic [6:0] taker;
    logic side;
    logic [4:0] base_currency;
    logic [4:0] quote_currency;
    quote_t plan[$];
    int end_delay;               // extra cycles before the book engine sends END after its last quote
    logic [31:0] rate;
    int rate_version_at_accept;
    delivery_c delivered[$];
    longint remaining;
    longint filled;
    int decided;                 // delivered quotes whose outcome is known
    int fills_next;              // first delivered quote whose FILL may still come
    int results_seen;
    bit hold;                    // book engine keeps the quotes back
    bit accepted;
    bit opened;
    bit end_delivered;
    bit completed;
    bit lost;                    // dropped by a core reset
    int ctx;
    bit walk;
    int screens;
    int grants;
  endclass

  // PORT VALUES SHARED WITH THE TESTBENCH MODULE
  // The module copies the design's outputs in before each edge call and drives the rest out after it.
  // A virtual interface is not used: with it Verilator failed to converge at time 0 on this design.
  class port_state;
    event clk_edge;
    event hclk_edge;
    event reset_change;
    logic                   rst_n = 0;
    logic                   hresetn = 0;
    logic                   scan_mode = 0;
    logic                   ord_valid = 0;
    logic                   ord_ready;
    logic [127:0]           ord_data = '0;
    logic                   bk_req_valid;
    logic                   bk_req_ready = 0;
    logic [127:0]           bk_req_data;
    logic                   bk_quote_valid = 0;
    logic                   bk_quote_ready;
    logic [127:0]           bk_quote_data = '0;
    logic [4:0]             bk_quote_ctx = '0;
    logic [1:0]             bk_quote_keep = '0;
    logic                   fill_valid;
    logic                   fill_ready = 0;
    logic [127:0]           fill_data;
    logic                   ahb_hsel = 0;
    logic [15:0]            ahb_haddr = '0;
    logic [1:0]             ahb_htrans = 2'b00;
    logic                   ahb_hwrite = 0;
    logic [2:0]             ahb_hsize = 3'd2;
    logic [31:0]            ahb_hwdata = '0;
    logic                   ahb_hready;
    logic                   ahb_hresp;
    logic [31:0]            ahb_hrdata;
    logic                   other_phase = 0;   // data phase belongs to another slave on the bus
    logic                   other_ready = 1;
  endclass

  // BOOK ENGINE WALK
  class walk_c;
    bit open;
    int order;
    bit last_seen;
    longint last_cycle;
    bit end_delivered;
    longint exhaust_cycle;
    int plan_next;
    longint credits[$];          // cycle from which each credit may be used
    longint unanswered[$];       // order index * 65536 + delivery index
  endclass

endpackage
