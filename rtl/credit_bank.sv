// Credit bank partition: screens fills against the four credit lines of a pair entry.
module credit_bank
  import daphne_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic                        req_valid,
  input  logic [2:0]                  req_kind,
  input  logic [CTX_BITS-1:0]         req_tag,
  input  logic [9:0]                  req_addr,
  input  logic [2:0]                  req_sel,
  input  logic [31:0]                 req_quantity,
  input  logic [31:0]                 req_rate,
  output logic                        rsp_valid,
  output logic [CTX_BITS-1:0]         rsp_tag,
  output logic                        rsp_grant,
  output logic [1:0]                  rsp_status,
  output logic [63:0]                 rsp_data,
  output logic                        rsp_credit
);

  localparam int REQUEST_BITS = 3 + CTX_BITS + 10 + 3 + 32 + 32;
  localparam int ENTRY_BITS = 4 * LINE_BITS;
  localparam int BUFFER_ENTRIES = 8;
  localparam int DRAIN_CYCLES = 12;   // the last buffered write reaches its SRAM 12 cycles into a reset

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  logic                    reset_active;
  logic [DRAIN_CYCLES-1:0] drain_timer;
  logic                    clear;

  always_ff @(posedge clk) begin
    reset_active <= ~rst_n;
    drain_timer <= {drain_timer[DRAIN_CYCLES-2:0], 1'b1} & {DRAIN_CYCLES{reset_active}};
  end

  // Intake stops as soon as reset is seen, but the pipeline and write buffer keep running
  // until the timer expires, so every decrement that left B2 reaches its SRAM first.
  assign clear = reset_active & drain_timer[DRAIN_CYCLES-1];

  // REQUEST PORT REGISTER
  logic                    in_valid;
  logic [REQUEST_BITS-1:0] in_request;

  always_ff @(posedge clk) begin
    in_valid <= req_valid & ~reset_active;
    in_request <= {req_kind, req_tag, req_addr, req_sel, req_quantity, req_rate};
  end

  // INPUT QUEUE
  logic                    intake;
  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head_request;
  logic [2:0]              head_kind;
  logic [9:0]              head_addr;
  logic                    head_raw;
  logic                    head_read;

  bank_input_queue #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(BANK_QUEUE_DEPTH)
  ) u_input_queue (
    .clk       (clk),
    .flush     (reset_active),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (in_request),
    .pop       (intake),
    .head_valid(head_valid),
    .head_data (head_request)
  );

  assign head_kind = head_request[REQUEST_BITS-1 -: 3];
  assign head_addr = head_request[REQUEST_BITS-4-CTX_BITS -: 10];
  assign head_raw = head_kind == REQ_RAW_WRITE | head_kind == REQ_RAW_READ;
  assign head_read = head_valid & (~head_kind[2] | head_raw);

  // B0 REGISTER
  logic                    b0_clk;
  logic                    b0_valid;
  logic [REQUEST_BITS-1:0] b0_request;
  logic [2:0]              b0_kind;
  logic [CTX_BITS-1:0]     b0_tag;
  logic [9:0]              b0_addr;
  logic [2:0]              b0_sel;
  logic [31:0]             b0_quantity;
  logic [31:0]             b0_rate;
  logic                    b0_line;
  logic                    b0_raw;

  clock_gate u_b0_gate (
    .clk        (clk),
    .enable     (intake),
    .test_enable(scan_en),
    .gated_clk  (b0_clk)
  );

  always_ff @(posedge clk) begin
    b0_valid <= intake;
  end

  always_ff @(posedge b0_clk) begin
    b0_request <= head_request;
  end

  assign {b0_kind, b0_tag, b0_addr, b0_sel, b0_quantity, b0_rate} = b0_request;
  assign b0_line = b0_valid & ~b0_kind[2];
  assign b0_raw = b0_valid & (b0_kind == REQ_RAW_WRITE | b0_kind == REQ_RAW_READ);

  // B0 MULTIPLIER STAGE
  logic [NOTIONAL_BITS-1:0] notional;

  bank_multiplier u_multiplier (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (b0_valid & b0_kind == REQ_SCREEN),
    .quantity(b0_quantity),
    .rate    (b0_rate),
    .notional(notional)
  );

  // B1 REGISTER
  logic                      b1_clk;
  logic                      b1_valid;
  logic [BUFFER_ENTRIES-1:0] b1_hit;
  logic [2:0]                b1_kind;
  logic [CTX_BITS-1:0]       b1_tag;
  logic [9:0]                b1_addr;
  logic [2:0]                b1_sel;
  logic [31:0]               b1_quantity;
  logic [31:0]               b1_rate;
  logic                      b1_line;
  logic                      b1_raw;
  logic [BUFFER_ENTRIES-1:0] lookup_hit;

  clock_gate u_b1_gate (
    .clk        (clk),
    .enable     (b0_valid),
    .test_enable(scan_en),
    .gated_clk  (b1_clk)
  );

  always_ff @(posedge clk) begin
    b1_valid <= b0_valid;
  end

  always_ff @(posedge b1_clk) begin
    b1_kind <= b0_kind;
    b1_tag <= b0_tag;
    b1_addr <= b0_addr;
    b1_sel <= b0_sel;
    b1_quantity <= b0_quantity;
    b1_rate <= b0_rate;
    b1_hit <= lookup_hit;
  end

  assign b1_line = b1_valid & ~b1_kind[2];
  assign b1_raw = b1_valid & (b1_kind == REQ_RAW_WRITE | b1_kind == REQ_RAW_READ);

  // B1 READ AND FORWARDING
  logic [127:0]          column_word [2];
  logic                  bypass;
  logic [ENTRY_BITS-1:0] result_lines;
  logic                  recent_valid;
  logic [9:0]            recent_addr;
  logic [ENTRY_BITS-1:0] recent_lines;
  logic [ENTRY_BITS-1:0] buffer_lines;
  logic [ENTRY_BITS-1:0] read_lines;
  logic [15:0]           read_checks;
  logic                  read_corrected;
  logic [1:0]            read_uncorrectable;

  bank_read_path u_read_path (
    .column_word  (column_word),
    .correct      (b1_line),
    .use_result   (bypass),
    .result_lines (result_lines),
    .use_recent   (b1_line & recent_valid & recent_addr == b1_addr),
    .recent_lines (recent_lines),
    .use_buffer   (b1_line & |b1_hit),
    .buffer_lines (buffer_lines),
    .lines        (read_lines),
    .checks       (read_checks),
    .corrected    (read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // B2 REGISTER
  logic                  b2_clk;
  logic                  b2_valid;
  logic [2:0]            b2_kind;
  logic [CTX_BITS-1:0]   b2_tag;
  logic [9:0]            b2_addr;
  logic [2:0]            b2_sel;
  logic [ENTRY_BITS-1:0] b2_lines;
  logic [15:0]           b2_checks;
  logic                  b2_corrected;
  logic [1:0]            b2_uncorrectable;
  logic                  b2_rate_zero;
  logic [31:0]           b2_operand_a;
  logic [31:0]           b2_operand_b;
  logic [31:0]           b2_operand_c;
  logic                  b2_line;
  logic                  b2_raw;
  logic                  raw_write;
  logic                  forwardable;

  clock_gate u_b2_gate (
    .clk        (clk),
    .enable     (b1_valid),
    .test_enable(scan_en),
    .gated_clk  (b2_clk)
  );

  always_ff @(posedge clk) begin
    b2_valid <= b1_valid;
  end

  // The same-pair loop closes in the B1 select: a request behind one to the same address
  // takes that result straight into its B2 register, so B2 has no bypass multiplexer.
  assign bypass = b1_line & b2_line & b1_addr == b2_addr & forwardable;

  always_ff @(posedge b2_clk) begin
    b2_kind <= b1_kind;
    b2_tag <= b1_tag;
    b2_addr <= b1_addr;
    b2_sel <= b1_sel;
    b2_lines <= read_lines;
    b2_checks <= read_checks;
    b2_corrected <= read_corrected;
    b2_uncorrectable <= read_uncorrectable;
    b2_rate_zero <= b1_rate == 32'd0;
    b2_operand_a <= b1_kind == REQ_SCREEN ? {3'b0, notional} : b1_quantity;
    b2_operand_b <= b1_kind == REQ_LINE_ADJUST ? -b1_quantity : b1_rate;
    b2_operand_c <= b1_quantity - {4'b0, LINE_MAX};
  end

  assign b2_line = b2_valid & ~b2_kind[2];
  assign b2_raw = b2_valid & (b2_kind == REQ_RAW_WRITE | b2_kind == REQ_RAW_READ);
  assign raw_write = b2_valid & b2_kind == REQ_RAW_WRITE;

  // B2 CHECK AND UPDATE
  logic                  grant;
  logic                  store;
  logic [1:0]            status;
  logic [63:0]           result_data;
  logic [31:0]           counter_value;

  bank_check u_check (
    .kind            (b2_kind),
    .sel             (b2_sel[1:0]),
    .stored_lines    (b2_lines),
    .checks          (b2_checks),
    .corrected       (b2_corrected),
    .uncorrectable   (b2_uncorrectable),
    .rate_zero       (b2_rate_zero),
    .operand_a       (b2_operand_a),
    .operand_b       (b2_operand_b),
    .operand_c       (b2_operand_c),
    .counter_value   (counter_value),
    .lines           (result_lines),
    .grant           (grant),
    .store           (store),
    .forwardable     (forwardable),
    .status          (status),
    .data            (result_data)
  );

  bank_counters u_counters (
    .clk          (clk),
    .clear        (clear),
    .screen       (b2_valid & b2_kind == REQ_SCREEN),
    .grant        (grant),
    .corrected    (b2_valid & status[STATUS_CORRECTED]),
    .uncorrectable(b2_valid & status[STATUS_UNCORRECTABLE]),
    .address      (b2_addr),
    .read         (b2_valid & b2_kind == REQ_COUNTER_READ),
    .index        (b2_addr[2:0]),
    .clear_error  (b2_sel[2]),
    .value        (counter_value)
  );

  // RECENT RESULT
  // Holds the last line result of B2 for the forwarding select in B1. It covers a write that
  // entered the buffer after that request's B0 lookup.
  logic recent_clk;

  clock_gate u_recent_gate (
    .clk        (clk),
    .enable     (b2_line),
    .test_enable(scan_en),
    .gated_clk  (recent_clk)
  );

  always_ff @(posedge clk) begin
    if (clear | raw_write) begin
      recent_valid <= 1'b0;
    end else if (b2_line) begin
      recent_valid <= forwardable;
    end
  end

  always_ff @(posedge recent_clk) begin
    recent_addr <= b2_addr;
    recent_lines <= result_lines;
  end

  // WRITE BUFFER
  logic                  hold_hit;
  logic                  update_hit;
  logic                  drain_valid;
  logic [1:0]            drain_column;
  logic [9:0]            drain_address;
  logic [ENTRY_BITS-1:0] drain_lines;
  logic [15:0]           drain_checks;
  logic [3:0]            buffer_used;
  logic                  buffer_empty;

  bank_write_buffer #(
    .ENTRIES(BUFFER_ENTRIES)
  ) u_write_buffer (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .next_address  (head_addr),
    .lookup_valid  (b0_line),
    .lookup_hit    (lookup_hit),
    .forward_hit   (b1_hit),
    .forward_lines (buffer_lines),
    .hold_valid    (b1_line),
    .hold_address  (b1_addr),
    .hold_hit      (hold_hit),
    .update_valid  (b2_line),
    .update_store  (store),
    .update_address(b2_addr),
    .update_lines  (result_lines),
    .update_hit    (update_hit),
    .last_lines    (recent_lines),
    .next_read     (head_read),
    .next_taken    (intake),
    .drain_valid   (drain_valid),
    .drain_column  (drain_column),
    .drain_address (drain_address),
    .drain_lines   (drain_lines),
    .drain_checks  (drain_checks),
    .used          (buffer_used),
    .empty         (buffer_empty)
  );

  // INTAKE
  // A request enters B0 only while the buffer has a free entry for it and for each request in
  // B0 to B2 that may still need one. A request whose address already has an entry, or follows
  // a line request to the same address, needs none.
  logic need_0;
  logic need_1;
  logic need_2;
  logic buffer_room;
  logic raw_busy;
  logic raw_ready;
  logic line_ready;

  assign need_0 = b0_line & ~|lookup_hit & ~(b1_line & b0_addr == b1_addr) & ~(b2_line & b0_addr == b2_addr);
  assign need_1 = b1_line & ~hold_hit & ~(b2_line & b1_addr == b2_addr);
  assign need_2 = b2_line & ~update_hit;
  assign buffer_room = buffer_used + 4'(need_0) + 4'(need_1) + 4'(need_2) < 4'(BUFFER_ENTRIES);

  // Raw accesses bypass the buffer and are never forwarded, so one enters only an empty bank
  // and nothing follows it until it has left B2.
  assign raw_busy = b0_raw | b1_raw | b2_raw;
  assign raw_ready = ~b0_valid & ~b1_valid & ~b2_valid & buffer_empty;
  assign line_ready = head_kind[2] | buffer_room;
  assign intake = head_valid & ~reset_active & ~raw_busy & (head_raw ? raw_ready : line_ready);

  // SRAM PORTS
  // Every SRAM input comes from a register in its column, loaded in the cycle before the access:
  // the read of the request entering B0, else the buffer write chosen now, else the raw write
  // in B2. The chosen write never goes to the SRAM that the entering request reads.
  logic [3:0]        take_read;
  logic [3:0]        sram_write;
  logic [9:0]        write_address;
  logic [63:0]       raw_half;
  logic [127:0]      raw_word;
  logic [127:0]      write_word;
  logic [3:0][127:0] sram_data;
  logic [3:0][7:0]   sram_address;
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write_enable;
  logic [127:0]      sram_write_data [2];

  assign raw_half = {b2_operand_b, b2_operand_a};
  assign raw_word = b2_sel[0] ? {raw_half, b2_checks[7:0], b2_lines[55:0]} : {b2_checks[15:8], b2_lines[111:56], raw_half};

  // The drain word is zero when nothing is chosen, and nothing is while a raw write is in B2.
  assign write_word = {drain_checks[15:8], drain_lines[111:56], drain_checks[7:0], drain_lines[55:0]} | (raw_word & {128{raw_write}});
  assign write_address = drain_address | (b2_addr & {10{raw_write}});

  for (genvar index = 0; index < 4; index++) begin : g_sram_port
    assign take_read[index] = intake & head_read & head_addr[1:0] == 2'(index);
    assign sram_write[index] = (raw_write | drain_valid) & write_address[1:0] == 2'(index);
  end

  // COLUMNS
  for (genvar column = 0; column < 2; column++) begin : g_column
    bank_sram_column u_column (
      .clk          (clk),
      .clear        (clear),
      .scan_en      (scan_en),
      .read         (take_read[2 * column +: 2]),
      .read_address (head_addr[9:2]),
      .write        (sram_write[2 * column +: 2]),
      .write_address(write_address[9:2]),
      .data_load    (drain_column[column] | raw_write),
      .write_word   (write_word),
      .chip_enable  (sram_enable[2 * column +: 2]),
      .write_enable (sram_write_enable[2 * column +: 2]),
      .address      (sram_address[2 * column +: 2]),
      .write_data   (sram_write_data[column]),
      .read_data    (sram_data[2 * column +: 2]),
      .column_word  (column_word[column])
    );
  end

  // SRAMS
  // The instances keep their names, which the floorplan and the band moves look for.
  sram_256x128 u_sram_0 (
    .clk         (clk),
    .chip_enable (sram_enable[0]),
    .write_enable(sram_write_enable[0]),
    .address     (sram_address[0]),
    .write_data  (sram_write_data[0]),
    .read_data   (sram_data[0])
  );

  sram_256x128 u_sram_1 (
    .clk         (clk),
    .chip_enable (sram_enable[1]),
    .write_enable(sram_write_enable[1]),
    .address     (sram_address[1]),
    .write_data  (sram_write_data[0]),
    .read_data   (sram_data[1])
  );

  sram_256x128 u_sram_2 (
    .clk         (clk),
    .chip_enable (sram_enable[2]),
    .write_enable(sram_write_enable[2]),
    .address     (sram_address[2]),
    .write_data  (sram_write_data[1]),
    .read_data   (sram_data[2])
  );

  sram_256x128 u_sram_3 (
    .clk         (clk),
    .chip_enable (sram_enable[3]),
    .write_enable(sram_write_enable[3]),
    .address     (sram_address[3]),
    .write_data  (sram_write_data[1]),
    .read_data   (sram_data[3])
  );

  // CREDIT RETURN
  // The six credits owed after reset share the pulse with intake credits. When both fall in
  // one cycle the owed count simply stays, so no credit is lost.
  logic [2:0] credits_owed;
  logic       owed_credit;

  assign owed_credit = credits_owed != 3'd0 & ~reset_active;

  always_ff @(posedge clk) begin
    if (clear) begin
      credits_owed <= 3'(BANK_QUEUE_DEPTH);
    end else if (owed_credit & ~intake) begin
      credits_owed <= credits_owed - 3'd1;
    end
  end

  // RESPONSE PORT REGISTER
  logic response_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (b2_valid),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge clk) begin
    rsp_valid <= b2_valid & ~reset_active;
    rsp_grant <= b2_valid & grant;
    rsp_status <= b2_valid ? status : 2'b00;
    rsp_credit <= intake | owed_credit;
  end

  always_ff @(posedge response_clk) begin
    rsp_tag <= b2_tag;
    rsp_data <= result_data;
  end

endmodule
