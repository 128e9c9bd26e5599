// Receive group testbench
`timescale 1ps/1ps
module rx_tb #(
  parameter int MAX_STARTS = 2
);

  localparam int BLOCKS = 8192;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic lclk_rst = 1'b1;
  logic fclk_rst = 1'b1;
  logic [255:0] pipe_rx_data = '0;
  logic [31:0] pipe_rx_datak = '0;
  logic [7:0] pipe_rx_valid = '0;
  logic fab_rx_valid;
  logic [2:0] fab_rx_ready = '0;
  logic [255:0] fab_rx_data;
  logic [1:0] fab_rx_sop;
  logic [1:0] fab_rx_eop;
  logic [3:0] fab_rx_eop_dw;
  logic [3:0] fab_rx_class;
  logic [255:0] fab_rx_hdr;
  logic [1:0] link_state = 2'd2;
  logic [9:0] ack_timer = 10'd32;
  logic [MAX_STARTS-1:0] dllp_found;
  logic [48*MAX_STARTS-1:0] dllp_bytes;
  logic ack_request;
  logic nak_request;
  logic [11:0] ack_seq;
  logic [23:0] rx_hdr_freed;
  logic [35:0] rx_data_freed;
  logic cfg_msg_valid;
  logic cfg_msg_ready = 1'b0;
  logic [127:0] cfg_msg_hdr;
  logic [31:0] cfg_msg_data;
  logic rx_queues_empty;
  logic err_lcrc;
  logic err_seq;
  logic err_overflow;
  logic err_framing;

  dll_receive #(
    .MAX_STARTS (MAX_STARTS)
  ) dut (
    .lclk            (lclk),
    .lclk_rst        (lclk_rst),
    .fclk            (fclk),
    .fclk_rst        (fclk_rst),
    .scan_en         (1'b0),
    .pipe_rx_data    (pipe_rx_data),
    .pipe_rx_datak   (pipe_rx_datak),
    .pipe_rx_valid   (pipe_rx_valid),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_sop      (fab_rx_sop),
    .fab_rx_eop      (fab_rx_eop),
    .fab_rx_eop_dw   (fab_rx_eop_dw),
    .fab_rx_class    (fab_rx_class),
    .fab_rx_hdr      (fab_rx_hdr),
    .link_state      (link_state),
    .dllp_found      (dllp_found),
    .dllp_bytes      (dllp_bytes),
    .ack_request     (ack_request),
    .nak_request     (nak_request),
    .ack_seq         (ack_seq),
    .cfg_ack_timer   (ack_timer),
    .rx_hdr_freed    (rx_hdr_freed),
    .rx_data_freed   (rx_data_freed),
    .cfg_msg_valid   (cfg_msg_valid),
    .cfg_msg_ready   (cfg_msg_ready),
    .cfg_msg_hdr     (cfg_msg_hdr),
    .cfg_msg_data    (cfg_msg_data),
    .rx_queues_empty (rx_queues_empty),
    .err_lcrc        (err_lcrc),
    .err_seq         (err_seq),
    .err_overflow    (err_overflow),
    .err_framing     (err_framing)
  );

  always #500 lclk = ~lclk;
  always #417 fclk = ~fclk;

  logic [295:0] blocks [BLOCKS];
  logic [3:0] readies [BLOCKS * 8];
  logic [75:0] credits [BLOCKS];
  int block_count;
  int lcycle = 0;
  int fcycle = 0;
  int block_index = -1;
  string directory;
  int consumed [6] = '{0, 0, 0, 0, 0, 0};
  int returned [6] = '{0, 0, 0, 0, 0, 0};
  int limit_value;
  int reset_at = 0;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("blocks=%d", block_count)) block_count = 0;
    if ($value$plusargs("ack_timer=%d", limit_value)) ack_timer = 10'(limit_value);
    $readmemh({directory, "/blocks.hex"}, blocks, 0, block_count - 1);
    $readmemh({directory, "/ready.hex"}, readies);
    $readmemh({directory, "/credits.hex"}, credits, 0, block_count - 1);
    $display("TB start blocks=%0d", block_count);
    repeat (30) @(posedge lclk);
    lclk_rst <= 1'b0;
    fclk_rst <= 1'b0;
    block_index <= 0;
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge lclk);
      $display("RESET_START %0t", $time);
      lclk_rst <= 1'b1;
      @(posedge fclk);
      fclk_rst <= 1'b1;
      block_index <= -1;
      repeat (12) @(posedge lclk);
      fclk_rst <= 1'b0;
      repeat (3) @(posedge lclk);
      lclk_rst <= 1'b0;
      for (int i = 0; i < 6; i++) consumed[i] = 0;
      for (int i = 0; i < 6; i++) returned[i] = 0;
      block_index <= 0;
      $display("RESET_DONE %0t", $time);
    end
    if ($value$plusargs("link_down_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge lclk);
      $display("LINK_DOWN %0t", $time);
      link_state <= 2'd0;
      block_index <= -1;
      repeat (40) @(posedge lclk);
      wait (rx_queues_empty);
      @(posedge lclk);
      for (int i = 0; i < 6; i++) begin
        consumed[i] = (i % 2 == 0) ? int'(rx_hdr_freed[8*(i/2) +: 8]) : int'(rx_data_freed[12*(i/2) +: 12]);
        returned[i] = 0;
      end
      link_state <= 2'd2;
      block_index <= 0;
      $display("LINK_UP %0t", $time);
    end
  end

  // no beat leaves while the fabric side is in reset
  always @(posedge fclk) begin
    if (fclk_rst && fab_rx_valid) $display("RESET_VIOLATION %0t", $time);
  end

  // every pointer that crosses changes at most one bit a cycle
  logic [2:0][6:0] last_hdr_write_gray;
  logic [2:0][6:0] last_hdr_read_gray;
  logic [2:0][1:0][6:0] last_publish_gray;
  logic [2:0][1:0][6:0] last_data_read_gray;
  int skid_peak = 0;
  int staging_peak = 0;
  int counted_peak = 0;

  function automatic int ones(logic [6:0] value);
    return $countones(value);
  endfunction

  always @(posedge lclk) begin
    last_hdr_write_gray <= dut.u_queue.hdr_write_gray;
    last_publish_gray <= dut.u_queue.publish_gray;
    for (int c = 0; c < 3; c++) begin
      if (ones(last_hdr_write_gray[c] ^ dut.u_queue.hdr_write_gray[c]) > 1) $display("GRAY_VIOLATION %0t header write %0d", $time, c);
      for (int h = 0; h < 2; h++) begin
        if (ones(last_publish_gray[c][h] ^ dut.u_queue.publish_gray[c][h]) > 1) $display("GRAY_VIOLATION %0t data write %0d %0d", $time, c, h);
      end
    end
    for (int h = 0; h < 2; h++) begin
      if ($countones(dut.u_queue.skid_full[h]) > skid_peak) skid_peak = $countones(dut.u_queue.skid_full[h]);
    end
    if ($countones(dut.u_store.entry_busy) > staging_peak) staging_peak = $countones(dut.u_store.entry_busy);
    if (int'(dut.u_seq.staging_used) > counted_peak) counted_peak = int'(dut.u_seq.staging_used);
  end

  always @(posedge fclk) begin
    last_hdr_read_gray <= dut.u_queue.hdr_read_gray;
    last_data_read_gray <= dut.u_queue.data_read_gray;
    for (int c = 0; c < 3; c++) begin
      if (ones(last_hdr_read_gray[c] ^ dut.u_queue.hdr_read_gray[c]) > 1) $display("GRAY_VIOLATION %0t header read %0d", $time, c);
      for (int h = 0; h < 2; h++) begin
        if (ones(last_data_read_gray[c][h] ^ dut.u_queue.data_read_gray[c][h]) > 1) $display("GRAY_VIOLATION %0t data read %0d %0d", $time, c, h);
      end
    end
  end

  // the partner keeps to the advertised credits and waits at block boundaries
  int advertised [6] = '{64, 96, 64, 32, 64, 128};
  int stalls = 0;

  function automatic bit credit_ok(logic [75:0] entry);
    int freed;
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0) freed = int'(rx_hdr_freed[8*(i/2) +: 8]);
      else freed = int'(rx_data_freed[12*(i/2) +: 12]);
      if (((consumed[i] + int'(entry[12*(5-i) +: 12]) - freed - returned[i]) & ((i % 2 == 0) ? 255 : 4095))
          > advertised[i]) return 0;
    end
    return 1;
  endfunction

  // drive one block per lclk cycle
  always @(posedge lclk) begin
    lcycle <= lcycle + 1;
    cfg_msg_ready <= (lcycle % 5) == 0;
    if (cfg_msg_valid && cfg_msg_ready) begin
      returned[0] = returned[0] + 1;
      returned[1] = returned[1] + 1;
    end
    if (block_index >= 0 && block_index < block_count && credits[block_index][72] && !credit_ok(credits[block_index])) begin
      pipe_rx_data <= '0;
      pipe_rx_datak <= '0;
      pipe_rx_valid <= 8'hFF;
      stalls <= stalls + 1;
    end else if (block_index >= 0 && block_index < block_count) begin
      if (credits[block_index][72]) begin
        for (int i = 0; i < 6; i++) consumed[i] = consumed[i] + int'(credits[block_index][12*(5-i) +: 12]);
      end
      pipe_rx_data <= blocks[block_index][255:0];
      pipe_rx_datak <= blocks[block_index][287:256];
      pipe_rx_valid <= blocks[block_index][295:288];
      block_index <= block_index + 1;
      if (blocks[block_index][287:256] != '0) $display("PINS %0t %0d", $time, block_index);
      if (block_index == block_count - 1) $display("LAST_BLOCK %0t stalls=%0d", $time, stalls);
    end else begin
      pipe_rx_data <= '0;
      pipe_rx_datak <= '0;
      pipe_rx_valid <= (block_index >= 0) ? 8'hFF : 8'h00;
    end
  end

  // monitor the lclk outputs
  always @(posedge lclk) begin
    if (ack_request) $display("ACK %0t %0d", $time, ack_seq);
    if (nak_request) $display("NAK %0t %0d", $time, ack_seq);
    if (err_lcrc) $display("ERR %0t lcrc", $time);
    if (err_seq) $display("ERR %0t seq", $time);
    if (err_overflow) $display("ERR %0t overflow", $time);
    if (err_framing) $display("ERR %0t framing", $time);
    if (cfg_msg_valid && cfg_msg_ready) $display("CFG %0t %032x %08x", $time, cfg_msg_hdr, cfg_msg_data);
    for (int s = 0; s < MAX_STARTS; s++) begin
      if (dllp_found[s]) $display("DLLP %0t %012x", $time, dllp_bytes[48*s +: 48]);
    end
  end

  // drive the readies and check the advance rule
  logic [1:0][2:0] ready_history = '0;

  always @(posedge fclk) begin
    fcycle <= fcycle + 1;
    fab_rx_ready <= fclk_rst ? 3'd0 : readies[fcycle][2:0];
    ready_history <= {ready_history[0], fab_rx_ready};
    if (fab_rx_valid) begin
      $display("BEAT %0t %0d %0d %01x %01x %064x %064x", $time, fab_rx_sop, fab_rx_eop, fab_rx_eop_dw,
               fab_rx_class, fab_rx_hdr, fab_rx_data);
      for (int i = 0; i < 2; i++) begin
        if (fab_rx_sop[i] && !ready_history[1][fab_rx_class[2*i +: 2]]) begin
          $display("READY_VIOLATION %0t class %0d", $time, fab_rx_class[2*i +: 2]);
        end
      end
    end
  end

  initial begin
    int limit;
    #1;
    if (!$value$plusargs("cycles=%d", limit)) limit = 5000;
    repeat (limit) @(posedge lclk);
    $display("SKID_PEAK %0d STAGING_PEAK %0d COUNTED_PEAK %0d", skid_peak, staging_peak, counted_peak);
    $display("END %0t empty=%0d hdr_freed=%06x data_freed=%09x", $time, rx_queues_empty, rx_hdr_freed, rx_data_freed);
    $finish;
  end

endmodule
