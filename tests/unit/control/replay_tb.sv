// Replay unit testbench
module replay_tb;
  timeunit 1ns;
  timeprecision 10ps;

  import dll_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  logic [1:0] link_state = LINK_INACTIVE;
  logic [11:0] cfg_replay_timer = 12'd1024;

  logic ftx_valid = 1'b0;
  logic [255:0] ftx_data = '0;
  logic [1:0] ftx_seg_valid = '0;
  logic [1:0] ftx_seg_first = '0;
  logic [1:0] ftx_seg_last = '0;
  logic [5:0] ftx_seg_low = '0;
  logic [5:0] ftx_seg_high = '0;
  logic [23:0] ftx_seg_seq = '0;
  logic [63:0] ftx_seg_lcrc = '0;

  logic rtx_valid;
  logic rtx_ready = 1'b1;
  logic [255:0] rtx_data;
  logic [1:0] rtx_seg_valid;
  logic [1:0] rtx_seg_first;
  logic [1:0] rtx_seg_last;
  logic [5:0] rtx_seg_low;
  logic [5:0] rtx_seg_high;
  logic [23:0] rtx_seg_seq;
  logic [63:0] rtx_seg_lcrc;

  logic ack_lookup_valid = 1'b0;
  logic [7:0] ack_lookup_index = '0;
  logic ack_valid = 1'b0;
  logic ack_is_nak = 1'b0;
  logic [11:0] ack_seq = '0;
  logic [11:0] granted_seq = 12'hFFF;

  logic [14:0] replay_free_next;
  logic [11:0] replay_acked_next;
  logic [14:0] replay_free_ptr;
  logic [11:0] replay_acked_seq;
  logic replay_active;
  logic [1:0] replay_num;
  logic pipe_retrain_req;
  logic evt_replay;
  logic evt_rollover;

  dll_replay dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .link_state       (link_state),
    .cfg_replay_timer (cfg_replay_timer),
    .ftx_valid        (ftx_valid),
    .ftx_data         (ftx_data),
    .ftx_seg_valid    (ftx_seg_valid),
    .ftx_seg_first    (ftx_seg_first),
    .ftx_seg_last     (ftx_seg_last),
    .ftx_seg_low      (ftx_seg_low),
    .ftx_seg_high     (ftx_seg_high),
    .ftx_seg_seq      (ftx_seg_seq),
    .ftx_seg_lcrc     (ftx_seg_lcrc),
    .rtx_valid        (rtx_valid),
    .rtx_ready        (rtx_ready),
    .rtx_data         (rtx_data),
    .rtx_seg_valid    (rtx_seg_valid),
    .rtx_seg_first    (rtx_seg_first),
    .rtx_seg_last     (rtx_seg_last),
    .rtx_seg_low      (rtx_seg_low),
    .rtx_seg_high     (rtx_seg_high),
    .rtx_seg_seq      (rtx_seg_seq),
    .rtx_seg_lcrc     (rtx_seg_lcrc),
    .ack_lookup_valid (ack_lookup_valid),
    .ack_lookup_index (ack_lookup_index),
    .ack_valid        (ack_valid),
    .ack_is_nak       (ack_is_nak),
    .ack_seq          (ack_seq),
    .granted_seq      (granted_seq),
    .replay_free_next (replay_free_next),
    .replay_acked_next (replay_acked_next),
    .replay_active    (replay_active),
    .replay_num       (replay_num),
    .pipe_retrain_req (pipe_retrain_req),
    .evt_replay       (evt_replay),
    .evt_rollover     (evt_rollover)
  );

  // The unit hands the gate the values of its next cycle. Register them here
  // to check the pointer and the acknowledged sequence as the gate sees them.
  always_ff @(posedge clk) begin
    replay_free_ptr <= replay_free_next;
    replay_acked_seq <= replay_acked_next;
  end

  // reference TLPs by sequence number
  int tlp_dwords [4096];
  logic [31:0] tlp_data [4096][68];
  logic [31:0] tlp_lcrc [4096];
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int image_words(int dwords);
    return (dwords + 3) / 2;
  endfunction

  task automatic make_tlp(int seq, int dwords);
    tlp_dwords[seq] = dwords;
    for (int k = 0; k < dwords; k++) begin
      tlp_data[seq][k] = $urandom();
    end
    tlp_lcrc[seq] = $urandom();
  endtask

  // pack TLPs into framer beats: starts on even dwords, at most two pieces
  logic [255:0] beat_data;
  logic [1:0] beat_valid;
  logic [1:0] beat_first;
  logic [1:0] beat_last;
  logic [5:0] beat_low;
  logic [5:0] beat_high;
  logic [23:0] beat_seq;
  logic [63:0] beat_lcrc;
  int beat_pieces;
  int idle_percent = 0;

  task automatic clear_beat();
    beat_data = '0;
    beat_valid = '0;
    beat_first = '0;
    beat_last = '0;
    beat_low = '0;
    beat_high = '0;
    beat_seq = '0;
    beat_lcrc = '0;
    beat_pieces = 0;
  endtask

  task automatic flush_beat();
    while ($urandom_range(99) < idle_percent) begin
      @(negedge clk);
    end
    ftx_valid <= 1'b1;
    ftx_data <= beat_data;
    ftx_seg_valid <= beat_valid;
    ftx_seg_first <= beat_first;
    ftx_seg_last <= beat_last;
    ftx_seg_low <= beat_low;
    ftx_seg_high <= beat_high;
    ftx_seg_seq <= beat_seq;
    ftx_seg_lcrc <= beat_lcrc;
    @(negedge clk);
    ftx_valid <= 1'b0;
    ftx_seg_valid <= '0;
    clear_beat();
  endtask

  // the gate grants the whole range before its first beat leaves the framer
  task automatic send_range(int first, int count, int granted_last = -1);
    int position;
    granted_seq <= 12'(granted_last >= 0 ? granted_last : (first + count - 1) % 4096);
    position = 0;
    clear_beat();
    for (int index = 0; index < count; index++) begin
      int seq;
      int start;
      int done;
      seq = (first + index) % 4096;
      start = (position + 1) & ~1;
      if (start >= 8 || beat_pieces == 2) begin
        flush_beat();
        start = 0;
      end
      done = 0;
      while (done < tlp_dwords[seq]) begin
        int take;
        int piece;
        take = tlp_dwords[seq] - done;
        if (take > 8 - start) take = 8 - start;
        piece = beat_pieces;
        beat_valid[piece] = 1'b1;
        beat_first[piece] = done == 0;
        beat_last[piece] = done + take == tlp_dwords[seq];
        beat_low[3*piece +: 3] = 3'(start);
        beat_high[3*piece +: 3] = 3'(start + take - 1);
        beat_seq[12*piece +: 12] = 12'(seq);
        beat_lcrc[32*piece +: 32] = tlp_lcrc[seq];
        for (int k = 0; k < take; k++) begin
          beat_data[32*(start+k) +: 32] = tlp_data[seq][done+k];
        end
        beat_pieces++;
        done += take;
        position = start + take;
        if (done < tlp_dwords[seq]) begin
          flush_beat();
          start = 0;
        end
      end
    end
    if (beat_pieces > 0) begin
      flush_beat();
    end
  endtask

  // Ack or Nak with the receive pipeline's timing: lookup, then decode a cycle later
  task automatic send_ack(int seq, bit nak);
    ack_lookup_valid <= 1'b1;
    ack_lookup_index <= 8'(seq);
    @(negedge clk);
    ack_lookup_valid <= 1'b0;
    ack_valid <= 1'b1;
    ack_is_nak <= nak;
    ack_seq <= 12'(seq);
    @(negedge clk);
    ack_valid <= 1'b0;
  endtask

  // collect and check the replay stream
  int received [$];
  int current_seq = -1;
  int current_count = 0;
  logic [31:0] current_data [68];
  int ready_percent = 100;

  // The packer cannot pause a packet on the link, so once a TLP's first beat
  // was taken rtx_valid must stay high up to its last beat.
  int gaps = 0;

  always @(posedge clk) begin
    if (current_seq >= 0 && !rtx_valid && link_state != LINK_INACTIVE) begin
      $error("gap in replayed TLP %0d after %0d dwords", current_seq, current_count);
      gaps++;
      errors++;
    end
  end

  always @(posedge clk) begin
    rtx_ready <= $urandom_range(99) < ready_percent;
    if (rtx_valid && rtx_ready) begin
      if (rtx_seg_valid != 2'b01 || rtx_seg_low[2:0] != 3'd0) begin
        $error("replay beat has an unexpected piece layout");
        errors++;
      end
      if (rtx_seg_first[0]) begin
        if (current_seq >= 0) begin
          $error("TLP %0d replayed without its end", current_seq);
          errors++;
        end
        current_seq = int'(rtx_seg_seq[11:0]);
        current_count = 0;
      end
      for (int position = 0; position <= int'(rtx_seg_high[2:0]); position++) begin
        if (current_count < 68) current_data[current_count] = rtx_data[32*position +: 32];
        current_count++;
      end
      if (rtx_seg_last[0]) begin
        if (current_seq < 0) begin
          $error("replayed TLP ends without a start");
          errors++;
        end else begin
          if (current_count != tlp_dwords[current_seq]) begin
            $error("TLP %0d replayed with %0d dwords, expected %0d", current_seq, current_count,
                   tlp_dwords[current_seq]);
            errors++;
          end else begin
            for (int k = 0; k < current_count; k++) begin
              if (current_data[k] != tlp_data[current_seq][k]) begin
                $error("TLP %0d dword %0d is %h, expected %h", current_seq, k, current_data[k],
                       tlp_data[current_seq][k]);
                errors++;
              end
            end
          end
          if (rtx_seg_lcrc[31:0] != tlp_lcrc[current_seq]) begin
            $error("TLP %0d LCRC is %h, expected %h", current_seq, rtx_seg_lcrc[31:0], tlp_lcrc[current_seq]);
            errors++;
          end
          received.push_back(current_seq);
        end
        current_seq = -1;
      end
    end
  end

  // count replay starts, and note the start that each retrain pulse came with
  int retrain_pulses = 0;
  int replay_starts = 0;
  int retrain_start = 0;

  always @(posedge clk) begin
    if (evt_replay) replay_starts++;
    if (pipe_retrain_req) begin
      retrain_pulses++;
      retrain_start = evt_replay ? replay_starts : -1;
    end
  end

  int first_rtx_cycle = -1;
  always @(posedge clk) if (rtx_valid && first_rtx_cycle < 0) first_rtx_cycle = cycle;

  // The gate reads replay_active from its register and shows a grant in
  // granted_seq a cycle later. Model it for one grant offered in a rewind cycle.
  bit gate_offer = 0;
  int gate_grants = 0;

  always @(posedge clk) begin
    if (gate_offer && dut.rewind && !replay_active) begin
      granted_seq <= granted_seq + 12'd1;
      gate_grants++;
    end
  end

  task automatic wait_replay_done(int start_limit = 20);
    int guard;
    guard = 0;
    while (!replay_active && guard < start_limit) begin
      @(negedge clk);
      guard++;
    end
    guard = 0;
    while (replay_active && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (replay_active) begin
      $error("replay did not finish");
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_received(int first, int count, string name);
    int ok;
    ok = received.size() == count;
    for (int index = 0; ok && index < count; index++) begin
      if (received[index] != (first + index) % 4096) ok = 0;
    end
    if (!ok) begin
      $error("%s: replayed %0d TLPs, expected %0d from seq %0d", name, received.size(), count, first);
      foreach (received[index]) $display("  got seq %0d", received[index]);
      errors++;
    end else begin
      $display("%s: %0d TLPs replayed in order, byte for byte", name, count);
    end
    received.delete();
  endtask

  int words_total [4097];
  int free_words;

  task automatic expect_free(int words, string name);
    if (replay_free_ptr != 15'(words * 8)) begin
      $error("%s: free pointer %0d, expected %0d", name, replay_free_ptr, 15'(words * 8));
      errors++;
    end
  endtask

  initial begin
    int next_seq;
    int acked;
    int base_words;
    int nak_cycle;

    for (int seq = 0; seq < 4096; seq++) begin
      make_tlp(seq, $urandom_range(3, 68));
    end
    // a few minimum and single-beat TLPs at the front
    for (int seq = 0; seq < 12; seq++) begin
      make_tlp(seq, 3 + (seq % 4));
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    link_state <= LINK_ACTIVE;
    repeat (2) @(negedge clk);

    // write 40 TLPs, Ack the first 10
    $display("writing 40 TLPs");
    send_range(0, 40);
    repeat (6) @(negedge clk);
    // lookup in cycle 3, the gate must see the freed space in cycle 6
    send_ack(9, 0);
    if (replay_free_ptr != 15'd0) begin
      $error("free pointer moved before cycle 6");
      errors++;
    end
    @(negedge clk);
    if (replay_free_ptr == 15'd0) begin
      $error("free pointer not moved in cycle 6");
      errors++;
    end else begin
      $display("Ack looked up in cycle 3 frees replay space for the gate in cycle 6");
    end
    repeat (3) @(negedge clk);
    base_words = 0;
    for (int seq = 0; seq <= 9; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack 9");
    if (replay_acked_seq != 12'd9) begin
      $error("acked seq %0d, expected 9", replay_acked_seq);
      errors++;
    end

    // stale Ack changes nothing
    send_ack(4, 0);
    repeat (4) @(negedge clk);
    expect_free(base_words, "stale Ack 4");

    // Nak 19: purge 10..19, replay 20..39
    $display("Nak 19");
    nak_cycle = cycle;
    first_rtx_cycle = -1;
    send_ack(19, 1);
    wait_replay_done();
    $display("first replayed beat %0d cycles after the Nak lookup", first_rtx_cycle - nak_cycle);
    expect_received(20, 20, "Nak 19");
    for (int seq = 10; seq <= 19; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Nak 19 purge");

    // replay under backpressure
    $display("Nak 25 with the packer ready 40 percent of cycles");
    ready_percent = 40;
    send_ack(25, 1);
    wait_replay_done();
    ready_percent = 100;
    expect_received(26, 14, "Nak 25 backpressure");
    for (int seq = 20; seq <= 25; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Nak 25 purge");

    // an Ack during the replay purges TLPs that have not started
    $display("Nak 25 again, then Ack 33 during the replay");
    ready_percent = 30;
    send_ack(25, 1);
    repeat (3) @(negedge clk);
    send_ack(33, 0);
    wait_replay_done();
    ready_percent = 100;
    begin
      int ok;
      ok = received.size() > 0 && received[received.size()-1] == 39;
      for (int index = 1; index < received.size(); index++) begin
        if (received[index] <= received[index-1]) ok = 0;
      end
      for (int seq = 34; seq <= 39; seq++) begin
        int found;
        found = 0;
        foreach (received[index]) if (received[index] == seq) found = 1;
        if (!found) ok = 0;
      end
      if (!ok) begin
        $error("Ack during replay: bad stream of %0d TLPs", received.size());
        errors++;
      end else begin
        $display("Ack during replay: %0d TLPs replayed, in order, ending at 39", received.size());
      end
      received.delete();
    end
    for (int seq = 26; seq <= 33; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack 33 purge");

    // back-to-back Acks: 35, then a stale 34 in the next cycle
    ack_lookup_valid <= 1'b1;
    ack_lookup_index <= 8'd35;
    @(negedge clk);
    ack_lookup_index <= 8'd34;
    ack_valid <= 1'b1;
    ack_is_nak <= 1'b0;
    ack_seq <= 12'd35;
    @(negedge clk);
    ack_lookup_valid <= 1'b0;
    ack_seq <= 12'd34;
    @(negedge clk);
    ack_valid <= 1'b0;
    repeat (4) @(negedge clk);
    if (replay_acked_seq != 12'd35) begin
      $error("back-to-back Acks left acked seq %0d, expected 35", replay_acked_seq);
      errors++;
    end else begin
      $display("back-to-back Acks 35 and 34: acked seq 35");
    end
    for (int seq = 34; seq <= 35; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "back-to-back Acks");
    for (int seq = 34; seq <= 35; seq++) base_words -= image_words(tlp_dwords[seq]);

    // Ack everything
    send_ack(39, 0);
    repeat (4) @(negedge clk);
    for (int seq = 34; seq <= 39; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack 39");
    next_seq = 40;
    acked = 39;

    // replay timer, four replays without progress, retrain on the fourth
    $display("replay timer at 200 cycles, no Ack");
    cfg_replay_timer <= 12'd200;
    idle_percent = 30;
    retrain_pulses = 0;
    replay_starts = 0;
    retrain_start = 0;
    send_range(next_seq, 30);
    idle_percent = 0;
    for (int replay = 1; replay <= 4; replay++) begin
      wait_replay_done(1000);
      expect_received(next_seq, 30, $sformatf("timer replay %0d", replay));
      if (replay_num != 2'(replay % 4)) begin
        $error("REPLAY_NUM %0d after replay %0d", replay_num, replay);
        errors++;
      end

      // The retrain request must come with the fourth start and never before it.
      if (replay_starts != replay || retrain_pulses != (replay == 4 ? 1 : 0)) begin
        $error("%0d retrain pulses and %0d replay starts after timer replay %0d", retrain_pulses,
               replay_starts, replay);
        errors++;
      end
    end
    if (retrain_pulses != 1 || retrain_start != 4) begin
      $error("retrain pulses %0d after four replays, the last with replay start %0d, expected 1 with start 4",
             retrain_pulses, retrain_start);
      errors++;
    end else begin
      $display("retrain requested once, with the start of the fourth replay");
    end
    cfg_replay_timer <= 12'd1024;
    send_ack(next_seq + 29, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 30; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack after timer replays");
    next_seq += 30;

    // a TLP still leaving the framer when the Nak arrives is replayed too
    $display("Nak while a long TLP is on the stream");
    make_tlp(next_seq, 60);
    make_tlp(next_seq + 1, 64);
    fork
      send_range(next_seq, 2);
      begin
        repeat (5) @(negedge clk);
        send_ack(next_seq - 1, 1);
      end
    join
    wait_replay_done();
    expect_received(next_seq, 2, "Nak during a TLP");
    send_ack(next_seq + 1, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 2; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack after Nak during a TLP");
    next_seq += 2;

    // a Nak while granted TLPs are still in the framer waits for them and replays them too
    $display("Nak with granted TLPs still in the framer");
    fork
      begin
        send_range(next_seq, 2, next_seq + 4);
        repeat (10) @(negedge clk);
        send_range(next_seq + 2, 3, next_seq + 4);
      end
      begin
        repeat (4) @(negedge clk);
        send_ack(next_seq - 1, 1);
      end
    join
    wait_replay_done(100);
    expect_received(next_seq, 5, "Nak before granted TLPs left the framer");
    send_ack(next_seq + 4, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 5; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack after the granted TLPs");
    next_seq += 5;

    // a Nak during a replay purges and asks for one more replay after it
    $display("Nak during a replay");
    send_range(next_seq, 20);
    repeat (6) @(negedge clk);
    ready_percent = 20;
    send_ack(next_seq - 1, 1);
    repeat (4) @(negedge clk);
    send_ack(next_seq + 4, 1);
    wait_replay_done();
    ready_percent = 100;
    begin
      int ok;
      int size;
      size = received.size();
      ok = size > 15;
      for (int index = 0; ok && index < 15; index++) begin
        if (received[size - 15 + index] != next_seq + 5 + index) ok = 0;
      end
      for (int index = 1; ok && index < size - 15; index++) begin
        if (received[index] <= received[index-1]) ok = 0;
      end
      if (ok && received[size - 16] != next_seq + 19) ok = 0;
      if (!ok) begin
        $error("Nak during a replay: bad stream of %0d TLPs", size);
        foreach (received[index]) $display("  got seq %0d", received[index]);
        errors++;
      end else begin
        $display("Nak during a replay: first replay of %0d TLPs, then %0d to %0d again", size - 15,
                 next_seq + 5, next_seq + 19);
      end
      received.delete();
    end
    send_ack(next_seq + 19, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 20; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack after Nak during a replay");
    next_seq += 20;

    // a TLP offered in the cycle of a Nak's rewind is not granted there
    $display("TLP offered to the gate in the cycle of a Nak's rewind");
    send_range(next_seq, 2);
    repeat (6) @(negedge clk);
    gate_grants = 0;
    gate_offer = 1;
    nak_cycle = cycle;
    first_rtx_cycle = -1;
    send_ack(next_seq - 1, 1);
    @(negedge clk);
    gate_offer = 0;
    if (gate_grants != 0) begin
      repeat (3) @(negedge clk);
      send_range(next_seq + 2, 1);
    end
    wait_replay_done();
    $display("rewind grant: %0d granted in the rewind cycle, first replayed beat %0d cycles after the Nak lookup",
             gate_grants, first_rtx_cycle - nak_cycle);
    if (gate_grants != 0) begin
      $error("the gate granted a TLP in the cycle of a Nak's rewind");
      errors++;
    end
    expect_received(next_seq, 2 + gate_grants, "grant in the Nak's rewind cycle");
    if (gate_grants == 0) begin
      send_range(next_seq + 2, 1);
      repeat (6) @(negedge clk);
    end
    send_ack(next_seq + 2, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 3; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack after the rewind grant");
    next_seq += 3;

    // a TLP granted in the cycle of a timer expiry is replayed too
    $display("TLP granted in the cycle of a replay timer expiry");
    cfg_replay_timer <= 12'd40;
    gate_grants = 0;
    gate_offer = 1;
    send_range(next_seq, 2);
    for (int waited = 0; gate_grants == 0 && !replay_active && waited < 200; waited++) begin
      @(negedge clk);
    end
    gate_offer = 0;
    if (gate_grants != 0) begin
      repeat (3) @(negedge clk);
      send_range(next_seq + 2, 1);
    end
    wait_replay_done();
    cfg_replay_timer <= 12'd1024;
    if (gate_grants != 1) begin
      $error("no grant in the cycle of the timer expiry");
      errors++;
    end
    expect_received(next_seq, 3, "grant in the timer expiry cycle");
    send_ack(next_seq + 2, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 3; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words, "Ack after the timer grant");
    next_seq += 3;

    // a second Nak at any point of a replay gives exactly one more replay
    $display("second Nak swept over a replay of 1 to 4 minimum TLPs");
    for (int count = 1; count <= 4; count++) begin
      int missed;
      missed = 0;
      for (int offset = 2; offset <= 24; offset++) begin
        int starts;
        for (int seq = next_seq; seq < next_seq + count; seq++) make_tlp(seq, 3);
        send_range(next_seq, count);
        repeat (6) @(negedge clk);
        starts = replay_starts;
        send_ack(next_seq - 1, 1);
        repeat (offset - 2) @(negedge clk);
        send_ack(next_seq - 1, 1);
        for (int waited = 0; replay_starts < starts + 2 && waited < 100; waited++) begin
          @(negedge clk);
        end
        wait_replay_done();
        if (replay_starts != starts + 2 || received.size() != 2 * count) begin
          $error("%0d TLPs: second Nak %0d cycles after the first gave %0d replays and %0d TLPs, expected 2 and %0d",
                 count, offset, replay_starts - starts, received.size(), 2 * count);
          errors++;
          missed++;
        end
        received.delete();
        send_ack(next_seq + count - 1, 0);
        repeat (4) @(negedge clk);
        for (int seq = next_seq; seq < next_seq + count; seq++) base_words += image_words(tlp_dwords[seq]);
        next_seq += count;
      end
      $display("%0d TLPs: second Nak 2 to 24 cycles after the first, %0d offsets without a second replay", count,
               missed);
    end
    expect_free(base_words % 4096, "Ack after the Nak sweep");

    // longest TLPs: 4-dword header and 64-dword payload, back to back
    $display("Nak before eight TLPs with 64-dword payloads");
    for (int seq = next_seq; seq < next_seq + 8; seq++) make_tlp(seq, 68);
    send_range(next_seq, 8);
    repeat (6) @(negedge clk);
    gaps = 0;
    begin
      int start_cycle;
      start_cycle = cycle;
      send_ack(next_seq - 1, 1);
      wait_replay_done();
      expect_received(next_seq, 8, "64-dword payloads");
      $display("64-dword payloads: 8 TLPs, %0d beats, %0d gaps, replay active %0d cycles", 8 * 9, gaps,
               cycle - start_cycle);
    end
    $display("Nak before the same TLPs with the packer ready 50 percent of cycles");
    ready_percent = 50;
    send_ack(next_seq - 1, 1);
    wait_replay_done();
    ready_percent = 100;
    expect_received(next_seq, 8, "64-dword payloads under backpressure");
    send_ack(next_seq + 7, 0);
    repeat (4) @(negedge clk);
    for (int seq = next_seq; seq < next_seq + 8; seq++) base_words += image_words(tlp_dwords[seq]);
    expect_free(base_words % 4096, "Ack after 64-dword payloads");
    next_seq += 8;

    // wrap the buffer and the seq map many times
    $display("wrapping the buffer: 30 rounds of 60 TLPs");
    idle_percent = 10;
    for (int round = 0; round < 30; round++) begin
      send_range(next_seq, 60);
      repeat (4) @(negedge clk);
      if (round % 5 == 4) begin
        send_ack(next_seq + 29, 1);
        wait_replay_done();
        expect_received(next_seq + 30, 30, $sformatf("round %0d Nak", round));
      end
      send_ack(next_seq + 59, 0);
      repeat (4) @(negedge clk);
      for (int seq = next_seq; seq < next_seq + 60; seq++) base_words += image_words(tlp_dwords[seq % 4096]);
      expect_free(base_words % 4096, $sformatf("round %0d Ack", round));
      next_seq += 60;
    end
    idle_percent = 0;

    // link down in the middle of a replay clears everything
    $display("link down during a replay");
    send_range(next_seq, 5);
    ready_percent = 10;
    send_ack(next_seq - 1, 1);
    repeat (5) @(negedge clk);
    if (!replay_active) begin
      $error("no replay in progress before the link went down");
      errors++;
    end
    link_state <= LINK_INACTIVE;
    granted_seq <= 12'hFFF;
    @(negedge clk);
    @(negedge clk);
    if (rtx_valid || replay_active) begin
      $error("replay stream not stopped in DL_Inactive");
      errors++;
    end
    ready_percent = 100;
    received.delete();
    current_seq = -1;
    repeat (3) @(negedge clk);
    if (replay_free_ptr != 0 || replay_acked_seq != 12'hFFF || replay_active) begin
      $error("state not cleared in DL_Inactive");
      errors++;
    end
    link_state <= LINK_ACTIVE;
    repeat (2) @(negedge clk);
    send_range(0, 8);
    repeat (6) @(negedge clk);
    send_ack(4, 1);
    wait_replay_done();
    expect_received(5, 3, "after link down");

    if (errors == 0) begin
      $display("PASS replay_tb");
    end else begin
      $display("FAIL replay_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $display("FAIL replay_tb: time-out");
    $finish;
  end

endmodule
