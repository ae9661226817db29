// Shared sizes, codes and record layouts of the matching core.
package daphne_pkg;

  // SIZES
  localparam int WALK_CONTEXTS = 12;
  localparam int CTX_BITS = 5;
  localparam int BANKS = 8;
  localparam int BANK_QUEUE_DEPTH = 6;
  localparam int QUOTE_SLOTS = 4;
  localparam int CURRENCIES = 32;
  localparam logic [CTX_BITS-1:0] CFG_TAG = 5'd31;

  // SCAN
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // LINES
  localparam int LINE_BITS = 28;
  localparam logic [LINE_BITS-1:0] LINE_MAX = {LINE_BITS{1'b1}};
  localparam int NOTIONAL_BITS = 29;

  // BANK REQUEST KINDS
  localparam logic [2:0] REQ_SCREEN = 3'd0;
  localparam logic [2:0] REQ_LINE_WRITE = 3'd1;
  localparam logic [2:0] REQ_LINE_ADJUST = 3'd2;
  localparam logic [2:0] REQ_LINE_READ = 3'd3;
  localparam logic [2:0] REQ_COUNTER_READ = 3'd4;
  localparam logic [2:0] REQ_RAW_WRITE = 3'd5;
  localparam logic [2:0] REQ_RAW_READ = 3'd6;

  // RESPONSE STATUS BITS
  localparam int STATUS_CORRECTED = 0;
  localparam int STATUS_UNCORRECTABLE = 1;

  // BOOK REQUEST SLOTS
  localparam int SLOT_BITS = 42;
  localparam logic [2:0] SLOT_EMPTY = 3'd0;
  localparam logic [2:0] SLOT_RESULT = 3'd1;
  localparam logic [2:0] SLOT_CREDIT = 3'd2;
  localparam logic [2:0] SLOT_OPEN_HEAD = 3'd3;
  localparam logic [2:0] SLOT_OPEN_TAIL = 3'd4;

  // FILL RECORD KINDS
  localparam logic [1:0] FILL_KIND_FILL = 2'd1;
  localparam logic [1:0] FILL_KIND_DONE = 2'd2;

  // AHB REGISTER OFFSETS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_OP_ENTRY = 16'h0010;
  localparam logic [15:0] REG_OP_SELECT = 16'h0014;
  localparam logic [15:0] REG_OP_DATA0 = 16'h0018;
  localparam logic [15:0] REG_OP_DATA1 = 16'h001C;
  localparam logic [15:0] REG_OP_COMMAND = 16'h0020;
  localparam logic [15:0] REG_OP_RESULT0 = 16'h0024;
  localparam logic [15:0] REG_OP_RESULT1 = 16'h0028;
  localparam logic [15:0] REG_OP_STATUS = 16'h002C;
  localparam logic [15:0] REG_ERROR_BANKS = 16'h0030;
  localparam logic [15:0] REG_RATE_BASE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4450_4D45;

  // ORDER RECORD
  typedef struct packed {
    logic [13:0] reserved;
    logic [4:0] quote_currency;
    logic [4:0] base_currency;
    logic side;
    logic [6:0] taker;
    logic [31:0] price;
    logic [31:0] quantity;
    logic [31:0] order_id;
  } order_t;

  // QUOTE RECORD
  typedef struct packed {
    logic [23:0] reference;
    logic walk;
    logic [6:0] maker;
    logic [31:0] quantity;
  } quote_t;

endpackage
