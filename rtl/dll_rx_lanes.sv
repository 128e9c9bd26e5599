// Receive lane input and destripe
module dll_rx_lanes (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] pipe_rx_data,
  input  logic [31:0]  pipe_rx_datak,
  input  logic [7:0]   pipe_rx_valid,
  output logic         rx_block_valid,
  output logic [255:0] rx_block_data,
  output logic [31:0]  rx_block_k
);

  logic [255:0] lane_data;
  logic [31:0] lane_k;
  logic [7:0] lane_valid;
  logic [255:0] block_data;
  logic [31:0] block_k;
  logic block_valid;

  // register every lane at its pins
  always_ff @(posedge clk) begin
    lane_data <= pipe_rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_k <= '0;
      lane_valid <= '0;
    end else begin
      lane_k <= pipe_rx_datak;
      lane_valid <= pipe_rx_valid;
    end
  end

  // block byte b arrives on lane b mod 8 as byte b div 8
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      block_data[8*b +: 8] = lane_data[32*(b%8) + 8*(b/8) +: 8];
      block_k[b] = lane_k[4*(b%8) + b/8];
    end
  end

  // a block with any lane invalid is idle
  assign block_valid = &lane_valid;

  always_ff @(posedge clk) begin
    rx_block_data <= block_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_block_valid <= 1'b0;
      rx_block_k <= '0;
    end else begin
      rx_block_valid <= block_valid;
      rx_block_k <= block_valid ? block_k : '0;
    end
  end

endmodule
