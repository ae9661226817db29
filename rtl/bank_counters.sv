// Event counters of the bank and its sticky uncorrectable-error record.
module bank_counters (
  input  logic        clk,
  input  logic        clear,
  input  logic        screen,
  input  logic        grant,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic [9:0]  address,
  input  logic        read,
  input  logic [2:0]  index,
  input  logic        clear_error,
  output logic [31:0] value
);

  logic [31:0] grant_count;
  logic [31:0] skip_count;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic        grant_pending;
  logic        skip_pending;
  logic        corrected_pending;
  logic        uncorrectable_pending;
  logic        error_valid;
  logic [9:0]  error_address;

  // COUNTERS
  // Events are registered before they are added, to keep the late grant out of the carry
  // chains. A read in the next cycle adds the event still pending.
  always_ff @(posedge clk) begin
    if (clear) begin
      grant_pending <= 1'b0;
      skip_pending <= 1'b0;
      corrected_pending <= 1'b0;
      uncorrectable_pending <= 1'b0;
      grant_count <= '0;
      skip_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      grant_pending <= screen & grant;
      skip_pending <= screen & ~grant;
      corrected_pending <= corrected;
      uncorrectable_pending <= uncorrectable;
      grant_count <= grant_count + 32'(grant_pending);
      skip_count <= skip_count + 32'(skip_pending);
      corrected_count <= corrected_count + 32'(corrected_pending);
      uncorrectable_count <= uncorrectable_count + 32'(uncorrectable_pending);
    end
  end

  // STICKY ERROR
  always_ff @(posedge clk) begin
    if (clear | (read & clear_error & index == 3'd4)) begin
      error_valid <= 1'b0;
      error_address <= '0;
    end else if (uncorrectable & ~error_valid) begin
      error_valid <= 1'b1;
      error_address <= address;
    end
  end

  // READ SELECT
  always_comb begin
    case (index)
      3'd0: value = grant_count + 32'(grant_pending);
      3'd1: value = skip_count + 32'(skip_pending);
      3'd2: value = corrected_count + 32'(corrected_pending);
      3'd3: value = uncorrectable_count + 32'(uncorrectable_pending);
      3'd4: value = {error_valid, 21'b0, error_address};
      default: value = '0;
    endcase
  end

endmodule
