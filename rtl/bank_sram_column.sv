// Logic column of one SRAM pair: the pair's input registers and the first stage of the read select.
module bank_sram_column (
  input  logic              clk,
  input  logic              clear,
  input  logic              scan_en,

  // Accesses of the next cycle
  input  logic [1:0]        read,
  input  logic [7:0]        read_address,
  input  logic [1:0]        write,
  input  logic [7:0]        write_address,
  input  logic              data_load,
  input  logic [127:0]      write_word,

  // SRAM pins
  output logic [1:0]        chip_enable,
  output logic [1:0]        write_enable,
  output logic [1:0][7:0]   address,
  output logic [127:0]      write_data,
  input  logic [1:0][127:0] read_data,

  // B1 read
  output logic [127:0]      column_word
);

  logic [7:0]   pin_address [2];
  logic [1:0]   pin_enable;
  logic [1:0]   pin_write;
  logic [127:0] pin_data;
  logic [1:0]   b1_read;
  logic         data_clk;

  // ENABLES
  // The drain keeps running through a reset until clear, so the enables take clear alone.
  always_ff @(posedge clk) begin
    if (clear) begin
      pin_enable <= '0;
      pin_write <= '0;
    end else begin
      pin_enable <= read | write;
      pin_write <= write;
    end
    b1_read <= pin_enable & ~pin_write;
  end

  // ADDRESSES
  for (genvar index = 0; index < 2; index++) begin : g_address
    always_ff @(posedge clk) begin
      if (read[index]) begin
        pin_address[index] <= read_address;
      end else if (write[index]) begin
        pin_address[index] <= write_address;
      end
    end
  end

  // WRITE DATA
  // One write reaches the SRAMs in a cycle, so both SRAMs of the pair share the word. A load
  // that no write follows is harmless, because pin_write decides.
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_load),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= write_word;
  end

  assign chip_enable = pin_enable;
  assign write_enable = pin_write;
  assign address = {pin_address[1], pin_address[0]};
  assign write_data = pin_data;

  // READ SELECT
  // The macro's read data changes on a write cycle too, so each SRAM is masked by its own read.
  assign column_word = (read_data[0] & {128{b1_read[0]}}) | (read_data[1] & {128{b1_read[1]}});

endmodule
