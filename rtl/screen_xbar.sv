// Crossbar from the walk contexts and the configuration engine to the eight credit banks.
module screen_xbar
  import daphne_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // WALK CONTEXTS
  input  logic [WALK_CONTEXTS-1:0] screen_valid,
  input  logic [BANKS-1:0]         screen_bank [WALK_CONTEXTS],  // one-hot
  input  logic [9:0]               screen_addr [WALK_CONTEXTS],
  input  logic [31:0]              screen_quantity [WALK_CONTEXTS],
  input  logic [31:0]              screen_rate [WALK_CONTEXTS],
  output logic [WALK_CONTEXTS-1:0] screen_taken,
  output logic [WALK_CONTEXTS-1:0] result_valid,
  output logic [WALK_CONTEXTS-1:0] result_grant,

  // CONFIGURATION ENGINE
  input  logic                     cfg_req_valid,
  input  logic [2:0]               cfg_req_bank,
  input  logic [2:0]               cfg_req_kind,
  input  logic [9:0]               cfg_req_addr,
  input  logic [2:0]               cfg_req_sel,
  input  logic [31:0]              cfg_req_quantity,
  input  logic [31:0]              cfg_req_rate,
  output logic                     cfg_req_taken,
  output logic                     cfg_rsp_valid,
  output logic [1:0]               cfg_rsp_status,
  output logic [63:0]              cfg_rsp_data,
  output logic [BANKS-1:0]         bank_uncorrectable,

  // BANK PORTS
  output logic [BANKS-1:0]         bank_req_valid,
  output logic [2:0]               bank_req_kind [BANKS],
  output logic [CTX_BITS-1:0]      bank_req_tag [BANKS],
  output logic [9:0]               bank_req_addr [BANKS],
  output logic [2:0]               bank_req_sel [BANKS],
  output logic [31:0]              bank_req_quantity [BANKS],
  output logic [31:0]              bank_req_rate [BANKS],
  input  logic [BANKS-1:0]         bank_rsp_valid,
  input  logic [CTX_BITS-1:0]      bank_rsp_tag [BANKS],
  input  logic [BANKS-1:0]         bank_rsp_grant,
  input  logic [1:0]               bank_rsp_status [BANKS],
  input  logic [63:0]              bank_rsp_data [BANKS],
  input  logic [BANKS-1:0]         bank_rsp_credit
);

  localparam int PORTS = WALK_CONTEXTS + 1;
  localparam int CFG_PORT = WALK_CONTEXTS;
  localparam int LANES = BANKS / 2;

  logic [PORTS-1:0] grant [BANKS];

  // RESPONSE REGISTERS
  logic [BANKS-1:0] response_valid;
  logic [CTX_BITS-1:0] response_tag [BANKS];
  logic [BANKS-1:0] response_grant;
  logic [1:0] response_status [BANKS];
  logic [BANKS-1:0] response_credit;
  logic [BANKS-1:0] response_cfg;

  // LANE PAYLOAD
  logic [BANKS-1:0] bidding;            // the bank's arbiter has a winner with a queue credit
  logic [BANKS-1:0] issued;
  logic [2:0] lane_kind [LANES];
  logic [CTX_BITS-1:0] lane_tag [LANES];
  logic [9:0] lane_addr [LANES];
  logic [2:0] lane_sel [LANES];
  logic [31:0] lane_quantity [LANES];
  logic [31:0] lane_rate [LANES];

  // PER BANK
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] request;
    logic [2:0] credits;                // free entries of the bank's input queue
    logic has_credit;
    logic [2:0] kind_n;                 // port register, held inverted
    logic [CTX_BITS-1:0] tag_n;
    logic [9:0] addr_n;
    logic [2:0] sel_n;
    logic [31:0] quantity_n;
    logic [31:0] rate_n;
    logic port_clk;

    // ARBITRATION
    assign has_credit = credits != 3'd0;

    always_comb begin
      for (int c = 0; c < WALK_CONTEXTS; c++) begin
        request[c] = screen_valid[c] & screen_bank[c][b] & has_credit;
      end
      request[CFG_PORT] = cfg_req_valid & (cfg_req_bank == 3'(b)) & has_credit;
    end

    round_robin_arbiter #(
      .WIDTH(PORTS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .advance(issued[b]),
      .grant  (grant[b])
    );

    assign bidding[b] = |request;

    // BANK PORT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid[b] <= 1'b0;
      end else begin
        bank_req_valid[b] <= issued[b];
      end
    end

    clock_gate u_port_gate (
      .clk        (clk),
      .enable     (issued[b]),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
    );

    // The library's flops have an inverted output only, so the payload is registered inverted and
    // each partition pin is then driven straight from a flop.
    always_ff @(posedge port_clk) begin
      kind_n <= ~lane_kind[b / 2];
      tag_n <= ~lane_tag[b / 2];
      addr_n <= ~lane_addr[b / 2];
      sel_n <= ~lane_sel[b / 2];
      quantity_n <= ~lane_quantity[b / 2];
      rate_n <= ~lane_rate[b / 2];
    end

    assign bank_req_kind[b] = ~kind_n;
    assign bank_req_tag[b] = ~tag_n;
    assign bank_req_addr[b] = ~addr_n;
    assign bank_req_sel[b] = ~sel_n;
    assign bank_req_quantity[b] = ~quantity_n;
    assign bank_req_rate[b] = ~rate_n;

    // QUEUE CREDITS
    // The counter starts empty and fills from the bank's own credit pulses after its reset.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= '0;
      end else begin
        credits <= credits + 3'(response_credit[b]) - 3'(issued[b]);
      end
    end

    // RESPONSE REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid[b] <= 1'b0;
        response_credit[b] <= 1'b0;
      end else begin
        response_valid[b] <= bank_rsp_valid[b];
        response_credit[b] <= bank_rsp_credit[b];
      end
    end

    always_ff @(posedge clk) begin
      response_tag[b] <= bank_rsp_tag[b];
      response_grant[b] <= bank_rsp_grant[b];
      response_status[b] <= bank_rsp_status[b];
    end

    assign response_cfg[b] = response_valid[b] & (response_tag[b] == CFG_TAG);
    assign bank_uncorrectable[b] = response_valid[b] & response_status[b][STATUS_UNCORRECTABLE];
  end

  // PER BANK PAIR
  // Two neighbouring banks share one payload multiplexer. When both have a winner in the same
  // cycle they take turns, and the other winner keeps its place in its own arbiter.
  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic odd_turn;
    logic pick_odd;
    logic [PORTS-1:0] source;

    assign pick_odd = bidding[2 * p + 1] & (~bidding[2 * p] | odd_turn);
    assign issued[2 * p] = bidding[2 * p] & ~pick_odd;
    assign issued[2 * p + 1] = pick_odd;
    assign source = pick_odd ? grant[2 * p + 1] : grant[2 * p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        odd_turn <= 1'b0;
      end else if (bidding[2 * p] && bidding[2 * p + 1]) begin
        odd_turn <= ~odd_turn;
      end
    end

    always_comb begin
      lane_tag[p] = source[CFG_PORT] ? CFG_TAG : '0;
      lane_kind[p] = source[CFG_PORT] ? cfg_req_kind : REQ_SCREEN;
      lane_sel[p] = source[CFG_PORT] ? cfg_req_sel : '0;
      lane_addr[p] = source[CFG_PORT] ? cfg_req_addr : '0;
      lane_quantity[p] = source[CFG_PORT] ? cfg_req_quantity : '0;
      lane_rate[p] = source[CFG_PORT] ? cfg_req_rate : '0;
      for (int c = 0; c < WALK_CONTEXTS; c++) begin
        lane_tag[p] |= source[c] ? CTX_BITS'(c) : '0;
        lane_addr[p] |= source[c] ? screen_addr[c] : '0;
        lane_quantity[p] |= source[c] ? screen_quantity[c] : '0;
        lane_rate[p] |= source[c] ? screen_rate[c] : '0;
      end
    end
  end

  // TAKEN
  always_comb begin
    screen_taken = '0;
    cfg_req_taken = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      screen_taken |= issued[b] ? grant[b][WALK_CONTEXTS-1:0] : '0;
      cfg_req_taken |= issued[b] & grant[b][CFG_PORT];
    end
  end

  // RESULTS TO CONTEXTS
  always_comb begin
    result_valid = '0;
    result_grant = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        result_valid[c] |= response_valid[b] & (response_tag[b] == CTX_BITS'(c));
        result_grant[c] |= response_valid[b] & (response_tag[b] == CTX_BITS'(c)) & response_grant[b];
      end
    end
  end

  // RESULT TO THE CONFIGURATION ENGINE
  // Only a configuration response carries data that is read, and at most one is in flight, so
  // its data is selected by tag straight from the bank pins into one register.
  logic [BANKS-1:0] arriving_cfg;
  logic [63:0] arriving_data;
  logic data_clk;

  always_comb begin
    arriving_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      arriving_cfg[b] = bank_rsp_valid[b] & (bank_rsp_tag[b] == CFG_TAG);
      arriving_data |= arriving_cfg[b] ? bank_rsp_data[b] : '0;
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (|arriving_cfg),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cfg_rsp_data <= arriving_data;
  end

  always_comb begin
    cfg_rsp_valid = |response_cfg;
    cfg_rsp_status = '0;
    for (int b = 0; b < BANKS; b++) begin
      cfg_rsp_status |= response_cfg[b] ? response_status[b] : '0;
    end
  end

endmodule
