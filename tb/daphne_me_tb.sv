`timescale 1ns/1ps

module daphne_me_tb;

  import daphne_pkg::*;
  import daphne_tb_pkg::*;
  import daphne_bench_pkg::*;

  real clk_period = 1.176;
  real hclk_period = 4.0;
  daphne_bench bench;

  // PORTS
  logic                   clk = 0;
  logic                   hclk = 0;
  logic                   rst_n = 0;
  logic                   hresetn = 0;
  logic                   scan_en = 0;
  logic                   scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   ord_valid = 0;
  wire                    ord_ready;
  logic [127:0]           ord_data = '0;
  wire                    bk_req_valid;
  logic                   bk_req_ready = 0;
  wire  [127:0]           bk_req_data;
  logic                   bk_quote_valid = 0;
  wire                    bk_quote_ready;
  logic [127:0]           bk_quote_data = '0;
  logic [4:0]             bk_quote_ctx = '0;
  logic [1:0]             bk_quote_keep = '0;
  wire                    fill_valid;
  logic                   fill_ready = 0;
  wire  [127:0]           fill_data;
  logic                   ahb_hsel = 0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  wire                    ahb_hready;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;
  wire  [31:0]            ahb_hrdata;
  logic                   other_phase = 0;
  logic                   other_ready = 1;

  // A single slave on the bus, except in data phases that the bench gives to another slave.
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  daphne_me dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_data      (ord_data),
    .bk_req_valid  (bk_req_valid),
    .bk_req_ready  (bk_req_ready),
    .bk_req_data   (bk_req_data),
    .bk_quote_valid(bk_quote_valid),
    .bk_quote_ready(bk_quote_ready),
    .bk_quote_data (bk_quote_data),
    .bk_quote_ctx  (bk_quote_ctx),
    .bk_quote_keep (bk_quote_keep),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    // A run may clock the bus faster than 4 ns. The handshake must hold at any ratio, and at 2 ns
    // the clk side samples the request bundle one hclk edge later than at 4 ns.
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    bench = new(clk_period, hclk_period);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_period * ($urandom_range(999, 0) / 1000.0));
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
    bench.run();
  end

  // RESETS
  initial begin
    wait (bench != null);
    forever begin
      rst_n = bench.ports.rst_n;
      hresetn = bench.ports.hresetn;
      scan_mode = bench.ports.scan_mode;
      @(bench.ports.reset_change);
    end
  end

  // CORE LINKS
  always @(posedge clk) begin
    if (bench != null) begin
      bench.ports.ord_ready = ord_ready;
      bench.ports.bk_req_valid = bk_req_valid;
      bench.ports.bk_req_data = bk_req_data;
      bench.ports.bk_quote_ready = bk_quote_ready;
      bench.ports.fill_valid = fill_valid;
      bench.ports.fill_data = fill_data;
      bench.clock_edge();
      ord_valid <= bench.ports.ord_valid;
      ord_data <= bench.ports.ord_data;
      bk_req_ready <= bench.ports.bk_req_ready;
      bk_quote_valid <= bench.ports.bk_quote_valid;
      bk_quote_data <= bench.ports.bk_quote_data;
      bk_quote_ctx <= bench.ports.bk_quote_ctx;
      bk_quote_keep <= bench.ports.bk_quote_keep;
      fill_ready <= bench.ports.fill_ready;
      -> bench.ports.clk_edge;
    end
  end

  // AHB-LITE
  always @(posedge hclk) begin
    if (bench != null) begin
      bench.ports.ahb_hready = ahb_hready;
      bench.ports.ahb_hresp = ahb_hresp;
      bench.ports.ahb_hrdata = ahb_hrdata;
      bench.ahb.bus_edge();
      ahb_hsel <= bench.ports.ahb_hsel;
      ahb_haddr <= bench.ports.ahb_haddr;
      ahb_htrans <= bench.ports.ahb_htrans;
      ahb_hwrite <= bench.ports.ahb_hwrite;
      ahb_hsize <= bench.ports.ahb_hsize;
      ahb_hwdata <= bench.ports.ahb_hwdata;
      other_phase <= bench.ports.other_phase;
      other_ready <= bench.ports.other_ready;
      -> bench.ports.hclk_edge;
    end
  end

endmodule
