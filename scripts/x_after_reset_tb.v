`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 4.0;
  localparam integer CORE_RESET_CYCLES = 40;  // minimum rst_n length in clk cycles
  localparam integer BUS_RESET_CYCLES = 8;    // minimum hresetn length in hclk cycles
  localparam integer IDLE_CYCLES = 64;
  localparam integer TIMEOUT_CYCLES = 4000;
  localparam integer TRANSFERS = 9;

  // PAIR ENTRY OF MAKER 5 AND TAKER 10
  // Entry 324 is bank 4, bank address 40. Both halves get the code word of lines 5,000 and
  // 12,345, and rate 0.5 on currency 1 turns a fill of 100 into a notional of 50.
  localparam [15:0] ENTRY = 16'd324;
  localparam [63:0] HALF = 64'h1000_0303_9000_1388;
  localparam [31:0] RATE = 32'h8000_0000;

  reg          clk;
  reg          hclk;
  reg          rst_n;
  reg          hresetn;
  reg          ord_valid;
  wire         ord_ready;
  reg  [127:0] ord_data;
  wire         bk_req_valid;
  wire [127:0] bk_req_data;
  reg          bk_quote_valid;
  wire         bk_quote_ready;
  reg  [127:0] bk_quote_data;
  reg  [4:0]   bk_quote_ctx;
  reg  [1:0]   bk_quote_keep;
  wire         fill_valid;
  wire [127:0] fill_data;
  reg          ahb_hsel;
  reg  [15:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [39:0]  scan_out;

  // DESIGN
  // A single slave, so the bus ready is its own ready.
  daphne_me dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_data      (ord_data),
    .bk_req_valid  (bk_req_valid),
    .bk_req_ready  (1'b1),
    .bk_req_data   (bk_req_data),
    .bk_quote_valid(bk_quote_valid),
    .bk_quote_ready(bk_quote_ready),
    .bk_quote_data (bk_quote_data),
    .bk_quote_ctx  (bk_quote_ctx),
    .bk_quote_keep (bk_quote_keep),
    .fill_valid    (fill_valid),
    .fill_ready    (1'b1),
    .fill_data     (fill_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CLOCKS
  // hclk starts 0.3 ns late, so that the two clocks never share an edge.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // CONTROL SIGNALS
  // The partition ports are the top's bank vectors, which the elaborated netlist keeps.
  // bank_rsp_status is an unpacked array, so bank 0 sits in its top two bits.
  reg         checking;
  integer     clk_cycles;
  integer     hclk_cycles;
  integer     unknown_count;
  integer     bank;
  reg  [53:0] reported;

  task check;
    input integer index;
    input [8*24-1:0] name;
    input integer number;
    input [1:0] value;
    begin
      if (^value === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          if (number < 0) begin
            $display("unknown: %0s is %b at %0.3f ns", name, value, $realtime);
          end else begin
            $display("unknown: u_bank_%0d.%0s is %b at %0.3f ns", number, name, value, $realtime);
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles = clk_cycles + 1;
      check(0, "ord_ready", -1, {1'b0, ord_ready});
      check(1, "bk_req_valid", -1, {1'b0, bk_req_valid});
      check(2, "bk_quote_ready", -1, {1'b0, bk_quote_ready});
      check(3, "fill_valid", -1, {1'b0, fill_valid});
      for (bank = 0; bank < 8; bank = bank + 1) begin
        check(6 + 6 * bank, "rst_n", bank, {1'b0, dut.bank_reset_n[bank]});
        check(7 + 6 * bank, "req_valid", bank, {1'b0, dut.bank_req_valid[bank]});
        check(8 + 6 * bank, "rsp_valid", bank, {1'b0, dut.bank_rsp_valid[bank]});
        check(9 + 6 * bank, "rsp_credit", bank, {1'b0, dut.bank_rsp_credit[bank]});
        check(10 + 6 * bank, "rsp_grant", bank, {1'b0, dut.bank_rsp_grant[bank]});
        check(11 + 6 * bank, "rsp_status", bank, dut.bank_rsp_status[15 - 2 * bank -: 2]);
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycles = hclk_cycles + 1;
      check(4, "ahb_hreadyout", -1, {1'b0, ahb_hreadyout});
      check(5, "ahb_hresp", -1, {1'b0, ahb_hresp});
    end
  end

  // TRANSFERS
  integer done;

  task transfer_done;
    input [8*40-1:0] name;
    begin
      done = done + 1;
      $display("transfer: %0s at %0.3f ns", name, $realtime);
    end
  endtask

  task transfer_wrong;
    input [8*40-1:0] name;
    input [63:0] value;
    begin
      $display("transfer: %0s wrong, %h at %0.3f ns", name, value, $realtime);
    end
  endtask

  // AHB-LITE MASTER
  // Signals change at the falling edge, and a data phase ends at the rising edge after
  // hreadyout is seen high.
  reg [31:0] read_data;
  reg        read_error;

  task bus;
    input write;
    input [15:0] address;
    input [31:0] write_data;
    begin
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write_data;
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      @(posedge hclk);
    end
  endtask

  task raw_write_half;
    input half;
    begin
      bus(1'b1, 16'h0010, {16'd0, ENTRY});
      bus(1'b1, 16'h0014, {31'd0, half});
      bus(1'b1, 16'h0018, HALF[31:0]);
      bus(1'b1, 16'h001C, HALF[63:32]);
      bus(1'b1, 16'h0020, 32'd5);
    end
  endtask

  // BOOK ENGINE
  // Answers the walk of order 1 with one beat of two quotes: one from the taker itself,
  // which is answered without a screen, and one from maker 5 for the full quantity.
  reg         open_seen;
  reg  [4:0]  open_context;
  reg         open_walk;
  reg  [2:0]  open_credits;
  integer     results;
  reg         result_last;
  integer     slot;
  reg  [41:0] record;

  always @(posedge clk) begin
    if (checking && bk_req_valid === 1'b1) begin
      for (slot = 0; slot < 3; slot = slot + 1) begin
        record = bk_req_data[42 * slot +: 42];
        if (record[2:0] == 3'd3) begin
          open_seen <= 1'b1;
          open_context <= record[7:3];
          open_walk <= record[8];
          open_credits <= record[22:20];
        end else if (record[2:0] == 3'd1) begin
          results = results + 1;
          result_last = record[9];
        end
      end
    end
  end

  task quote_beat;
    input [1:0] keep;
    input [127:0] data;
    begin
      @(negedge clk);
      bk_quote_valid = 1'b1;
      bk_quote_ctx = open_context;
      bk_quote_keep = keep;
      bk_quote_data = data;
      @(posedge clk);
      while (bk_quote_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      bk_quote_valid = 1'b0;
    end
  endtask

  // ORDER LINK
  task order;
    input [31:0] id;
    input [31:0] quantity;
    begin
      @(negedge clk);
      ord_valid = 1'b1;
      ord_data = {14'd0, 5'd2, 5'd1, 1'b0, 7'd10, 32'd0, quantity, id};
      @(posedge clk);
      while (ord_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      ord_valid = 1'b0;
    end
  endtask

  // FILL LINK
  always @(posedge clk) begin
    if (checking && fill_valid === 1'b1) begin
      if (fill_data[1:0] == 2'd1 && fill_data[2] && fill_data[34:3] == 32'd1 && fill_data[66:35] == 32'd100
          && fill_data[105:99] == 7'd5 && fill_data[112:106] == 7'd10) begin
        transfer_done("FILL of order 1");
      end else if (fill_data[1:0] == 2'd2 && fill_data[34:3] == 32'd2) begin
        transfer_done("DONE of order 2");
      end else begin
        transfer_wrong("fill record", fill_data[63:0]);
      end
    end
  end

  // SEQUENCE
  initial begin
    checking = 1'b0;
    clk_cycles = 0;
    hclk_cycles = 0;
    unknown_count = 0;
    reported = 54'd0;
    done = 0;
    results = 0;
    open_seen = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ord_valid = 1'b0;
    ord_data = 128'd0;
    bk_quote_valid = 1'b0;
    bk_quote_data = 128'd0;
    bk_quote_ctx = 5'd0;
    bk_quote_keep = 2'b00;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;

    // both resets at their minimum length, from power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // registers
    bus(1'b0, 16'h0000, 32'd0);
    if (read_data === 32'h4450_4D45 && read_error === 1'b0) transfer_done("ID read");
    else transfer_wrong("ID read", {31'd0, read_error, read_data});
    while (1) begin
      bus(1'b0, 16'h0004, 32'd0);
      if (read_data[0] === 1'b0) break;
    end
    bus(1'b1, 16'h0104, RATE);
    bus(1'b0, 16'h0104, 32'd0);
    if (read_data === RATE && read_error === 1'b0) transfer_done("rate write and read");
    else transfer_wrong("rate read", {31'd0, read_error, read_data});
    raw_write_half(1'b0);
    raw_write_half(1'b1);
    if (read_error === 1'b0) transfer_done("raw writes of entry 324");
    else transfer_wrong("raw write", {31'd0, read_error, read_data});

    // order 1 and its walk
    order(32'd1, 32'd100);
    transfer_done("order 1 taken");
    wait (open_seen);
    if (open_credits >= 3'd2) transfer_done("OPEN of order 1");
    else transfer_wrong("OPEN credits", {61'd0, open_credits});
    quote_beat(2'b11, {24'd2, open_walk, 7'd5, 32'd100, 24'd1, open_walk, 7'd10, 32'd100});
    wait (results == 2);
    if (result_last) transfer_done("RESULT with last");
    else transfer_wrong("RESULT last", 64'd0);
    quote_beat(2'b00, {88'd0, open_walk, 39'd0});

    // order of quantity 0
    order(32'd2, 32'd0);

    // line 0 of the entry after the grant
    bus(1'b1, 16'h0014, 32'd0);
    bus(1'b1, 16'h0020, 32'd3);
    bus(1'b0, 16'h0024, 32'd0);
    if (read_data === 32'd4950 && read_error === 1'b0) transfer_done("line read after the grant");
    else transfer_wrong("line read", {31'd0, read_error, read_data});

    repeat (IDLE_CYCLES) @(posedge clk);
    finish_run;
  end

  // END
  task finish_run;
    begin
      $display("summary: signals 54, clk cycles %0d, hclk cycles %0d, unknown %0d, transfers %0d of %0d",
               clk_cycles, hclk_cycles, unknown_count, done, TRANSFERS);
      $finish;
    end
  endtask

  initial begin
    #(TIMEOUT_CYCLES * CLK_PERIOD);
    $display("timeout after %0d clk cycles", TIMEOUT_CYCLES);
    finish_run;
  end

endmodule
