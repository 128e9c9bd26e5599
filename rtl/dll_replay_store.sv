// Replay banks and seq maps
module dll_replay_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // eight banks of one 64-byte row
  input  logic [7:0]   bank_write,
  input  logic [63:0]  bank_write_row,
  input  logic [511:0] bank_write_data,
  input  logic [7:0]   bank_read,
  input  logic [63:0]  bank_read_row,
  output logic [511:0] bank_q,

  // seq maps, even and odd sequence numbers
  input  logic [1:0]   map_write,
  input  logic [13:0]  map_write_address,
  input  logic [127:0] map_write_data,
  input  logic [1:0]   map_read,
  input  logic [6:0]   map_read_address,
  output logic [83:0]  map_q
);

  // banks, a write taking the port ahead of a read
  logic [7:0] bank_reading;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [63:0] read_data;
    logic [63:0] read_register;
    logic read_clk;

    dll_sram_sp256x64 u_sram (
      .clk        (clk),
      .enable     (bank_write[bank] || bank_read[bank]),
      .write      (bank_write[bank]),
      .address    (bank_write[bank] ? bank_write_row[8*bank +: 8] : bank_read_row[8*bank +: 8]),
      .write_data (bank_write_data[64*bank +: 64]),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_reading[bank] <= 1'b0;
      end else begin
        bank_reading[bank] <= bank_read[bank] && !bank_write[bank];
      end
    end

    // read register beside the macro
    dll_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (bank_reading[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= read_data;
    end

    assign bank_q[64*bank +: 64] = read_register;
  end

  // seq maps
  logic [1:0] map_reading;

  for (genvar parity = 0; parity < 2; parity++) begin : g_map
    // Entries use the low 42 bits of the word; the rest is written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [41:0] read_register;
    logic read_clk;

    dll_sram_rf128x64 u_map (
      .wclk          (clk),
      .write         (map_write[parity]),
      .write_address (map_write_address[7*parity +: 7]),
      .write_data    (map_write_data[64*parity +: 64]),
      .rclk          (clk),
      .read          (map_read[parity]),
      .read_address  (map_read_address),
      .read_data     (read_data)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        map_reading[parity] <= 1'b0;
      end else begin
        map_reading[parity] <= map_read[parity];
      end
    end

    // entry register beside the macro
    dll_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (map_reading[parity]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= read_data[41:0];
    end

    assign map_q[42*parity +: 42] = read_register;
  end

endmodule
