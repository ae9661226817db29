// AHB-Lite slave of the configuration registers, in the hclk domain.
module cfg_ahb
  import daphne_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        remote_start,
  output logic        remote_cancel,
  input  logic        remote_done,
  input  logic        core_in_reset,
  output logic        request_command,
  output logic        request_table,
  output logic        request_write,
  output logic [2:0]  request_bank,
  output logic [2:0]  request_kind,
  output logic [9:0]  request_addr,
  output logic [2:0]  request_sel,
  output logic [31:0] request_quantity,
  output logic [31:0] request_rate,
  input  logic [63:0] response_data,
  input  logic [1:0]  response_status
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // Synthesis keeps this encoding (fsm_encoding none). Recoded one-hot, the state held an
  // all-zero code through reset and the gate-level bench read 0 from every register (run r12).
  // With FSM recoding left off everywhere instead, the rtl check of sign-off could not match the
  // netlist to the RTL (run r15).
  (* fsm_encoding = "none" *)
  state_t state;

  // ADDRESS PHASE DECODE
  logic accept;
  logic size_ok;
  logic hit_id;
  logic hit_status;
  logic hit_entry;
  logic hit_select;
  logic hit_data0;
  logic hit_data1;
  logic hit_command;
  logic hit_result0;
  logic hit_result1;
  logic hit_op_status;
  logic hit_error_banks;
  logic hit_rate;
  logic remote_access;
  logic [31:0] local_read;

  // DATA PHASE CONTROL
  logic write_entry;
  logic write_select;
  logic write_data0;
  logic write_data1;
  logic remote_command;
  logic remote_table;
  logic remote_write;
  logic [4:0] remote_index;
  logic kind_invalid;

  // STAGING, NOT RESET
  logic [12:0] op_entry;
  logic [2:0] op_select;
  logic [31:0] op_data0;
  logic [31:0] op_data1;
  logic [12:0] entry_next;
  logic [2:0] select_next;
  logic [31:0] data0_next;
  logic [31:0] data1_next;

  // RESULTS
  logic [31:0] op_result0;
  logic [31:0] op_result1;
  logic [1:0] op_status;
  logic last_error;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok = ahb_hsize == 3'd2;

  assign hit_id = ahb_haddr[15:2] == REG_ID[15:2];
  assign hit_status = ahb_haddr[15:2] == REG_STATUS[15:2];
  assign hit_entry = ahb_haddr[15:2] == REG_OP_ENTRY[15:2];
  assign hit_select = ahb_haddr[15:2] == REG_OP_SELECT[15:2];
  assign hit_data0 = ahb_haddr[15:2] == REG_OP_DATA0[15:2];
  assign hit_data1 = ahb_haddr[15:2] == REG_OP_DATA1[15:2];
  assign hit_command = ahb_haddr[15:2] == REG_OP_COMMAND[15:2];
  assign hit_result0 = ahb_haddr[15:2] == REG_OP_RESULT0[15:2];
  assign hit_result1 = ahb_haddr[15:2] == REG_OP_RESULT1[15:2];
  assign hit_op_status = ahb_haddr[15:2] == REG_OP_STATUS[15:2];
  assign hit_error_banks = ahb_haddr[15:2] == REG_ERROR_BANKS[15:2];
  assign hit_rate = ahb_haddr[15:7] == REG_RATE_BASE[15:7];

  // OP_COMMAND is write-only, so a read of it stays local and returns 0.
  assign remote_access = hit_rate | hit_error_banks | (hit_command & ahb_hwrite);

  // STAGING WRITES
  // A local write lands at the end of its data phase, which is also the address phase of the
  // next transfer. Reads therefore see the staging values as they will be after this edge.
  assign entry_next = write_entry ? ahb_hwdata[12:0] : op_entry;
  assign select_next = write_select ? ahb_hwdata[2:0] : op_select;
  assign data0_next = write_data0 ? ahb_hwdata : op_data0;
  assign data1_next = write_data1 ? ahb_hwdata : op_data1;

  always_ff @(posedge hclk) begin
    op_entry <= entry_next;
    op_select <= select_next;
    op_data0 <= data0_next;
    op_data1 <= data1_next;
  end

  // LOCAL READ DATA
  always_comb begin
    local_read = '0;
    if (!ahb_hwrite) begin
      case (1'b1)
        hit_id: local_read = ID_VALUE;
        hit_status: local_read = {30'd0, last_error, core_in_reset};
        hit_entry: local_read = {19'd0, entry_next};
        hit_select: local_read = {29'd0, select_next};
        hit_data0: local_read = data0_next;
        hit_data1: local_read = data1_next;
        hit_result0: local_read = op_result0;
        hit_result1: local_read = op_result1;
        hit_op_status: local_read = {30'd0, op_status};
        default: local_read = '0;
      endcase
    end
  end

  // TRANSFER SEQUENCE
  assign kind_invalid = remote_command & ((ahb_hwdata[2:0] == 3'd0) | (ahb_hwdata[2:0] == 3'd7));
  assign remote_start = (state == LAUNCH) & !kind_invalid;
  assign remote_cancel = (state == WAIT) & !remote_done & core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      last_error <= 1'b0;
      write_entry <= 1'b0;
      write_select <= 1'b0;
      write_data0 <= 1'b0;
      write_data1 <= 1'b0;

      // The synchronized reset ends two cycles after the bus reset, and a master may start in
      // between. Such a transfer is refused with ERROR instead of being lost with OKAY.
      if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
        ahb_hresp <= 1'b1;
      end else if (accept && ahb_hreadyout) begin
        state <= ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end
    end else begin
      write_entry <= 1'b0;
      write_select <= 1'b0;
      write_data0 <= 1'b0;
      write_data1 <= 1'b0;

      case (state)
        IDLE, ERROR_SECOND: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= IDLE;
          if (accept) begin
            if (!size_ok) begin
              state <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (remote_access && core_in_reset) begin
              state <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              last_error <= 1'b1;
            end else if (remote_access) begin
              state <= LAUNCH;
              ahb_hreadyout <= 1'b0;
            end else begin
              ahb_hrdata <= local_read;
              write_entry <= ahb_hwrite & hit_entry;
              write_select <= ahb_hwrite & hit_select;
              write_data0 <= ahb_hwrite & hit_data0;
              write_data1 <= ahb_hwrite & hit_data1;
            end
          end
        end

        LAUNCH: begin
          if (kind_invalid) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            last_error <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (remote_done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= remote_write ? 32'd0 : response_data[31:0];
            last_error <= 1'b0;
          end else if (core_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            last_error <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // REMOTE ACCESS ATTRIBUTES
  always_ff @(posedge hclk) begin
    if (accept && (state == IDLE || state == ERROR_SECOND)) begin
      remote_command <= hit_command;
      remote_table <= hit_rate;
      remote_write <= ahb_hwrite;
      remote_index <= ahb_haddr[6:2];
    end
  end

  // REQUEST BUNDLE
  // Held from the start of a remote access until the next one, which covers the whole time
  // its request is up.
  always_ff @(posedge hclk) begin
    if (remote_start) begin
      request_command <= remote_command;
      request_table <= remote_table;
      request_write <= remote_write;
      request_bank <= op_entry[2:0];
      request_kind <= ahb_hwdata[2:0];
      request_sel <= op_select;
      request_rate <= op_data1;
      if (!remote_command) begin
        request_addr <= {5'd0, remote_index};
        request_quantity <= ahb_hwdata;
      end else if (ahb_hwdata[2:0] == REQ_COUNTER_READ) begin
        request_addr <= {7'd0, op_data0[2:0]};
        request_quantity <= op_data0;
      end else begin
        request_addr <= op_entry[12:3];
        request_quantity <= op_data0;
      end
    end
  end

  // COMMAND RESULTS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      op_result0 <= '0;
      op_result1 <= '0;
      op_status <= '0;
    end else if (state == WAIT && remote_done && remote_command) begin
      op_result0 <= response_data[31:0];
      op_result1 <= response_data[63:32];
      op_status <= response_status;
    end
  end

endmodule
