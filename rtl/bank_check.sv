// Check stage of the bank: applies a screen or a line operation to the four lines of an entry.
module bank_check
  import daphne_pkg::*;
(
  input  logic [2:0]             kind,
  input  logic [1:0]             sel,
  input  logic [4*LINE_BITS-1:0] stored_lines,
  input  logic [15:0]            checks,
  input  logic                   corrected,
  input  logic [1:0]             uncorrectable,
  input  logic                   rate_zero,
  input  logic [31:0]            operand_a,       // notional, or quantity
  input  logic [31:0]            operand_b,       // negated quantity, or rate
  input  logic [31:0]            operand_c,       // quantity less the line maximum
  input  logic [31:0]            counter_value,
  output logic [4*LINE_BITS-1:0] lines,
  output logic                   grant,
  output logic                   store,
  output logic                   forwardable,
  output logic [1:0]             status,
  output logic [63:0]            data
);

  logic [LINE_BITS-1:0] line [4];
  logic [LINE_BITS-1:0] result [4];
  logic                 damaged;

  for (genvar index = 0; index < 4; index++) begin : g_line
    assign line[index] = stored_lines[index * LINE_BITS +: LINE_BITS];
  end

  // ERROR STATUS
  assign damaged = |uncorrectable;
  assign status = {damaged, corrected & ~damaged};

  // SCREEN
  logic [NOTIONAL_BITS-1:0] notional;
  logic [LINE_BITS-1:0]     remainder [4];
  logic [3:0]               lacking;

  assign notional = operand_a[NOTIONAL_BITS-1:0];

  for (genvar index = 0; index < 4; index++) begin : g_screen
    assign {lacking[index], remainder[index]} = {1'b0, line[index]} - {1'b0, notional[LINE_BITS-1:0]};
  end

  assign grant = kind == REQ_SCREEN & ~|lacking & ~notional[LINE_BITS] & ~rate_zero & ~damaged;

  // LINE WRITE
  logic [LINE_BITS-1:0] write_value;

  assign write_value = |operand_a[31:LINE_BITS] ? LINE_MAX : operand_a[LINE_BITS-1:0];

  // LINE ADJUST
  // The two unapplied magnitudes come from operands prepared in B1, so no adder here
  // waits on another.
  logic [LINE_BITS-1:0] selected;
  logic [32:0]          sum;
  logic                 below;
  logic                 above;
  logic [LINE_BITS-1:0] adjusted;
  logic [31:0]          shortfall;
  logic [31:0]          excess;
  logic [31:0]          unapplied;

  assign selected = line[sel];
  assign sum = {5'b0, selected} + {operand_a[31], operand_a};
  assign below = sum[32];
  assign above = ~sum[32] & |sum[31:LINE_BITS];
  assign shortfall = operand_b - {4'b0, selected};
  assign excess = {4'b0, selected} + operand_c;

  always_comb begin
    if (below) begin
      adjusted = '0;
      unapplied = shortfall;
    end else if (above) begin
      adjusted = LINE_MAX;
      unapplied = excess;
    end else begin
      adjusted = sum[LINE_BITS-1:0];
      unapplied = '0;
    end
  end

  // RESULT LINES
  // A line write clears every other line of a half it cannot decode, so no undecodable
  // bits are ever stored under fresh check bits.
  for (genvar index = 0; index < 4; index++) begin : g_result
    always_comb begin
      case (kind)
        REQ_SCREEN: begin
          result[index] = grant ? remainder[index] : line[index];
        end
        REQ_LINE_WRITE: begin
          if (sel == 2'(index)) begin
            result[index] = write_value;
          end else if (uncorrectable[index / 2]) begin
            result[index] = '0;
          end else begin
            result[index] = line[index];
          end
        end
        REQ_LINE_ADJUST: begin
          result[index] = sel == 2'(index) && !damaged ? adjusted : line[index];
        end
        default: begin
          result[index] = line[index];
        end
      endcase
    end
  end

  assign lines = {result[3], result[2], result[1], result[0]};

  // STORE DECISION
  assign store = grant | kind == REQ_LINE_WRITE | (~damaged & (kind == REQ_LINE_ADJUST | corrected));
  assign forwardable = ~damaged | kind == REQ_LINE_WRITE;

  // RESPONSE DATA
  always_comb begin
    case (kind)
      REQ_SCREEN: begin
        data = {35'b0, notional};
      end
      REQ_LINE_WRITE: begin
        data = {36'b0, write_value};
      end
      REQ_LINE_ADJUST: begin
        data = damaged ? {36'b0, selected} : {unapplied, 2'b0, above, below, adjusted};
      end
      REQ_LINE_READ: begin
        data = {36'b0, selected};
      end
      REQ_COUNTER_READ: begin
        data = {32'b0, counter_value};
      end
      REQ_RAW_READ: begin
        data = sel[0] ? {checks[15:8], stored_lines[111:56]} : {checks[7:0], stored_lines[55:0]};
      end
      default: begin
        data = '0;
      end
    endcase
  end

endmodule
