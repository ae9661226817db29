// Request and acknowledge handshake of the configuration path between hclk and clk.
module cfg_sync (
  input  logic hclk,
  input  logic hresetn,
  input  logic remote_start,
  input  logic remote_cancel,
  output logic remote_done,
  output logic core_in_reset,
  input  logic clk,
  input  logic rst_n,
  output logic command_start,
  input  logic command_done
);

  // HCLK SIDE
  logic pending;            // a remote access waits for its acknowledge
  logic request;
  logic sequence_bit;
  logic acknowledge_synced;

  // CLK SIDE
  logic request_synced;
  logic armed;              // request seen low since the last start
  logic busy;
  logic acknowledge;
  logic echo_bit;
  logic reset_status;

  // REQUEST INTO CLK
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  // ACKNOWLEDGE AND STATUS INTO HCLK
  sync_2ff u_acknowledge_sync (
    .clk(hclk),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  sync_2ff u_status_sync (
    .clk(hclk),
    .d  (reset_status),
    .q  (core_in_reset)
  );

  // ACKNOWLEDGE ACCEPTANCE
  // The echo is only looked at while the synchronized acknowledge is high, when it has been stable
  // for at least two hclk edges.
  assign remote_done = request & acknowledge_synced & (echo_bit == sequence_bit);

  // HCLK HANDSHAKE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (remote_cancel) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (remote_start) begin
      pending <= 1'b1;
    end else if (request && acknowledge_synced) begin
      request <= 1'b0;
      if (remote_done) begin
        pending <= 1'b0;
      end
    end else if (pending && !request && !acknowledge_synced) begin
      request <= 1'b1;
    end
  end

  // The sequence bit survives a bus reset alone, so an acknowledge of a command issued before it
  // never completes a later one. It is cleared only while the clk side is held too, which is the
  // one time it cannot hold an old command.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      if (core_in_reset) begin
        sequence_bit <= 1'b0;
      end
    end else if (remote_start) begin
      sequence_bit <= !sequence_bit;
    end
  end

  // CLK HANDSHAKE
  assign command_start = armed & request_synced & !busy & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end

      if (command_start) begin
        armed <= 1'b0;
        busy <= 1'b1;
      end

      // A request withdrawn during execution (bus reset) gets no acknowledge at all.
      if (command_done) begin
        busy <= 1'b0;
        acknowledge <= request_synced & !armed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      echo_bit <= sequence_bit;
    end
  end

  // CORE RESET STATUS
  // Held until the clk side is armed, so the bus side keeps answering ERROR until a request
  // that was pending across the core reset has been withdrawn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_status <= 1'b1;
    end else if (!request_synced) begin
      reset_status <= 1'b0;
    end
  end

endmodule
