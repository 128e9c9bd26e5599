// Transmit ingress
module dll_tx_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  output logic         fab_tx_np_ready,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_sop,
  input  logic [3:0]   fab_tx_sop_dw,
  input  logic [1:0]   fab_tx_eop,
  input  logic [5:0]   fab_tx_eop_dw,
  output logic         queue_write,
  output logic [255:0] queue_data,
  output logic [1:0]   queue_sop,
  output logic [3:0]   queue_sop_dw,
  output logic [1:0]   queue_eop,
  output logic [5:0]   queue_eop_dw,
  input  logic [6:0]   queue_used,
  input  logic [2:0]   np_released
);

  import dll_pkg::*;

  localparam int QUEUE_BEATS = 64;

  logic        accept;
  logic        data_clock;
  logic [7:0]  level;
  logic [1:0]  np_in_beat;
  logic [2:0]  np_accepted;
  logic [2:0]  np_outstanding;
  logic [3:0]  np_worst;

  assign accept = fab_tx_valid && fab_tx_ready;

  // beat register
  dll_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    queue_data <= fab_tx_data;
    queue_sop_dw <= fab_tx_sop_dw;
    queue_eop <= fab_tx_eop;
    queue_eop_dw <= fab_tx_eop_dw;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_sop <= '0;
    end else begin
      queue_write <= accept;
      queue_sop <= accept ? fab_tx_sop : 2'b00;
    end
  end

  // queue level including the beat in the register
  assign level = {1'b0, queue_used} + 8'(queue_write) + 8'(accept);

  // non-posted starts in the registered beat
  always_comb begin
    np_in_beat = '0;
    for (int piece = 0; piece < 2; piece++) begin
      logic [4:0] kind;
      logic with_data;
      logic np;
      kind = queue_data[64*queue_sop_dw[2*piece +: 2] +: 5];
      with_data = queue_data[64*queue_sop_dw[2*piece +: 2] + 6];
      np = (kind[4:1] == 4'b0000 && !with_data) || kind == 5'b00010 || kind[4:1] == 4'b0010
        || kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110;
      if (queue_sop[piece] && np) begin
        np_in_beat = np_in_beat + 2'd1;
      end
    end
  end

  // The beat on the port in this cycle is not decoded yet, so it is counted
  // as two non-posted starts to keep the park reservation safe.
  assign np_outstanding = np_accepted + 3'(np_in_beat) - np_released;
  assign np_worst = {1'b0, np_outstanding} + (accept ? 4'd2 : 4'd0) + 4'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      np_accepted <= '0;
      fab_tx_ready <= 1'b0;
      fab_tx_np_ready <= 1'b0;
    end else begin
      np_accepted <= np_accepted + 3'(np_in_beat);
      fab_tx_ready <= level < 8'(QUEUE_BEATS);
      fab_tx_np_ready <= np_worst <= 4'd4;
    end
  end

endmodule
