// Top level of the matching core with its eight credit banks.
module daphne_me
  import daphne_pkg::*;
(
  input  logic                   clk,
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,       // chains 32..39 are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // ORDER LINK
  input  logic                   ord_valid,
  output logic                   ord_ready,
  input  logic [127:0]           ord_data,

  // BOOK ENGINE
  output logic                   bk_req_valid,
  input  logic                   bk_req_ready,
  output logic [127:0]           bk_req_data,
  input  logic                   bk_quote_valid,
  output logic                   bk_quote_ready,
  input  logic [127:0]           bk_quote_data,
  input  logic [4:0]             bk_quote_ctx,
  input  logic [1:0]             bk_quote_keep,

  // FILL LINK
  output logic                   fill_valid,
  input  logic                   fill_ready,
  output logic [127:0]           fill_data,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  localparam int BANK_CHAINS = BANKS * BANK_SCAN_CHAINS;

  // RESETS
  logic core_reset_n;
  logic bus_reset_n;
  logic [BANKS-1:0] bank_reset_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .reset_n_in (rst_n),
    .reset_n_out(core_reset_n)
  );

  reset_sync u_bus_reset_sync (
    .clk        (hclk),
    .scan_mode  (scan_mode),
    .reset_n_in (hresetn),
    .reset_n_out(bus_reset_n)
  );

  // One flop per bank so that each partition's reset pin is driven from a flop next to it.
  // keep stops synthesis from merging the eight into one flop that drives every bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_reset_n[bank] <= core_reset_n;
    end
  end

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the flow; in the RTL their outputs are tied low.
  assign scan_out[SCAN_CHAINS-1:BANK_CHAINS] = '0;

  // ORDER INTAKE
  logic [4:0] rate_currency;
  logic [31:0] rate_value;
  logic [WALK_CONTEXTS-1:0] context_accept;
  logic [WALK_CONTEXTS-1:0] context_idle;
  logic [WALK_CONTEXTS-1:0] context_open_walk;
  logic [2:0] context_open_credits [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0] context_load;
  logic [31:0] order_id;
  logic [31:0] order_quantity;
  logic [6:0] order_taker;
  logic order_side;
  logic [31:0] order_rate;
  logic open_busy;
  logic open_load;
  logic [CTX_BITS-1:0] open_context;
  logic open_walk;
  logic open_side;
  logic [4:0] open_base_currency;
  logic [4:0] open_quote_currency;
  logic [2:0] open_credits;
  logic [31:0] open_price;
  logic done_valid;
  logic done_taken;

  order_intake u_order_intake (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .ord_valid           (ord_valid),
    .ord_ready           (ord_ready),
    .ord_data            (ord_data),
    .rate_currency       (rate_currency),
    .rate_value          (rate_value),
    .context_accept      (context_accept),
    .context_idle        (context_idle),
    .context_open_walk   (context_open_walk),
    .context_open_credits(context_open_credits),
    .context_load        (context_load),
    .order_id            (order_id),
    .order_quantity      (order_quantity),
    .order_taker         (order_taker),
    .order_side          (order_side),
    .order_rate          (order_rate),
    .open_busy           (open_busy),
    .open_load           (open_load),
    .open_context        (open_context),
    .open_walk           (open_walk),
    .open_side           (open_side),
    .open_base_currency  (open_base_currency),
    .open_quote_currency (open_quote_currency),
    .open_credits        (open_credits),
    .open_price          (open_price),
    .done_valid          (done_valid),
    .done_taken          (done_taken)
  );

  // WALK CONTEXTS
  logic [QUOTE_SLOTS-1:0] quote_free [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0] quote_write;
  logic [QUOTE_SLOTS-1:0] lane_write;
  quote_t lane_quote [QUOTE_SLOTS];
  logic [QUOTE_SLOTS-1:0] lane_zero;
  logic [1:0] beat_count [2];
  logic [WALK_CONTEXTS-1:0] end_write;
  logic end_walk;
  logic [WALK_CONTEXTS-1:0] screen_valid;
  logic [BANKS-1:0] screen_bank [WALK_CONTEXTS];
  logic [9:0] screen_addr [WALK_CONTEXTS];
  logic [31:0] screen_quantity [WALK_CONTEXTS];
  logic [31:0] screen_rate [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0] screen_taken;
  logic [WALK_CONTEXTS-1:0] result_valid;
  logic [WALK_CONTEXTS-1:0] result_grant;
  logic [WALK_CONTEXTS-1:0] book_valid;
  logic [WALK_CONTEXTS-1:0] book_credit;
  logic [WALK_CONTEXTS-1:0] book_walk;
  logic [WALK_CONTEXTS-1:0] book_last;
  logic [WALK_CONTEXTS-1:0] book_granted;
  logic [2:0] book_count [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0] book_taken;
  logic [WALK_CONTEXTS-1:0] record_valid;
  logic [WALK_CONTEXTS-1:0] record_done;
  logic [WALK_CONTEXTS-1:0] record_last;
  logic [31:0] record_order_id [WALK_CONTEXTS];
  logic [31:0] record_order_quantity [WALK_CONTEXTS];
  logic [31:0] record_quantity [WALK_CONTEXTS];
  logic [31:0] record_remaining [WALK_CONTEXTS];
  logic [6:0] record_maker [WALK_CONTEXTS];
  logic [23:0] record_reference [WALK_CONTEXTS];
  logic [6:0] record_taker [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0] record_side;
  logic [WALK_CONTEXTS-1:0] record_taken;

  for (genvar n = 0; n < WALK_CONTEXTS; n++) begin : g_context
    walk_context u_context (
      .clk                (clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .order_load         (context_load[n]),
      .order_id           (order_id),
      .order_quantity     (order_quantity),
      .order_taker        (order_taker),
      .order_side         (order_side),
      .order_rate         (order_rate),
      .accept             (context_accept[n]),
      .idle               (context_idle[n]),
      .open_walk          (context_open_walk[n]),
      .open_credits       (context_open_credits[n]),
      .quote_free         (quote_free[n]),
      .quote_write        (quote_write[n]),
      .lane_write         (lane_write),
      .lane_quote         (lane_quote),
      .lane_zero          (lane_zero),
      .beat_count         (beat_count),
      .end_write          (end_write[n]),
      .end_walk           (end_walk),
      .screen_valid       (screen_valid[n]),
      .screen_bank        (screen_bank[n]),
      .screen_addr        (screen_addr[n]),
      .screen_quantity    (screen_quantity[n]),
      .screen_rate        (screen_rate[n]),
      .screen_taken       (screen_taken[n]),
      .result_valid       (result_valid[n]),
      .result_grant       (result_grant[n]),
      .book_valid         (book_valid[n]),
      .book_credit        (book_credit[n]),
      .book_walk          (book_walk[n]),
      .book_last          (book_last[n]),
      .book_granted       (book_granted[n]),
      .book_count         (book_count[n]),
      .book_taken         (book_taken[n]),
      .fill_valid         (record_valid[n]),
      .fill_done          (record_done[n]),
      .fill_last          (record_last[n]),
      .fill_order_id      (record_order_id[n]),
      .fill_order_quantity(record_order_quantity[n]),
      .fill_maker         (record_maker[n]),
      .fill_reference     (record_reference[n]),
      .fill_taker         (record_taker[n]),
      .fill_side          (record_side[n]),
      .fill_taken         (record_taken[n]),
      .record_quantity    (record_quantity[n]),
      .record_remaining   (record_remaining[n])
    );
  end

  // BOOK ENGINE LINK
  book_port u_book_port (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .bk_req_valid       (bk_req_valid),
    .bk_req_ready       (bk_req_ready),
    .bk_req_data        (bk_req_data),
    .bk_quote_valid     (bk_quote_valid),
    .bk_quote_ready     (bk_quote_ready),
    .bk_quote_data      (bk_quote_data),
    .bk_quote_ctx       (bk_quote_ctx),
    .bk_quote_keep      (bk_quote_keep),
    .quote_free         (quote_free),
    .quote_write        (quote_write),
    .lane_write         (lane_write),
    .lane_quote         (lane_quote),
    .lane_zero          (lane_zero),
    .beat_count         (beat_count),
    .end_write          (end_write),
    .end_walk           (end_walk),
    .book_valid         (book_valid),
    .book_credit        (book_credit),
    .book_walk          (book_walk),
    .book_last          (book_last),
    .book_granted       (book_granted),
    .book_count         (book_count),
    .record_quantity    (record_quantity),
    .book_taken         (book_taken),
    .open_load          (open_load),
    .open_context       (open_context),
    .open_walk          (open_walk),
    .open_side          (open_side),
    .open_base_currency (open_base_currency),
    .open_quote_currency(open_quote_currency),
    .open_credits       (open_credits),
    .open_price         (open_price),
    .open_busy          (open_busy)
  );

  // FILL LINK
  fill_port u_fill_port (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_data            (fill_data),
    .record_valid         (record_valid),
    .record_done          (record_done),
    .record_last          (record_last),
    .record_order_id      (record_order_id),
    .record_order_quantity(record_order_quantity),
    .record_quantity      (record_quantity),
    .record_remaining     (record_remaining),
    .record_maker         (record_maker),
    .record_reference     (record_reference),
    .record_taker         (record_taker),
    .record_side          (record_side),
    .record_taken         (record_taken),
    .done_valid           (done_valid),
    .done_order_id        (order_id),
    .done_taker           (order_taker),
    .done_side            (order_side),
    .done_taken           (done_taken)
  );

  // CROSSBAR
  logic cfg_req_valid;
  logic [2:0] cfg_req_bank;
  logic [2:0] cfg_req_kind;
  logic [9:0] cfg_req_addr;
  logic [2:0] cfg_req_sel;
  logic [31:0] cfg_req_quantity;
  logic [31:0] cfg_req_rate;
  logic cfg_req_taken;
  logic cfg_rsp_valid;
  logic [1:0] cfg_rsp_status;
  logic [63:0] cfg_rsp_data;
  logic [BANKS-1:0] bank_uncorrectable;
  logic [BANKS-1:0] bank_req_valid;
  logic [2:0] bank_req_kind [BANKS];
  logic [CTX_BITS-1:0] bank_req_tag [BANKS];
  logic [9:0] bank_req_addr [BANKS];
  logic [2:0] bank_req_sel [BANKS];
  logic [31:0] bank_req_quantity [BANKS];
  logic [31:0] bank_req_rate [BANKS];
  logic [BANKS-1:0] bank_rsp_valid;
  logic [CTX_BITS-1:0] bank_rsp_tag [BANKS];
  logic [BANKS-1:0] bank_rsp_grant;
  logic [1:0] bank_rsp_status [BANKS];
  logic [63:0] bank_rsp_data [BANKS];
  logic [BANKS-1:0] bank_rsp_credit;

  screen_xbar u_screen_xbar (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .screen_valid      (screen_valid),
    .screen_bank       (screen_bank),
    .screen_addr       (screen_addr),
    .screen_quantity   (screen_quantity),
    .screen_rate       (screen_rate),
    .screen_taken      (screen_taken),
    .result_valid      (result_valid),
    .result_grant      (result_grant),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_bank      (cfg_req_bank),
    .cfg_req_kind      (cfg_req_kind),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_sel       (cfg_req_sel),
    .cfg_req_quantity  (cfg_req_quantity),
    .cfg_req_rate      (cfg_req_rate),
    .cfg_req_taken     (cfg_req_taken),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_status    (cfg_rsp_status),
    .cfg_rsp_data      (cfg_rsp_data),
    .bank_uncorrectable(bank_uncorrectable),
    .bank_req_valid    (bank_req_valid),
    .bank_req_kind     (bank_req_kind),
    .bank_req_tag      (bank_req_tag),
    .bank_req_addr     (bank_req_addr),
    .bank_req_sel      (bank_req_sel),
    .bank_req_quantity (bank_req_quantity),
    .bank_req_rate     (bank_req_rate),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_tag      (bank_rsp_tag),
    .bank_rsp_grant    (bank_rsp_grant),
    .bank_rsp_status   (bank_rsp_status),
    .bank_rsp_data     (bank_rsp_data),
    .bank_rsp_credit   (bank_rsp_credit)
  );

  // CONFIGURATION PATH
  logic cfg_remote_start;
  logic cfg_remote_cancel;
  logic cfg_remote_done;
  logic cfg_core_in_reset;
  logic cfg_command_start;
  logic cfg_command_done;
  logic cfg_request_command;
  logic cfg_request_table;
  logic cfg_request_write;
  logic [2:0] cfg_request_bank;
  logic [2:0] cfg_request_kind;
  logic [9:0] cfg_request_addr;
  logic [2:0] cfg_request_sel;
  logic [31:0] cfg_request_quantity;
  logic [31:0] cfg_request_rate;
  logic [63:0] cfg_response_data;
  logic [1:0] cfg_response_status;

  cfg_ahb u_cfg_ahb (
    .hclk            (hclk),
    .hresetn         (bus_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .remote_start    (cfg_remote_start),
    .remote_cancel   (cfg_remote_cancel),
    .remote_done     (cfg_remote_done),
    .core_in_reset   (cfg_core_in_reset),
    .request_command (cfg_request_command),
    .request_table   (cfg_request_table),
    .request_write   (cfg_request_write),
    .request_bank    (cfg_request_bank),
    .request_kind    (cfg_request_kind),
    .request_addr    (cfg_request_addr),
    .request_sel     (cfg_request_sel),
    .request_quantity(cfg_request_quantity),
    .request_rate    (cfg_request_rate),
    .response_data   (cfg_response_data),
    .response_status (cfg_response_status)
  );

  cfg_sync u_cfg_sync (
    .hclk         (hclk),
    .hresetn      (bus_reset_n),
    .remote_start (cfg_remote_start),
    .remote_cancel(cfg_remote_cancel),
    .remote_done  (cfg_remote_done),
    .core_in_reset(cfg_core_in_reset),
    .clk          (clk),
    .rst_n        (core_reset_n),
    .command_start(cfg_command_start),
    .command_done (cfg_command_done)
  );

  cfg_engine u_cfg_engine (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .command_start     (cfg_command_start),
    .command_done      (cfg_command_done),
    .request_command   (cfg_request_command),
    .request_table     (cfg_request_table),
    .request_write     (cfg_request_write),
    .request_bank      (cfg_request_bank),
    .request_kind      (cfg_request_kind),
    .request_addr      (cfg_request_addr),
    .request_sel       (cfg_request_sel),
    .request_quantity  (cfg_request_quantity),
    .request_rate      (cfg_request_rate),
    .response_data     (cfg_response_data),
    .response_status   (cfg_response_status),
    .rate_currency     (rate_currency),
    .rate_value        (rate_value),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_bank      (cfg_req_bank),
    .cfg_req_kind      (cfg_req_kind),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_sel       (cfg_req_sel),
    .cfg_req_quantity  (cfg_req_quantity),
    .cfg_req_rate      (cfg_req_rate),
    .cfg_req_taken     (cfg_req_taken),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_status    (cfg_rsp_status),
    .cfg_rsp_data      (cfg_rsp_data),
    .bank_uncorrectable(bank_uncorrectable)
  );

  // CREDIT BANKS
  // Bank p serves top scan chains 4p to 4p+3 straight through.
  credit_bank u_bank_0 (
    .clk         (clk),
    .rst_n       (bank_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .req_valid   (bank_req_valid[0]),
    .req_kind    (bank_req_kind[0]),
    .req_tag     (bank_req_tag[0]),
    .req_addr    (bank_req_addr[0]),
    .req_sel     (bank_req_sel[0]),
    .req_quantity(bank_req_quantity[0]),
    .req_rate    (bank_req_rate[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_tag     (bank_rsp_tag[0]),
    .rsp_grant   (bank_rsp_grant[0]),
    .rsp_status  (bank_rsp_status[0]),
    .rsp_data    (bank_rsp_data[0]),
    .rsp_credit  (bank_rsp_credit[0])
  );

  credit_bank u_bank_1 (
    .clk         (clk),
    .rst_n       (bank_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .req_valid   (bank_req_valid[1]),
    .req_kind    (bank_req_kind[1]),
    .req_tag     (bank_req_tag[1]),
    .req_addr    (bank_req_addr[1]),
    .req_sel     (bank_req_sel[1]),
    .req_quantity(bank_req_quantity[1]),
    .req_rate    (bank_req_rate[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_tag     (bank_rsp_tag[1]),
    .rsp_grant   (bank_rsp_grant[1]),
    .rsp_status  (bank_rsp_status[1]),
    .rsp_data    (bank_rsp_data[1]),
    .rsp_credit  (bank_rsp_credit[1])
  );

  credit_bank u_bank_2 (
    .clk         (clk),
    .rst_n       (bank_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .req_valid   (bank_req_valid[2]),
    .req_kind    (bank_req_kind[2]),
    .req_tag     (bank_req_tag[2]),
    .req_addr    (bank_req_addr[2]),
    .req_sel     (bank_req_sel[2]),
    .req_quantity(bank_req_quantity[2]),
    .req_rate    (bank_req_rate[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_tag     (bank_rsp_tag[2]),
    .rsp_grant   (bank_rsp_grant[2]),
    .rsp_status  (bank_rsp_status[2]),
    .rsp_data    (bank_rsp_data[2]),
    .rsp_credit  (bank_rsp_credit[2])
  );

  credit_bank u_bank_3 (
    .clk         (clk),
    .rst_n       (bank_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .req_valid   (bank_req_valid[3]),
    .req_kind    (bank_req_kind[3]),
    .req_tag     (bank_req_tag[3]),
    .req_addr    (bank_req_addr[3]),
    .req_sel     (bank_req_sel[3]),
    .req_quantity(bank_req_quantity[3]),
    .req_rate    (bank_req_rate[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_tag     (bank_rsp_tag[3]),
    .rsp_grant   (bank_rsp_grant[3]),
    .rsp_status  (bank_rsp_status[3]),
    .rsp_data    (bank_rsp_data[3]),
    .rsp_credit  (bank_rsp_credit[3])
  );

  credit_bank u_bank_4 (
    .clk         (clk),
    .rst_n       (bank_reset_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .req_valid   (bank_req_valid[4]),
    .req_kind    (bank_req_kind[4]),
    .req_tag     (bank_req_tag[4]),
    .req_addr    (bank_req_addr[4]),
    .req_sel     (bank_req_sel[4]),
    .req_quantity(bank_req_quantity[4]),
    .req_rate    (bank_req_rate[4]),
    .rsp_valid   (bank_rsp_valid[4]),
    .rsp_tag     (bank_rsp_tag[4]),
    .rsp_grant   (bank_rsp_grant[4]),
    .rsp_status  (bank_rsp_status[4]),
    .rsp_data    (bank_rsp_data[4]),
    .rsp_credit  (bank_rsp_credit[4])
  );

  credit_bank u_bank_5 (
    .clk         (clk),
    .rst_n       (bank_reset_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .req_valid   (bank_req_valid[5]),
    .req_kind    (bank_req_kind[5]),
    .req_tag     (bank_req_tag[5]),
    .req_addr    (bank_req_addr[5]),
    .req_sel     (bank_req_sel[5]),
    .req_quantity(bank_req_quantity[5]),
    .req_rate    (bank_req_rate[5]),
    .rsp_valid   (bank_rsp_valid[5]),
    .rsp_tag     (bank_rsp_tag[5]),
    .rsp_grant   (bank_rsp_grant[5]),
    .rsp_status  (bank_rsp_status[5]),
    .rsp_data    (bank_rsp_data[5]),
    .rsp_credit  (bank_rsp_credit[5])
  );

  credit_bank u_bank_6 (
    .clk         (clk),
    .rst_n       (bank_reset_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .req_valid   (bank_req_valid[6]),
    .req_kind    (bank_req_kind[6]),
    .req_tag     (bank_req_tag[6]),
    .req_addr    (bank_req_addr[6]),
    .req_sel     (bank_req_sel[6]),
    .req_quantity(bank_req_quantity[6]),
    .req_rate    (bank_req_rate[6]),
    .rsp_valid   (bank_rsp_valid[6]),
    .rsp_tag     (bank_rsp_tag[6]),
    .rsp_grant   (bank_rsp_grant[6]),
    .rsp_status  (bank_rsp_status[6]),
    .rsp_data    (bank_rsp_data[6]),
    .rsp_credit  (bank_rsp_credit[6])
  );

  credit_bank u_bank_7 (
    .clk         (clk),
    .rst_n       (bank_reset_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .req_valid   (bank_req_valid[7]),
    .req_kind    (bank_req_kind[7]),
    .req_tag     (bank_req_tag[7]),
    .req_addr    (bank_req_addr[7]),
    .req_sel     (bank_req_sel[7]),
    .req_quantity(bank_req_quantity[7]),
    .req_rate    (bank_req_rate[7]),
    .rsp_valid   (bank_rsp_valid[7]),
    .rsp_tag     (bank_rsp_tag[7]),
    .rsp_grant   (bank_rsp_grant[7]),
    .rsp_status  (bank_rsp_status[7]),
    .rsp_data    (bank_rsp_data[7]),
    .rsp_credit  (bank_rsp_credit[7])
  );

endmodule
