// Receive egress to the fabric
module dll_rx_egress #(
  parameter int HDR_DEPTH = 4,
  parameter int DATA_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  output logic                fab_rx_valid,
  input  logic [2:0]          fab_rx_ready,
  output logic [255:0]        fab_rx_data,
  output logic [1:0]          fab_rx_sop,
  output logic [1:0]          fab_rx_eop,
  output logic [3:0]          fab_rx_eop_dw,
  output logic [3:0]          fab_rx_class,
  output logic [255:0]        fab_rx_hdr,

  input  logic [2:0]          hdr_available,
  output logic [2:0]          hdr_read,
  input  logic [2:0]          hdr_read_valid,
  input  logic [2:0][127:0]   hdr_read_data,
  input  logic [2:0][6:0]     hdr_write_count,
  output logic [1:0][5:0]     stamp_index,
  input  logic [1:0][8:0]     stamp,

  input  logic [2:0][1:0]     data_available,
  input  logic [2:0][7:0]     data_unread,
  output logic [1:0]          data_read,
  output logic [1:0][1:0]     data_read_region,
  input  logic [1:0]          data_out_valid,
  input  logic [1:0][1:0]     data_out_region,
  input  logic [1:0][127:0]   data_out
);

  import dll_pkg::CLASS_P;

  localparam int HP = $clog2(HDR_DEPTH);
  localparam int DP = $clog2(DATA_DEPTH);

  // header prefetch per class, each entry tagged with its queue index
  logic [2:0][HDR_DEPTH-1:0][127:0] hdr_entry;
  logic [2:0][HDR_DEPTH-1:0][6:0] hdr_entry_index;
  logic [2:0][HDR_DEPTH-1:0][4:0] entry_units;
  logic [2:0][HDR_DEPTH-1:0][1:0] entry_last_dword;
  logic [2:0][HDR_DEPTH-1:0] hdr_load;
  logic [2:0][HP-1:0] hdr_head;
  logic [2:0][HP-1:0] hdr_tail;
  logic [2:0][HP:0] hdr_count;
  logic [2:0][HP:0] hdr_reserved;
  logic [2:0][6:0] hdr_push_index;
  logic [2:0][1:0] hdr_pop;
  logic stall;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      hdr_read[c] = !rst && !stall && hdr_available[c] && hdr_reserved[c] < (HP+1)'(HDR_DEPTH);
    end
  end

  // work out payload units and last dword as a header loads
  logic [2:0][4:0] load_units;
  logic [2:0][1:0] load_last_dword;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic has_data;
      logic [9:0] length;
      has_data = hdr_read_data[c][6];
      length = {hdr_read_data[c][17:16], hdr_read_data[c][31:24]};
      load_units[c] = has_data ? 5'((length + 10'd3) >> 2) : 5'd0;
      load_last_dword[c] = has_data ? 2'(length - 10'd1) : 2'd0;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_hdr_class
    for (genvar e = 0; e < HDR_DEPTH; e++) begin : g_entry
      logic load;
      logic gated_clk;

      assign load = hdr_read_valid[c] && hdr_tail[c] == HP'(e);

      dll_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [127:0] hdr;
      logic [6:0] index;
      logic [4:0] units;
      logic [1:0] last_dword;

      always_ff @(posedge gated_clk) begin
        hdr <= hdr_read_data[c];
        index <= hdr_push_index[c];
        units <= load_units[c];
        last_dword <= load_last_dword[c];
      end

      assign hdr_entry[c][e] = hdr;
      assign hdr_entry_index[c][e] = index;
      assign entry_units[c][e] = units;
      assign entry_last_dword[c][e] = last_dword;
      assign hdr_load[c][e] = load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_head <= '0;
      hdr_tail <= '0;
      hdr_count <= '0;
      hdr_reserved <= '0;
      hdr_push_index <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        hdr_tail[c] <= hdr_tail[c] + HP'(hdr_read_valid[c]);
        hdr_push_index[c] <= hdr_push_index[c] + 7'(hdr_read_valid[c]);
        hdr_head[c] <= hdr_head[c] + HP'(hdr_pop[c]);
        hdr_count[c] <= hdr_count[c] + (HP+1)'(hdr_read_valid[c]) - (HP+1)'(hdr_pop[c]);
        hdr_reserved[c] <= hdr_reserved[c] + (HP+1)'(hdr_read[c]) - (HP+1)'(hdr_pop[c]);
      end
    end
  end

  // register the head entry fields
  // Both possible heads of the next cycle are looked up ahead of the pop, which then only selects.
  // The units check uses the unit count of the last cycle, like units_ready itself.
  logic [2:0][4:0] head_units;
  logic [2:0][1:0] head_last_dword;
  logic [2:0] head_units_ok;
  logic [2:0][8:0] units_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_units <= '0;
      head_last_dword <= '0;
      head_units_ok <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic [1:0][HP-1:0] slot;
        logic [1:0][4:0] units;
        logic [1:0][1:0] last_dword;
        logic [1:0] units_ok;
        for (int k = 0; k < 2; k++) begin
          slot[k] = hdr_head[c] + HP'(k);
          if (hdr_read_valid[c] && hdr_tail[c] == slot[k]) begin
            units[k] = load_units[c];
            last_dword[k] = load_last_dword[c];
          end else begin
            units[k] = entry_units[c][slot[k]];
            last_dword[k] = entry_last_dword[c][slot[k]];
          end
          units_ok[k] = units_ready[c] >= 9'(units[k]);
        end
        head_units[c] <= hdr_pop[c][0] ? units[1] : units[0];
        head_last_dword[c] <= hdr_pop[c][0] ? last_dword[1] : last_dword[0];
        head_units_ok[c] <= hdr_pop[c][0] ? units_ok[1] : units_ok[0];
      end
    end
  end

  // release walkers: an entry may go once the posted start count reaches its stamp
  // The stamp of the walker's entry is read a cycle ahead into a register. The read port then looks
  // at the next entry, or again at the same one while its stamp is not yet valid.
  logic [8:0] posted_sent;
  logic [1:0][6:0] release_count;
  logic [1:0] release_step;
  logic [1:0][8:0] stamp_held;
  logic [1:0] stamp_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [8:0] distance;
      distance = stamp_held[k] - posted_sent;
      stamp_index[k] = stamp_valid[k] ? release_count[k][5:0] + 6'd1 : release_count[k][5:0];
      release_step[k] = stamp_valid[k] && (distance == 9'd0 || distance[8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
      stamp_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        release_count[k] <= release_count[k] + 7'(release_step[k]);
        if (!stamp_valid[k]) begin
          stamp_valid[k] <= release_count[k] != hdr_write_count[k+1];
        end else if (release_step[k]) begin
          stamp_valid[k] <= release_count[k] + 7'd1 != hdr_write_count[k+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!stamp_valid[k] || release_step[k]) stamp_held[k] <= stamp[k];
    end
  end

  // data prefetch per region, fed from both halves
  logic [2:0][DATA_DEPTH-1:0][127:0] data_entry;
  logic [2:0][DP-1:0] data_head;
  logic [2:0][DP-1:0] data_tail;
  logic [2:0][DP:0] data_count;
  logic [2:0][DP:0] data_reserved;
  logic [2:0] push_half;
  logic [2:0] read_half;
  logic [2:0][1:0] data_pop;
  logic [2:0][1:0] data_push;
  logic [2:0][1:0][127:0] push_data;

  // two units of one region arrive together in region order
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [1:0] arriving;
      for (int h = 0; h < 2; h++) begin
        arriving[h] = data_out_valid[h] && data_out_region[h] == 2'(r);
      end
      data_push[r] = 2'(arriving[0]) + 2'(arriving[1]);
      if (arriving == 2'b11) begin
        push_data[r][0] = data_out[push_half[r]];
        push_data[r][1] = data_out[~push_half[r]];
      end else begin
        push_data[r][0] = arriving[1] ? data_out[1] : data_out[0];
        push_data[r][1] = data_out[1];
      end
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_data_region
    for (genvar e = 0; e < DATA_DEPTH; e++) begin : g_entry
      logic load;
      logic second;
      logic gated_clk;

      assign second = data_tail[r] + DP'(1) == DP'(e);
      assign load = (data_push[r] != 2'd0 && data_tail[r] == DP'(e)) || (data_push[r] == 2'd2 && second);

      dll_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [127:0] unit;

      always_ff @(posedge gated_clk) begin
        unit <= second ? push_data[r][1] : push_data[r][0];
      end

      assign data_entry[r][e] = unit;
    end
  end

  // four-entry views of the per-class arrays, so that a 2-bit class index never reads past the end
  logic [3:0][DATA_DEPTH-1:0][127:0] data_view;
  logic [3:0][DP-1:0] data_head_view;
  logic [3:0][DP:0] data_count_view;
  logic [3:0] read_half_view;

  assign data_view[2:0] = data_entry;
  assign data_view[3] = '0;
  assign data_head_view = {DP'(0), data_head};
  assign data_count_view = {(DP+1)'(0), data_count};
  assign read_half_view = {1'b0, read_half};

  // arbitrate the two read ports, the open TLP's region first
  logic open_active;
  logic [1:0] open_class;
  logic [1:0][1:0] read_region;
  logic [1:0] read_grant;
  logic [2:0][1:0] read_units;

  always_comb begin
    logic [3:0] first_request;
    logic [3:0] second_request;
    logic [3:0] first_granted;
    logic [1:0] base;
    logic [2:0][1:0] order;
    base = open_active ? open_class : CLASS_P;
    for (int i = 0; i < 3; i++) begin
      order[i] = 2'((int'(base) + i) % 3);
    end
    for (int r = 0; r < 3; r++) begin
      first_request[r] = !stall && data_available[r][read_half[r]] && data_reserved[r] < (DP+1)'(DATA_DEPTH);
      second_request[r] = !stall && data_available[r][~read_half[r]] && data_reserved[r] + (DP+1)'(1) < (DP+1)'(DATA_DEPTH);
    end
    first_request[3] = 1'b0;
    second_request[3] = 1'b0;
    read_grant = '0;
    read_region = '0;
    first_granted = '0;
    read_units = '0;
    for (int i = 0; i < 3; i++) begin
      logic [1:0] r;
      r = order[i];
      if (first_request[r] && !read_grant[read_half_view[r]]) begin
        read_grant[read_half_view[r]] = 1'b1;
        read_region[read_half_view[r]] = r;
        first_granted[r] = 1'b1;
        for (int k = 0; k < 3; k++) begin
          if (r == 2'(k)) read_units[k] = 2'd1;
        end
      end
    end
    for (int i = 0; i < 3; i++) begin
      logic [1:0] r;
      r = order[i];
      if (first_granted[r] && second_request[r] && !read_grant[~read_half_view[r]]) begin
        read_grant[~read_half_view[r]] = 1'b1;
        read_region[~read_half_view[r]] = r;
        for (int k = 0; k < 3; k++) begin
          if (r == 2'(k)) read_units[k] = 2'd2;
        end
      end
    end
  end

  assign data_read = rst ? 2'b00 : read_grant;
  assign data_read_region = read_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_head <= '0;
      data_tail <= '0;
      data_count <= '0;
      data_reserved <= '0;
      push_half <= '0;
      read_half <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        data_tail[r] <= data_tail[r] + DP'(data_push[r]);
        data_head[r] <= data_head[r] + DP'(data_pop[r]);
        data_count[r] <= data_count[r] + (DP+1)'(data_push[r]) - (DP+1)'(data_pop[r]);
        data_reserved[r] <= data_reserved[r] + (DP+1)'(read_units[r]) - (DP+1)'(data_pop[r]);
        push_half[r] <= push_half[r] ^ data_push[r][0];
        read_half[r] <= read_half[r] ^ read_units[r][0];
      end
    end
  end

  // units a region can still supply
  // The unread count is a cycle old, so the reads started last cycle are taken off to avoid counting them twice.
  logic [2:0][1:0] read_units_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_units_last <= '0;
    end else begin
      read_units_last <= read_units;
    end
  end

  // Held one cycle off the beat decision. It can then overstate by the units popped in the last
  // cycle, which at worst starts a TLP early and leaves a gap beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      units_ready <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        units_ready[r] <= {1'b0, data_unread[r]} + 9'(data_reserved[r]) - 9'(read_units_last[r]);
      end
    end
  end

  // sample the fabric's readies at the port
  logic [2:0] ready_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_sampled <= '0;
    end else begin
      ready_sampled <= fab_rx_ready;
    end
  end

  // entries behind the release walker may leave
  // The walker can be ahead by the 64 queued entries plus the prefetched ones, so the window is that wide.
  // The bit is held once set, and an entry that has just loaded waits one cycle for it.
  logic [1:0][HDR_DEPTH-1:0] released_held;
  logic [2:0][HDR_DEPTH-1:0] entry_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      released_held <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int e = 0; e < HDR_DEPTH; e++) begin
          logic [6:0] ahead;
          ahead = release_count[k] - hdr_entry_index[k+1][e];
          if (hdr_load[k+1][e]) begin
            released_held[k][e] <= 1'b0;
          end else if (ahead != 7'd0 && ahead <= 7'(64 + HDR_DEPTH)) begin
            released_held[k][e] <= 1'b1;
          end
        end
      end
    end
  end

  assign entry_released[0] = '1;
  assign entry_released[2:1] = released_held;

  // build the next beat
  logic [4:0] open_units;
  logic [1:0] open_last_dword;
  logic [1:0] priority_first;
  logic beat_valid;
  logic [1:0] beat_sop;
  logic [1:0] beat_eop;
  logic [1:0][1:0] beat_eop_dw;
  logic [1:0][1:0] beat_class;
  logic [1:0][1:0] hdr_select_class;
  logic [1:0][HP-1:0] hdr_select_slot;
  logic [1:0] data_select;
  logic [1:0][1:0] data_select_region;
  logic [1:0][DP-1:0] data_select_slot;
  logic next_open_active;
  logic [1:0] next_open_class;
  logic [4:0] next_open_units;
  logic [1:0] next_open_last_dword;
  logic [1:0] next_priority;

  // four-entry views for a 2-bit class index
  logic [3:0][HDR_DEPTH-1:0][127:0] hdr_view;
  logic [3:0][HP-1:0] hdr_head_view;
  logic [3:0][4:0] units_view;
  logic [3:0][1:0] last_view;

  assign hdr_view[2:0] = hdr_entry;
  assign hdr_view[3] = '0;
  assign hdr_head_view = {HP'(0), hdr_head};
  assign units_view[2:0] = head_units;
  assign units_view[3] = '0;
  assign last_view[2:0] = head_last_dword;
  assign last_view[3] = '0;

  // eligibility of a start in segment 1, from the head entries alone
  logic [3:0] second_eligible;

  always_comb begin
    second_eligible[3] = 1'b0;
    for (int c = 0; c < 3; c++) begin
      second_eligible[c] = hdr_count[c] != '0 && ready_sampled[c]
                           && entry_released[c][hdr_head[c]]
                           && (head_units[c] == 5'd0 || data_count[c] != '0)
                           && head_units_ok[c];
    end
  end

  always_comb begin
    logic seg1_free;
    logic [2:0][1:0] used;
    logic [2:0][1:0] popped;
    logic [3:0] eligible;
    logic chosen;
    logic [1:0] pick;
    logic [4:0] units;
    logic [HP-1:0] slot;
    logic [4:0] need;
    logic [1:0] candidate;
    logic first_used;
    logic [1:0] first_class;
    first_used = 1'b0;
    first_class = '0;
    eligible = '0;
    chosen = 1'b0;
    slot = '0;
    need = '0;
    candidate = '0;
    beat_valid = 1'b0;
    beat_sop = '0;
    beat_eop = '0;
    beat_eop_dw = '0;
    beat_class = '0;
    hdr_select_class = '0;
    hdr_select_slot = '0;
    data_select = '0;
    data_select_region = '0;
    data_select_slot = '0;
    used = '0;
    popped = '0;
    seg1_free = 1'b0;
    next_open_active = open_active;
    next_open_class = open_class;
    next_open_units = open_units;
    next_open_last_dword = open_last_dword;
    next_priority = priority_first;
    pick = '0;
    units = '0;

    // continue the open TLP from dword 0
    if (open_active) begin
      if ({1'b0, data_count_view[open_class]} >= ((open_units >= 5'd2) ? (DP+2)'(2) : (DP+2)'(1))) begin
        beat_valid = 1'b1;
        first_used = 1'b1;
        first_class = open_class;
        data_select[0] = 1'b1;
        data_select_region[0] = open_class;
        data_select_slot[0] = data_head_view[open_class];
        for (int k = 0; k < 3; k++) begin
          if (open_class == 2'(k)) used[k] = 2'd1;
        end
        if (open_units == 5'd1) begin
          beat_eop[0] = 1'b1;
          beat_eop_dw[0] = open_last_dword;
          next_open_active = 1'b0;
          seg1_free = 1'b1;
        end else begin
          data_select[1] = 1'b1;
          data_select_region[1] = open_class;
          data_select_slot[1] = data_head_view[open_class] + DP'(1);
          for (int k = 0; k < 3; k++) begin
            if (open_class == 2'(k)) used[k] = 2'd2;
          end
          next_open_units = open_units - 5'd2;
          if (open_units == 5'd2) begin
            beat_eop[1] = 1'b1;
            beat_eop_dw[1] = open_last_dword;
            next_open_active = 1'b0;
          end
        end
      end
    end else begin
      // start in segment 0
      for (int c = 0; c < 3; c++) begin
        slot = hdr_head[c];
        need = head_units[c];
        eligible[c] = hdr_count[c] != '0 && ready_sampled[c]
                      && entry_released[c][slot]
                      && {1'b0, data_count[c]} >= ((need >= 5'd2) ? (DP+2)'(2) : (DP+2)'(need))
                      && head_units_ok[c];
      end
      chosen = 1'b0;
      for (int i = 0; i < 3; i++) begin
        candidate = 2'((int'(priority_first) + i) % 3);
        if (eligible[candidate] && !chosen) begin
          chosen = 1'b1;
          pick = candidate;
        end
      end
      seg1_free = 1'b1;
      if (chosen) begin
        units = units_view[pick];
        beat_valid = 1'b1;
        first_used = 1'b1;
        first_class = pick;
        beat_sop[0] = 1'b1;
        beat_class[0] = pick;
        hdr_select_class[0] = pick;
        hdr_select_slot[0] = hdr_head_view[pick];
        for (int k = 0; k < 3; k++) begin
          if (pick == 2'(k)) popped[k] = 2'd1;
        end
        next_priority = (pick == 2'd2) ? 2'd0 : pick + 2'd1;
        data_select[0] = units != 5'd0;
        data_select_region[0] = pick;
        data_select_slot[0] = data_head_view[pick];
        data_select[1] = units >= 5'd2;
        data_select_region[1] = pick;
        data_select_slot[1] = data_head_view[pick] + DP'(1);
        if (units <= 5'd1) begin
          beat_eop[0] = 1'b1;
          beat_eop_dw[0] = last_view[pick];
          for (int k = 0; k < 3; k++) begin
            if (pick == 2'(k)) used[k] = 2'(units);
          end
        end else begin
          seg1_free = 1'b0;
          for (int k = 0; k < 3; k++) begin
            if (pick == 2'(k)) used[k] = 2'd2;
          end
          if (units == 5'd2) begin
            beat_eop[1] = 1'b1;
            beat_eop_dw[1] = last_view[pick];
          end else begin
            next_open_active = 1'b1;
            next_open_class = pick;
            next_open_units = units - 5'd2;
            next_open_last_dword = last_view[pick];
          end
        end
      end
    end

    // start in segment 1 behind a TLP that ended in segment 0
    // Only a class other than segment 0's may start here, so its eligibility does not wait for segment 0.
    if (seg1_free) begin
      chosen = 1'b0;
      for (int i = 0; i < 3; i++) begin
        candidate = 2'((int'(next_priority) + i) % 3);
        if (second_eligible[candidate] && !(first_used && candidate == first_class) && !chosen) begin
          chosen = 1'b1;
          pick = candidate;
        end
      end
      if (chosen) begin
        slot = hdr_head_view[pick];
        units = units_view[pick];
        beat_valid = 1'b1;
        beat_sop[1] = 1'b1;
        beat_class[1] = pick;
        hdr_select_class[1] = pick;
        hdr_select_slot[1] = slot;
        for (int k = 0; k < 3; k++) begin
          if (pick == 2'(k)) popped[k] = 2'd1;
        end
        next_priority = (pick == 2'd2) ? 2'd0 : pick + 2'd1;
        data_select[1] = units != 5'd0;
        data_select_region[1] = pick;
        data_select_slot[1] = data_head_view[pick];
        if (units <= 5'd1) begin
          beat_eop[1] = 1'b1;
          beat_eop_dw[1] = last_view[pick];
          for (int k = 0; k < 3; k++) begin
            if (pick == 2'(k)) used[k] = 2'(units);
          end
        end else begin
          for (int k = 0; k < 3; k++) begin
            if (pick == 2'(k)) used[k] = 2'd1;
          end
          next_open_active = 1'b1;
          next_open_class = pick;
          next_open_units = units - 5'd1;
          next_open_last_dword = last_view[pick];
        end
      end
    end

    hdr_pop = stall ? '0 : popped;
    data_pop = stall ? '0 : used;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_active <= 1'b0;
      open_class <= '0;
      open_units <= '0;
      open_last_dword <= '0;
      priority_first <= '0;
      posted_sent <= '0;
    end else if (!stall) begin
      open_active <= next_open_active;
      open_class <= next_open_class;
      open_units <= next_open_units;
      open_last_dword <= next_open_last_dword;
      priority_first <= next_priority;
      posted_sent <= posted_sent + 9'(beat_sop[0] && beat_class[0] == CLASS_P) + 9'(beat_sop[1] && beat_class[1] == CLASS_P);
    end
  end

  // register the beat's control and its entry selects
  // The header and data are muxed one cycle later from the prefetch entries. A popped entry is not
  // refilled for at least two cycles, because a new read only starts after the pop.
  logic beat_valid_held;
  logic [1:0] beat_sop_held;
  logic [1:0] beat_eop_held;
  logic [1:0][1:0] beat_eop_dw_held;
  logic [1:0][1:0] beat_class_held;
  logic [1:0][1:0] hdr_select_class_held;
  logic [1:0][HP-1:0] hdr_select_slot_held;
  logic [1:0] data_select_held;
  logic [1:0][1:0] data_select_region_held;
  logic [1:0][DP-1:0] data_select_slot_held;

  always_ff @(posedge clk) begin
    if (!stall) begin
      beat_eop_dw_held <= beat_eop_dw;
      beat_class_held <= beat_class;
      hdr_select_class_held <= hdr_select_class;
      hdr_select_slot_held <= hdr_select_slot;
      data_select_region_held <= data_select_region;
      data_select_slot_held <= data_select_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_held <= 1'b0;
      beat_sop_held <= '0;
      beat_eop_held <= '0;
      data_select_held <= '0;
    end else if (!stall) begin
      beat_valid_held <= beat_valid;
      beat_sop_held <= beat_sop;
      beat_eop_held <= beat_eop;
      data_select_held <= data_select;
    end
  end

  // hold a start whose ready fell
  // A start leaves only if its class was ready at the last edge, one cycle later than the decision
  // saw. A held beat stops the decision and the prefetch reads, so that its entries are not refilled.
  always_comb begin
    logic [3:0] ready_view;
    ready_view = {1'b0, ready_sampled};
    stall = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (beat_sop_held[i] && !ready_view[beat_class_held[i]]) stall = 1'b1;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      fab_rx_hdr[128*i +: 128] <= beat_sop_held[i] ? hdr_view[hdr_select_class_held[i]][hdr_select_slot_held[i]] : '0;
      fab_rx_data[128*i +: 128] <= data_select_held[i] ? data_view[data_select_region_held[i]][data_select_slot_held[i]] : '0;
    end
    fab_rx_class <= beat_class_held;
    fab_rx_eop_dw <= beat_eop_dw_held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_valid <= 1'b0;
      fab_rx_sop <= '0;
      fab_rx_eop <= '0;
    end else begin
      fab_rx_valid <= beat_valid_held && !stall;
      fab_rx_sop <= stall ? 2'b00 : beat_sop_held;
      fab_rx_eop <= stall ? 2'b00 : beat_eop_held;
    end
  end

endmodule
