// Replay read and realignment
module dll_replay_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,

  // replay request
  input  logic         start,
  input  logic [11:0]  start_seq,
  input  logic [11:0]  end_seq,
  input  logic [11:0]  tail_seq,
  input  logic [11:0]  acked_seq,
  output logic         busy,

  // seq map fetch, behind the Ack lookup
  input  logic         lookup_busy,
  output logic         fetch_read,
  output logic [7:0]   fetch_index,
  input  logic [59:0]  map_entries,

  // bank reads, behind the writes
  input  logic         write_pending,
  output logic [7:0]   bank_read,
  output logic [63:0]  bank_read_row,
  input  logic [511:0] bank_q,

  // replay stream
  output logic         rtx_valid,
  input  logic         rtx_ready,
  output logic [255:0] rtx_data,
  output logic [1:0]   rtx_seg_valid,
  output logic [1:0]   rtx_seg_first,
  output logic [1:0]   rtx_seg_last,
  output logic [5:0]   rtx_seg_low,
  output logic [5:0]   rtx_seg_high,
  output logic [23:0]  rtx_seg_seq,
  output logic [63:0]  rtx_seg_lcrc
);

  localparam int DEPTH = 4;

  logic flush;

  assign flush = rst || clear;

  // fetch seq map entries in order
  logic fetching;
  logic [11:0] fetch_seq;
  logic [11:0] last_seq;
  logic fetch_done;
  logic fetch_stage1;
  logic fetch_stage2;
  logic fetch_parity1;
  logic fetch_parity2;
  logic [2:0] entry_count;
  logic [2:0] fetch_inflight;

  assign fetch_done = fetch_seq == last_seq + 12'd1;
  assign fetch_index = fetch_seq[7:0];
  assign fetch_inflight = 3'(fetch_stage1) + 3'(fetch_stage2);
  assign fetch_read = fetching && !fetch_done && fetch_seq != tail_seq + 12'd1 && !lookup_busy
                      && entry_count + fetch_inflight < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (flush) begin
      fetching <= 1'b0;
      fetch_seq <= '0;
      last_seq <= '0;
    end else if (start) begin
      fetching <= 1'b1;
      fetch_seq <= start_seq;
      last_seq <= end_seq;
    end else begin
      if (fetch_read) begin
        fetch_seq <= fetch_seq + 12'd1;
      end
      if (fetch_done) begin
        fetching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
    end else begin
      fetch_stage1 <= fetch_read;
      fetch_stage2 <= fetch_stage1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_parity1 <= fetch_seq[0];
    fetch_parity2 <= fetch_parity1;
  end

  // entry queue, its head in entry 0
  logic [29:0] fetched;
  logic [29:0] queue_entry [DEPTH];
  logic [29:0] queue_shift [DEPTH];
  logic queue_pop;
  logic [1:0] queue_target;

  assign fetched = fetch_parity2 ? map_entries[59:30] : map_entries[29:0];
  assign queue_target = 2'(entry_count - 3'(queue_pop));

  for (genvar entry = 0; entry < DEPTH - 1; entry++) begin : g_queue_shift
    assign queue_shift[entry] = queue_entry[entry+1];
  end

  assign queue_shift[DEPTH-1] = '0;

  always_ff @(posedge clk) begin
    if (flush) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + 3'(fetch_stage2) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fetch_stage2 && queue_target == 2'(entry)) begin
        queue_entry[entry] <= fetched;
      end else if (queue_pop) begin
        queue_entry[entry] <= queue_shift[entry];
      end
    end
  end

  // launch one beat per cycle, oldest TLP first
  logic [11:0] head_seq;
  logic [10:0] head_start;
  logic [6:0] head_dwords;
  logic head_valid;
  logic head_purged;
  logic [11:0] head_distance;

  assign head_seq = queue_entry[0][11:0];
  assign head_start = queue_entry[0][22:12];
  assign head_dwords = queue_entry[0][29:23];
  assign head_valid = entry_count != 3'd0;
  assign head_distance = head_seq - acked_seq;
  assign head_purged = head_distance == 12'd0 || head_distance[11];

  logic current_valid;
  logic [11:0] current_seq;
  logic [10:0] current_window;
  logic [6:0] current_remaining;
  logic [2:0] out_count;
  logic [2:0] beats_inflight;
  logic launch;
  logic out_pop;
  logic [11:0] source_seq;
  logic [10:0] window;
  logic [6:0] remaining;
  logic beat_last;

  assign source_seq = current_valid ? current_seq : head_seq;
  assign window = current_valid ? current_window : head_start;
  assign remaining = current_valid ? current_remaining : head_dwords;
  assign beat_last = remaining <= 7'd8;

  // A beat popped in this cycle frees its entry for a launch in the same cycle.
  // A launch reaches the output queue four cycles later, so four entries carry
  // one beat per cycle and a replayed TLP never pauses on rtx. A TLP already
  // purged by an Ack is skipped at its start, never cut.
  assign launch = !write_pending && out_count + beats_inflight < 3'(DEPTH) + 3'(out_pop)
                 && (current_valid || (head_valid && !head_purged));
  assign queue_pop = !current_valid && head_valid && (head_purged || launch);

  always_ff @(posedge clk) begin
    if (flush) begin
      current_valid <= 1'b0;
    end else if (launch) begin
      current_valid <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      current_seq <= source_seq;
      current_window <= window + 11'd4;
      current_remaining <= remaining - 7'd8;
    end
  end

  // five words from the window start, each bank at its own row
  logic launch_valid [3];
  logic [2:0] launch_offset [3];
  logic [2:0] launch_high [3];
  logic launch_first [3];
  logic launch_last [3];
  logic [2:0] launch_lcrc_bank [3];
  logic launch_lcrc_odd [3];
  logic [11:0] launch_seq [3];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] slot;
      slot = 3'(bank) - window[2:0];
      if (flush) begin
        bank_read[bank] <= 1'b0;
      end else begin
        bank_read[bank] <= launch && slot < 3'd5;
      end
      bank_read_row[8*bank +: 8] <= window[10:3] + 8'(3'(bank) < window[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int stage = 0; stage < 3; stage++) begin
        launch_valid[stage] <= 1'b0;
      end
    end else begin
      launch_valid[0] <= launch;
      launch_valid[1] <= launch_valid[0];
      launch_valid[2] <= launch_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    launch_offset[0] <= window[2:0];
    launch_high[0] <= beat_last ? 3'(remaining - 7'd1) : 3'd7;
    launch_first[0] <= !current_valid;
    launch_last[0] <= beat_last;
    launch_lcrc_bank[0] <= window[2:0] + remaining[3:1];
    launch_lcrc_odd[0] <= remaining[0];
    launch_seq[0] <= source_seq;
    for (int stage = 1; stage < 3; stage++) begin
      launch_offset[stage] <= launch_offset[stage-1];
      launch_high[stage] <= launch_high[stage-1];
      launch_first[stage] <= launch_first[stage-1];
      launch_last[stage] <= launch_last[stage-1];
      launch_lcrc_bank[stage] <= launch_lcrc_bank[stage-1];
      launch_lcrc_odd[stage] <= launch_lcrc_odd[stage-1];
      launch_seq[stage] <= launch_seq[stage-1];
    end
  end

  assign beats_inflight = 3'(launch_valid[0]) + 3'(launch_valid[1]) + 3'(launch_valid[2]);

  // rotate the banks into window order and drop the sequence field
  logic [63:0] window_word [5];
  logic [255:0] window_data;
  logic [2:0] lcrc_bank;
  logic [2:0] lcrc_next_bank;
  logic [31:0] lcrc;

  always_comb begin
    for (int word = 0; word < 5; word++) begin
      logic [2:0] bank;
      bank = launch_offset[2] + 3'(word);
      window_word[word] = bank_q[64*bank +: 64];
    end
  end

  assign window_data = {window_word[4][15:0], window_word[3], window_word[2], window_word[1], window_word[0][63:16]};

  // The LCRC is picked from the banks directly, beside the rotation, to keep the stage short.
  assign lcrc_bank = launch_lcrc_bank[2];
  assign lcrc_next_bank = lcrc_bank + 3'd1;
  assign lcrc = launch_lcrc_odd[2] ? {bank_q[64*lcrc_next_bank +: 16], bank_q[64*lcrc_bank+48 +: 16]}
                                  : bank_q[64*lcrc_bank+16 +: 32];

  // output queue, its head always in entry 0 so that rtx comes straight from registers
  logic [1:0] out_target;
  logic [304:0] out_new;
  logic [304:0] out_entry [DEPTH+1];

  assign out_pop = rtx_valid && rtx_ready;
  assign out_target = 2'(out_count - 3'(out_pop));
  assign out_new = {lcrc, launch_seq[2], launch_last[2], launch_first[2], launch_high[2],
                    window_data};
  assign out_entry[DEPTH] = '0;

  always_ff @(posedge clk) begin
    if (flush) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 3'(launch_valid[2]) - 3'(out_pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_out
    logic entry_clk;
    logic entry_load;
    logic [304:0] stored;

    assign entry_load = out_pop || (launch_valid[2] && out_target == 2'(entry));

    dll_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (launch_valid[2] && out_target == 2'(entry)) begin
        stored <= out_new;
      end else begin
        stored <= out_entry[entry+1];
      end
    end

    assign out_entry[entry] = stored;
  end

  assign rtx_valid = out_count != 3'd0;
  assign rtx_data = out_entry[0][255:0];
  assign rtx_seg_valid = 2'b01;
  assign rtx_seg_first = {1'b0, out_entry[0][259]};
  assign rtx_seg_last = {1'b0, out_entry[0][260]};
  assign rtx_seg_low = '0;
  assign rtx_seg_high = {3'd0, out_entry[0][258:256]};
  assign rtx_seg_seq = {12'd0, out_entry[0][272:261]};
  assign rtx_seg_lcrc = {32'd0, out_entry[0][304:273]};

  assign busy = fetching || fetch_stage1 || fetch_stage2 || entry_count != 3'd0 || current_valid
                || beats_inflight != 3'd0 || out_count != 3'd0;

endmodule
