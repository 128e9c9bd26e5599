// Lane output registers
module dll_tx_lanes (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] block_data,
  input  logic [31:0]  block_k,
  output logic [255:0] pipe_tx_data,
  output logic [31:0]  pipe_tx_datak
);

  logic [255:0] striped_data;
  logic [31:0]  striped_k;

  // byte b to lane b mod 8 as byte b div 8
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      striped_data[32*(index%8) + 8*(index/8) +: 8] = block_data[8*index +: 8];
      striped_k[4*(index%8) + index/8] = block_k[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_tx_data <= '0;
      pipe_tx_datak <= '0;
    end else begin
      pipe_tx_data <= striped_data;
      pipe_tx_datak <= striped_k;
    end
  end

endmodule
