// Replay buffer write formatting
module dll_replay_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,

  // framed TLPs as sent
  input  logic         ftx_valid,
  input  logic [255:0] ftx_data,
  input  logic [1:0]   ftx_seg_valid,
  input  logic [1:0]   ftx_seg_first,
  input  logic [1:0]   ftx_seg_last,
  input  logic [5:0]   ftx_seg_low,
  input  logic [5:0]   ftx_seg_high,
  input  logic [23:0]  ftx_seg_seq,
  input  logic [63:0]  ftx_seg_lcrc,

  // writes to the banks and the seq maps
  output logic         write_pending,
  output logic [7:0]   bank_write,
  output logic [63:0]  bank_write_row,
  output logic [511:0] bank_write_data,
  output logic [1:0]   map_write,
  output logic [13:0]  map_write_address,
  output logic [127:0] map_write_data,

  // progress
  output logic [11:0]  tail_seq,
  output logic [11:0]  sent_seq,
  output logic         sending
);

  logic flush;

  assign flush = rst || clear;

  // track TLPs as their last beat passes
  logic [1:0] ends;
  logic final_last;

  assign ends = ftx_seg_valid & ftx_seg_last;
  assign final_last = ftx_seg_valid[1] ? ftx_seg_last[1] : ftx_seg_last[0];

  always_ff @(posedge clk) begin
    if (flush) begin
      sent_seq <= 12'hFFF;
      sending <= 1'b0;
    end else if (ftx_valid) begin
      sent_seq <= sent_seq + 12'(ends[0]) + 12'(ends[1]);
      if (ftx_seg_valid != 2'b00) begin
        sending <= !final_last;
      end
    end
  end

  // count the stored words of each piece ahead of the beat register
  logic [2:0] ftx_first_pair [2];
  logic [2:0] ftx_pair_count [2];

  always_comb begin
    for (int piece = 0; piece < 2; piece++) begin
      logic [2:0] high;
      high = ftx_seg_high[3*piece +: 3];
      ftx_first_pair[piece] = {1'b0, ftx_seg_low[3*piece+1 +: 2]};
      if (!ftx_seg_valid[piece]) begin
        ftx_pair_count[piece] = '0;
      end else if (ftx_seg_last[piece]) begin
        ftx_pair_count[piece] = 3'((4'(high) + 4'd2) >> 1) - ftx_first_pair[piece] + 3'd1;
      end else begin
        ftx_pair_count[piece] = 3'd4 - ftx_first_pair[piece];
      end
    end
  end

  // register the beat
  logic beat_clk;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [1:0] beat_seg_valid;
  logic [1:0] beat_first;
  logic [1:0] beat_last;
  logic [5:0] beat_low;
  logic [5:0] beat_high;
  logic [23:0] beat_seq;
  logic [63:0] beat_lcrc;
  logic [2:0] first_pair [2];
  logic [2:0] pair_count [2];
  logic [3:0] total_count;

  dll_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ftx_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ftx_valid && ftx_seg_valid != 2'b00;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= ftx_data;
    beat_seg_valid <= ftx_seg_valid;
    beat_first <= ftx_seg_first;
    beat_last <= ftx_seg_last;
    beat_low <= ftx_seg_low;
    beat_high <= ftx_seg_high;
    beat_seq <= ftx_seg_seq;
    beat_lcrc <= ftx_seg_lcrc;
    for (int piece = 0; piece < 2; piece++) begin
      first_pair[piece] <= ftx_first_pair[piece];
      pair_count[piece] <= ftx_pair_count[piece];
    end
    total_count <= 4'(ftx_pair_count[0]) + 4'(ftx_pair_count[1]);
  end

  assign write_pending = beat_valid;

  // state carried between beats of one TLP
  logic [11:0] write_ptr;
  logic [15:0] carry_half;
  logic [11:0] held_start;
  logic [11:0] held_seq;
  logic [6:0] held_dwords;

  // build the stored image of each piece in beat positions
  // Stored dword m of a TLP holds TLP bytes 4m-2 to 4m+1, so its halves come from
  // neighbouring beat dwords, and every stored 8-byte word is one pair of positions.
  logic [31:0] image [2][10];
  logic [63:0] pair_word [2][5];

  always_comb begin
    for (int piece = 0; piece < 2; piece++) begin
      logic [2:0] low;
      logic [2:0] high;
      logic [31:0] lcrc;
      logic [11:0] seq;
      low = beat_low[3*piece +: 3];
      high = beat_high[3*piece +: 3];
      lcrc = beat_lcrc[32*piece +: 32];
      seq = beat_seq[12*piece +: 12];
      for (int position = 0; position < 10; position++) begin
        logic [15:0] lower;
        logic [15:0] upper;
        if (position == int'(low)) begin
          lower = beat_first[piece] ? {seq[7:0], 4'h0, seq[11:8]} : carry_half;
        end else if (beat_last[piece] && position == int'(high) + 2) begin
          lower = lcrc[31:16];
        end else if (position >= 1 && position <= 8) begin
          lower = beat_data[32*(position-1)+16 +: 16];
        end else begin
          lower = '0;
        end
        if (position <= int'(high)) begin
          upper = beat_data[32*position +: 16];
        end else if (beat_last[piece] && position == int'(high) + 1) begin
          upper = lcrc[15:0];
        end else begin
          upper = '0;
        end
        image[piece][position] = {upper, lower};
      end
      for (int pair = 0; pair < 5; pair++) begin
        pair_word[piece][pair] = {image[piece][2*pair+1], image[piece][2*pair]};
      end
    end
  end

  // place the words of both pieces on consecutive banks from the write pointer
  logic [7:0] place_write;
  logic [7:0] place_row [8];
  logic [63:0] place_data [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] slot;
      logic [2:0] index0;
      logic [2:0] index1;
      slot = 3'(bank) - write_ptr[2:0];
      index0 = first_pair[0] + slot;
      index1 = first_pair[1] + slot - pair_count[0];
      place_row[bank] = write_ptr[10:3] + 8'(3'(bank) < write_ptr[2:0]);
      place_write[bank] = beat_valid && 4'(slot) < total_count;
      if (slot < pair_count[0]) begin
        place_data[bank] = pair_word[0][index0 > 3'd4 ? 3'd4 : index0];
      end else begin
        place_data[bank] = pair_word[1][index1 > 3'd4 ? 3'd4 : index1];
      end
    end
  end

  // seq map entries of the TLPs that end in this beat
  logic [11:0] start [2];
  logic [11:0] finish [2];
  logic [11:0] entry_seq [2];
  logic [6:0] dwords [2];
  logic [63:0] entry [2];

  always_comb begin
    start[0] = beat_first[0] ? write_ptr : held_start;
    start[1] = write_ptr + 12'(pair_count[0]);
    finish[0] = write_ptr + 12'(pair_count[0]);
    finish[1] = finish[0] + 12'(pair_count[1]);
    entry_seq[0] = beat_first[0] ? beat_seq[11:0] : held_seq;
    entry_seq[1] = beat_seq[23:12];
    dwords[0] = (beat_first[0] ? 7'd0 : held_dwords) + 7'(beat_high[2:0]) - 7'(beat_low[2:0]) + 7'd1;
    dwords[1] = 7'(beat_high[5:3]) - 7'(beat_low[5:3]) + 7'd1;
    for (int piece = 0; piece < 2; piece++) begin
      entry[piece] = {22'd0, dwords[piece], finish[piece], start[piece][10:0], entry_seq[piece]};
    end
  end

  logic [1:0] map_place;
  logic [6:0] map_place_address [2];
  logic [63:0] map_place_data [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      map_place[parity] = 1'b0;
      map_place_address[parity] = entry_seq[1][7:1];
      map_place_data[parity] = entry[1];
      if (beat_valid && beat_seg_valid[1] && beat_last[1] && entry_seq[1][0] == parity[0]) begin
        map_place[parity] = 1'b1;
      end else if (beat_valid && beat_seg_valid[0] && beat_last[0] && entry_seq[0][0] == parity[0]) begin
        map_place[parity] = 1'b1;
        map_place_address[parity] = entry_seq[0][7:1];
        map_place_data[parity] = entry[0];
      end
    end
  end

  // advance the pointer and keep the open TLP's state
  always_ff @(posedge clk) begin
    if (flush) begin
      write_ptr <= '0;
    end else if (beat_valid) begin
      write_ptr <= write_ptr + 12'(total_count);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      carry_half <= beat_data[255:240];
      if (beat_seg_valid[1]) begin
        held_start <= start[1];
        held_seq <= entry_seq[1];
        held_dwords <= dwords[1];
      end else begin
        held_start <= start[0];
        held_seq <= entry_seq[0];
        held_dwords <= dwords[0];
      end
    end
  end

  // register the bank and map writes
  logic place_clk;

  dll_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      bank_write <= '0;
      map_write <= '0;
    end else begin
      bank_write <= place_write;
      map_write <= map_place;
    end
  end

  always_ff @(posedge place_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write_row[8*bank +: 8] <= place_row[bank];
      bank_write_data[64*bank +: 64] <= place_data[bank];
    end
    for (int parity = 0; parity < 2; parity++) begin
      map_write_address[7*parity +: 7] <= map_place_address[parity];
      map_write_data[64*parity +: 64] <= map_place_data[parity];
    end
  end

  // entries become readable once written
  always_ff @(posedge clk) begin
    if (flush) begin
      tail_seq <= 12'hFFF;
    end else begin
      tail_seq <= tail_seq + 12'(map_write[0]) + 12'(map_write[1]);
    end
  end

endmodule
