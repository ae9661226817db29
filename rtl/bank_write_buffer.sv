// Write buffer that holds entry updates until their SRAM has a free cycle.
module bank_write_buffer
  import daphne_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic                    scan_en,

  // B0 lookup, compared with the queue head a cycle early
  input  logic [ADDRESS_BITS-1:0] next_address,
  input  logic                    lookup_valid,
  output logic [ENTRIES-1:0]      lookup_hit,

  // B1 forwarding and hold
  input  logic [ENTRIES-1:0]      forward_hit,
  output logic [4*LINE_BITS-1:0]  forward_lines,
  input  logic                    hold_valid,
  input  logic [ADDRESS_BITS-1:0] hold_address,
  output logic                    hold_hit,

  // B2 update
  input  logic                    update_valid,
  input  logic                    update_store,
  input  logic [ADDRESS_BITS-1:0] update_address,
  input  logic [4*LINE_BITS-1:0]  update_lines,
  output logic                    update_hit,
  input  logic [4*LINE_BITS-1:0]  last_lines,     // update_lines of the previous cycle

  // Drain
  input  logic                    next_read,      // the queue head reads an SRAM
  input  logic                    next_taken,     // the queue head enters B0
  output logic                    drain_valid,
  output logic [1:0]              drain_column,
  output logic [ADDRESS_BITS-1:0] drain_address,
  output logic [4*LINE_BITS-1:0]  drain_lines,
  output logic [15:0]             drain_checks,

  // Occupancy
  output logic [3:0]              used,
  output logic                    empty
);

  logic [ENTRIES-1:0]      valid;
  logic [ADDRESS_BITS-1:0] address [ENTRIES];
  logic [4*LINE_BITS-1:0]  lines [ENTRIES];
  logic [15:0]             checks [ENTRIES];
  logic [ENTRIES-1:0]      last_load;
  logic [15:0]             last_checks;
  logic [ENTRIES-1:0]      lookup_match;
  logic [ENTRIES-1:0]      hold_match;
  logic [ENTRIES-1:0]      update_match;
  logic [ENTRIES-1:0]      eligible;
  logic [ENTRIES-1:0]      other_sram;
  logic [ENTRIES-1:0]      first_pick;
  logic [ENTRIES-1:0]      second_pick;
  logic [ENTRIES-1:0]      drain_pick;
  logic [ENTRIES-1:0]      drain_clear;
  logic                    use_second;
  logic                    conflict;
  logic                    drain_cancel;
  logic [ENTRIES-1:0]      free_pick;
  logic [ENTRIES-1:0]      load;

  // ADDRESS MATCHES
  // B0's match is registered from the queue head, against the address that each entry holds in
  // the next cycle, so B0 only masks it with the valid bits.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_match
    always_ff @(posedge clk) begin
      lookup_match[slot] <= load[slot] ? update_address == next_address : address[slot] == next_address;
    end

    assign lookup_hit[slot] = lookup_valid & valid[slot] & lookup_match[slot];
    assign hold_match[slot] = hold_valid & valid[slot] & (address[slot] == hold_address);
    assign update_match[slot] = valid[slot] & (address[slot] == update_address);
  end

  assign hold_hit = |hold_match;
  assign update_hit = |update_match;

  // DRAIN CHOICE
  // The chosen entry is written from the SRAM input registers in the next cycle. An entry that
  // B0 holds must stay, because that request reads the SRAM now and takes the entry's lines in
  // B1. An entry loaded in the previous cycle waits for its check bits.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_eligible
    assign eligible[slot] = valid[slot] & ~lookup_hit[slot] & ~last_load[slot];
    assign other_sram[slot] = eligible[slot] & address[slot][1:0] != next_address[1:0];
  end

  assign first_pick = eligible & (~eligible + 1'b1);
  assign second_pick = other_sram & (~other_sram + 1'b1);

  // The choice comes from registered state alone. When the head would read the SRAM of the only
  // candidates, its intake cancels the write instead, which keeps intake off the word select.
  assign use_second = next_read & |other_sram;
  assign drain_pick = use_second ? second_pick : first_pick;
  assign conflict = next_read & |eligible & ~|other_sram;
  assign drain_cancel = next_taken & conflict;
  assign drain_clear = drain_pick & {ENTRIES{~drain_cancel}};
  assign drain_valid = |eligible & ~drain_cancel;

  // Columns of the candidates, for the write data clock gates
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [ENTRIES-1:0] in_column;

    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      assign in_column[slot] = address[slot][1] == 1'(column);
    end

    assign drain_column[column] = |((first_pick | second_pick) & in_column);
  end

  // UPDATE TARGET
  // Lines are written even when the result is not stored: a merge then rewrites the same
  // lines, and an unclaimed free entry stays invalid. This keeps the late grant off the enables.
  assign free_pick = ~valid & (valid + 1'b1);
  assign load = {ENTRIES{update_valid}} & (update_hit ? update_match : free_pick);

  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~drain_clear) | (load & {ENTRIES{update_store}});
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic                    entry_clk;
    logic                    check_clk;
    logic [ADDRESS_BITS-1:0] stored_address;
    logic [4*LINE_BITS-1:0]  stored_lines;
    logic [15:0]             stored_checks;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    clock_gate u_check_gate (
      .clk        (clk),
      .enable     (last_load[slot]),
      .test_enable(scan_en),
      .gated_clk  (check_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_address <= update_address;
      stored_lines <= update_lines;
    end

    always_ff @(posedge check_clk) begin
      stored_checks <= last_checks;
    end

    assign address[slot] = stored_address;
    assign lines[slot] = stored_lines;
    assign checks[slot] = stored_checks;
  end

  // CHECK BITS
  // Check bits are encoded one cycle after their lines are loaded, which keeps the encoder out
  // of both the B2 loop and the drain path.
  always_ff @(posedge clk) begin
    last_load <= load;
  end

  secded_encode u_encode_low (
    .data (last_lines[55:0]),
    .check(last_checks[7:0])
  );

  secded_encode u_encode_high (
    .data (last_lines[111:56]),
    .check(last_checks[15:8])
  );

  // READ MULTIPLEXERS
  always_comb begin
    forward_lines = '0;
    drain_address = '0;
    drain_lines = '0;
    drain_checks = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      forward_lines |= lines[slot] & {4 * LINE_BITS{forward_hit[slot]}};
      drain_address |= address[slot] & {ADDRESS_BITS{drain_pick[slot]}};
      drain_lines |= lines[slot] & {4 * LINE_BITS{drain_pick[slot]}};
      drain_checks |= checks[slot] & {16{drain_pick[slot]}};
    end
  end

  // OCCUPANCY
  always_comb begin
    used = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      used += 4'(valid[slot]);
    end
  end

  assign empty = ~|valid;

endmodule
