// Receive lane input and destripe
module dll_rx_lanes #(
  parameter int MAX_STARTS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] pipe_rx_data,
  input  logic [31:0]  pipe_rx_datak,
  input  logic [7:0]   pipe_rx_valid,
  output logic         rx_block_valid,
  output logic [255:0] rx_block_data,
  output logic [31:0]  rx_block_k,
  output logic [MAX_STARTS-1:0][7:0] rx_dllp_select
);

  import dll_pkg::SYM_SDP;
  import dll_pkg::SYM_END;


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

  // find DLLPs here, so that the deframer's locate is a one-hot select from registers
  // Position 0 is a DLLP whose SDP was in dword 7 of the block now in the output register.
  logic [7:0] block_sdp;
  logic [7:0] block_end;
  logic last_sdp;
  logic [7:0] candidate;
  logic [MAX_STARTS-1:0][7:0] dllp_select;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      block_sdp[d] = block_k[4*d] && block_data[32*d +: 8] == SYM_SDP;
      block_end[d] = block_k[4*d+3] && block_data[32*d+24 +: 8] == SYM_END;
    end
    candidate[0] = last_sdp && block_end[0];
    for (int d = 0; d < 7; d++) begin
      candidate[d+1] = block_sdp[d] && block_end[d+1];
    end
  end

  // mark the first MAX_STARTS candidates
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      int earlier;
      earlier = 0;
      for (int q = 0; q < p; q++) earlier = earlier + int'(candidate[q]);
      for (int s = 0; s < MAX_STARTS; s++) begin
        dllp_select[s][p] = block_valid && candidate[p] && earlier == s;
      end
    end
  end

  always_ff @(posedge clk) begin
    rx_block_data <= block_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_block_valid <= 1'b0;
      rx_block_k <= '0;
      last_sdp <= 1'b0;
      rx_dllp_select <= '0;
    end else begin
      rx_block_valid <= block_valid;
      rx_block_k <= block_valid ? block_k : '0;
      last_sdp <= block_valid && block_sdp[7];
      rx_dllp_select <= dllp_select;
    end
  end

endmodule
