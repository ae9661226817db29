// Configuration engine of the core: rate table, bank error flags and bank commands.
module cfg_engine
  import daphne_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_start,
  output logic        command_done,
  input  logic        request_command,
  input  logic        request_table,
  input  logic        request_write,
  input  logic [2:0]  request_bank,
  input  logic [2:0]  request_kind,
  input  logic [9:0]  request_addr,
  input  logic [2:0]  request_sel,
  input  logic [31:0] request_quantity,
  input  logic [31:0] request_rate,
  output logic [63:0] response_data,
  output logic [1:0]  response_status,
  input  logic [4:0]  rate_currency,
  output logic [31:0] rate_value,
  output logic        cfg_req_valid,
  output logic [2:0]  cfg_req_bank,
  output logic [2:0]  cfg_req_kind,
  output logic [9:0]  cfg_req_addr,
  output logic [2:0]  cfg_req_sel,
  output logic [31:0] cfg_req_quantity,
  output logic [31:0] cfg_req_rate,
  input  logic        cfg_req_taken,
  input  logic        cfg_rsp_valid,
  input  logic [1:0]  cfg_rsp_status,
  input  logic [63:0] cfg_rsp_data,
  input  logic [7:0]  bank_uncorrectable
);

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    ISSUE,
    RESPONSE
  } state_t;

  state_t state;
  logic command_table;      // captured target of a local access
  logic command_write;
  logic [31:0] rate_table [CURRENCIES];
  logic [7:0] error_banks;
  logic [4:0] table_index;
  logic [31:0] table_read;

  // REQUEST CAPTURE
  // The bundle comes from hclk flops that stay stable while the request is up, and is loaded
  // only on the synchronized start.
  always_ff @(posedge clk) begin
    if (command_start) begin
      command_table <= request_table;
      command_write <= request_write;
      cfg_req_bank <= request_bank;
      cfg_req_kind <= request_kind;
      cfg_req_addr <= request_addr;
      cfg_req_sel <= request_sel;
      cfg_req_quantity <= request_quantity;
      cfg_req_rate <= request_rate;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_start && request_command) begin
            state <= ISSUE;
            cfg_req_valid <= 1'b1;
          end else if (command_start) begin
            state <= LOCAL;
          end
        end

        LOCAL: begin
          state <= IDLE;
        end

        ISSUE: begin
          if (cfg_req_taken) begin
            state <= RESPONSE;
            cfg_req_valid <= 1'b0;
          end
        end

        RESPONSE: begin
          if (cfg_rsp_valid) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign command_done = (state == LOCAL) | ((state == RESPONSE) & cfg_rsp_valid);

  // RATE TABLE
  assign table_index = cfg_req_addr[4:0];
  assign table_read = rate_table[table_index];
  assign rate_value = rate_table[rate_currency];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < CURRENCIES; n++) begin
        rate_table[n] <= '0;
      end
    end else if (state == LOCAL && command_table && command_write) begin
      rate_table[table_index] <= cfg_req_quantity;
    end
  end

  // BANK ERROR FLAGS
  // A new error wins over a clear in the same cycle so that it is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_banks <= '0;
    end else if (state == LOCAL && !command_table && command_write) begin
      error_banks <= (error_banks & ~cfg_req_quantity[7:0]) | bank_uncorrectable;
    end else begin
      error_banks <= error_banks | bank_uncorrectable;
    end
  end

  // ACKNOWLEDGE BUNDLE
  // Not reset, because the bus side may still be sampling it while the core reset begins.
  always_ff @(posedge clk) begin
    if (state == LOCAL) begin
      response_data <= {32'd0, command_table ? table_read : {24'd0, error_banks}};
      response_status <= 2'd0;
    end else if (state == RESPONSE && cfg_rsp_valid) begin
      response_data <= cfg_rsp_data;
      response_status <= cfg_rsp_status;
    end
  end

endmodule
