// Transmit queue
module dll_tx_queue (
  input  logic         fclk,
  input  logic         fclk_rst,
  input  logic         write,
  input  logic [255:0] write_data,
  input  logic [1:0]   write_sop,
  input  logic [3:0]   write_sop_dw,
  input  logic [1:0]   write_eop,
  input  logic [5:0]   write_eop_dw,
  output logic [6:0]   used,
  output logic [2:0]   np_released,
  input  logic         lclk,
  input  logic         lclk_rst,
  input  logic         scan_en,
  output logic [6:0]   written,
  input  logic         read,
  output logic [255:0] read_data,
  output logic [1:0]   read_sop,
  output logic [3:0]   read_sop_dw,
  output logic [1:0]   read_eop,
  output logic [5:0]   read_eop_dw,
  input  logic [1:0]   np_release
);

  localparam int MARKER_BITS = 14;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int index = 5; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    from_gray = result;
  endfunction

  logic [6:0] read_pointer;
  logic [6:0] read_gray;

  // write side
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_gray_fclk;
  logic [MARKER_BITS-1:0] markers [64];

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray <= to_gray(write_pointer + 7'd1);
    end
  end

  always_ff @(posedge fclk) begin
    if (write) begin
      markers[write_pointer[5:0]] <= {write_eop_dw, write_eop, write_sop_dw, write_sop};
    end
  end

  dll_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk (fclk),
    .rst (fclk_rst),
    .d   (read_gray),
    .q   (read_gray_fclk)
  );

  assign used = write_pointer - from_gray(read_gray_fclk);

  // beat storage, one macro per 64 bits
  logic [6:0] write_gray_lclk;
  logic [255:0] macro_data;
  logic read_delayed;
  logic output_clock;
  logic [MARKER_BITS-1:0] marker_stage;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dll_sram_rf64x64 u_ram (
      .wclk          (fclk),
      .write         (write),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*bank +: 64]),
      .rclk          (lclk),
      .read          (read),
      .read_address  (read_pointer[5:0]),
      .read_data     (macro_data[64*bank +: 64])
    );
  end

  // read side
  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_delayed <= 1'b0;
    end else begin
      read_delayed <= read;
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
        read_gray <= to_gray(read_pointer + 7'd1);
      end
    end
  end

  dll_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (lclk),
    .rst (lclk_rst),
    .d   (write_gray),
    .q   (write_gray_lclk)
  );

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      written <= '0;
    end else begin
      written <= from_gray(write_gray_lclk);
    end
  end

  // The marker entry is read in the same cycle as the macro, because the
  // synchronized write pointer already covers it.
  always_ff @(posedge lclk) begin
    if (read) begin
      marker_stage <= markers[read_pointer[5:0]];
    end
  end

  // macro outputs registered beside the macros
  dll_clock_gate u_output_gate (
    .clk         (lclk),
    .enable      (read_delayed),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= macro_data;
    {read_eop_dw, read_eop, read_sop_dw, read_sop} <= marker_stage;
  end

  // non-posted releases, one Gray step per cycle
  logic [2:0] release_pending;
  logic [2:0] release_count;
  logic [2:0] release_gray;
  logic [2:0] release_gray_fclk;
  logic       release_step;

  assign release_step = release_pending != 3'd0;

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      release_pending <= '0;
      release_count <= '0;
      release_gray <= '0;
    end else begin
      release_pending <= release_pending + 3'(np_release) - 3'(release_step);
      if (release_step) begin
        release_count <= release_count + 3'd1;
        release_gray <= (release_count + 3'd1) ^ ((release_count + 3'd1) >> 1);
      end
    end
  end

  dll_sync #(
    .WIDTH (3)
  ) u_release_sync (
    .clk (fclk),
    .rst (fclk_rst),
    .d   (release_gray),
    .q   (release_gray_fclk)
  );

  assign np_released = {release_gray_fclk[2],
                        release_gray_fclk[2] ^ release_gray_fclk[1],
                        release_gray_fclk[2] ^ release_gray_fclk[1] ^ release_gray_fclk[0]};

endmodule
