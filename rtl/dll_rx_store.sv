// Receive store and header staging
module dll_rx_store #(
  parameter int MAX_STARTS = 2,
  parameter int STAGING_ENTRIES = 32,
  localparam int SLOTS = MAX_STARTS + 1,
  localparam int UNITS = 3 * SLOTS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [SLOTS-1:0]        tlp_valid,
  input  logic [SLOTS-1:0]        tlp_first,
  input  logic [SLOTS-1:0]        tlp_last,
  input  logic [SLOTS-1:0][2:0]   tlp_low,
  input  logic [SLOTS-1:0][2:0]   tlp_high,
  input  logic [SLOTS-1:0][1:0]   tlp_class,
  input  logic [SLOTS-1:0]        tlp_cfg,
  input  logic [SLOTS-1:0][127:0] tlp_hdr,
  input  logic [SLOTS-1:0][5:0]   tlp_payload_start,
  input  logic [7:0][31:0]        tlp_data,
  input  logic                    tlp_abort,
  input  logic [SLOTS-1:0]        tlp_accept,
  input  logic [SLOTS-1:0]        tlp_expected,
  output logic [SLOTS-1:0]        tlp_fits,

  output logic [1:0]              staging_release,
  output logic                    cfg_release,

  output logic [UNITS-1:0]        unit_valid,
  output logic [UNITS-1:0][1:0]   unit_region,
  output logic [UNITS-1:0]        unit_half,
  output logic [UNITS-1:0][6:0]   unit_address,
  output logic [UNITS-1:0][127:0] unit_data,
  output logic [2:0][7:0]         commit_units,

  output logic [2:0]              hdr_write,
  output logic [2:0][127:0]       hdr_write_data,
  output logic [2:0][8:0]         hdr_write_stamp,
  input  logic [2:0][6:0]         hdr_count,
  input  logic                    queues_empty,
  input  logic [2:0][1:0][6:0]    data_read_seen,

  output logic                    cfg_msg_valid,
  input  logic                    cfg_msg_ready,
  output logic [127:0]            cfg_msg_hdr,
  output logic [31:0]             cfg_msg_data,

  output logic                    rx_queues_empty
);

  import dll_pkg::CLASS_P;
  import dll_pkg::CLASS_NP;

  // cut payloads into 4-dword units, three dwords of the previous block lead in
  // A unit is cut only if it starts before the payload end that Length gives, so neither a digest
  // nor the blocks after a lost END reach the data queue.
  logic [2:0][31:0] tail;
  logic [SLOTS-1:0][2:0] cut_valid;
  logic [SLOTS-1:0][2:0][127:0] cut_data;
  logic [SLOTS-1:0][9:0] slot_length;
  logic [8:0] open_left;

  always_ff @(posedge clk) begin
    tail <= tlp_data[7:5];
  end

  always_comb begin
    logic [15:0][31:0] extended;
    extended = {160'd0, tlp_data, tail};
    for (int s = 0; s < SLOTS; s++) begin
      logic signed [5:0] start;
      logic signed [5:0] phase;
      logic [1:0] ahead;
      start = $signed(tlp_payload_start[s]);
      phase = (start[1:0] == 2'd0) ? 6'sd4 : $signed({4'd0, start[1:0]});
      slot_length[s] = tlp_hdr[s][6] ? {tlp_hdr[s][17:16], tlp_hdr[s][31:24]} : 10'd0;
      ahead = '0;
      for (int c = 0; c < 3; c++) begin
        logic signed [5:0] first_dword;
        logic signed [5:0] last_dword;
        logic signed [5:0] low;
        logic signed [5:0] high;
        logic signed [5:0] offset_dwords;
        logic [1:0] offset;
        logic in_payload;
        first_dword = phase - 6'sd4 + 6'(4 * c);
        last_dword = first_dword + 6'sd3;
        low = $signed({3'd0, tlp_low[s]});
        high = $signed({3'd0, tlp_high[s]});
        if (tlp_last[s] && high < last_dword) begin
          last_dword = high;
        end
        // bound the unit by Length, or by the units left to the open TLP
        offset_dwords = first_dword - start;
        if (tlp_first[s]) begin
          in_payload = {4'd0, offset_dwords} < slot_length[s];
        end else begin
          in_payload = 9'(ahead) < open_left;
        end
        cut_valid[s][c] = tlp_valid[s] && first_dword >= start && last_dword >= low
                          && last_dword <= high && first_dword <= last_dword && in_payload;
        if (first_dword >= start) ahead = ahead + 2'd1;
        // unit c starts 4c to 4c+3 dwords into the extended word, so each dword is a 4-way select
        offset = (start[1:0] == 2'd0) ? 2'd3 : start[1:0] - 2'd1;
        for (int m = 0; m < 4; m++) begin
          cut_data[s][c][32*m +: 32] = extended[4 * c + m + int'(offset)];
        end
      end
    end
  end

  // count the units that each TLP may still store
  // A TLP that ends with fewer dwords than Length still takes every unit of its Length, because the
  // egress reads that many. The units that no dword reached are padding and are left unwritten.
  logic [SLOTS-1:0][8:0] slot_need;
  logic [SLOTS-1:0][1:0] cut_units;
  logic [SLOTS-1:0][8:0] slot_left;
  logic [SLOTS-1:0][4:0] slot_pad;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_need[s] = 9'((11'(slot_length[s]) + 11'd3) >> 2);
      cut_units[s] = 2'(cut_valid[s][0]) + 2'(cut_valid[s][1]) + 2'(cut_valid[s][2]);
      slot_left[s] = tlp_first[s] ? slot_need[s] : open_left;
      slot_pad[s] = tlp_last[s] ? 5'(slot_left[s] - 9'(cut_units[s])) : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_left <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (tlp_valid[s] && !tlp_last[s]) open_left <= slot_left[s] - 9'(cut_units[s]);
      end
    end
  end

  // commit stage registers
  logic [SLOTS-1:0] held_valid;
  logic [SLOTS-1:0] held_first;
  logic [SLOTS-1:0] held_last;
  logic [SLOTS-1:0][1:0] held_class;
  logic [SLOTS-1:0] held_cfg;
  logic [SLOTS-1:0][127:0] held_hdr;
  logic [SLOTS-1:0][2:0] held_unit_valid;
  logic [SLOTS-1:0][2:0][127:0] held_unit_data;
  logic [SLOTS-1:0][4:0] held_pad;
  logic [SLOTS-1:0] held_fits;
  logic [SLOTS-1:0] slot_fits;
  logic open_fits;
  logic held_abort;

  always_ff @(posedge clk) begin
    held_first <= tlp_first;
    held_fits <= slot_fits;
    held_last <= tlp_last;
    held_class <= tlp_class;
    held_cfg <= tlp_cfg;
    held_hdr <= tlp_hdr;
    held_unit_data <= cut_data;
    held_pad <= slot_pad;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      held_unit_valid <= '0;
      held_abort <= 1'b0;
    end else begin
      held_valid <= tlp_valid;
      held_unit_valid <= cut_valid;
      held_abort <= tlp_abort;
    end
  end

  // fate of each piece
  logic [SLOTS-1:0] ends_accepted;
  logic [SLOTS-1:0] ends_dropped;
  logic [SLOTS-1:0] stays_open;
  logic [SLOTS-1:0][2:0] keep_unit;
  logic open_active;
  logic [1:0] open_class;
  logic rollback;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ends_accepted[s] = held_valid[s] & held_last[s] & tlp_accept[s];
      ends_dropped[s] = held_valid[s] & held_last[s] & ~tlp_accept[s];
      stays_open[s] = held_valid[s] & ~held_last[s];
      for (int c = 0; c < 3; c++) begin
        keep_unit[s][c] = held_unit_valid[s][c] & held_valid[s] & ~held_cfg[s] & held_fits[s] & ~ends_dropped[s];
      end
    end
    rollback = open_active & (held_abort | |(held_valid & ~held_first & ends_dropped));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_active <= 1'b0;
      open_class <= CLASS_P;
    end else begin
      open_active <= |stays_open;
      for (int s = 0; s < SLOTS; s++) begin
        if (stays_open[s]) open_class <= held_class[s];
      end
    end
  end

  // region unit pointers, speculative and committed
  function automatic logic [7:0] region_wrap(input logic [1:0] region, input logic [8:0] value);
    if (region == CLASS_P && value >= 9'd192) return 8'(value - 9'd192);
    if (region == CLASS_NP) return {2'd0, value[5:0]};
    return value[7:0];
  endfunction

  function automatic logic [6:0] half_address(input logic [1:0] region, input logic [6:0] index);
    case (region)
      CLASS_P: return (index >= 7'd48) ? index - 7'd48 : index;
      CLASS_NP: return 7'd48 + {3'd0, index[3:0]};
      default: return 7'd64 + {1'b0, index[5:0]};
    endcase
  endfunction

  logic [2:0][7:0] spec_units;
  logic [2:0][7:0] spec_next;
  logic [2:0][7:0] commit_next;

  // rank of every kept unit within its region, counted in parallel
  logic [UNITS-1:0] lane_keep;
  logic [UNITS-1:0][1:0] lane_region;
  logic [UNITS-1:0][5:0] lane_rank;
  logic [3:0][5:0] region_count;
  logic [3:0][5:0] region_open_count;
  logic [2:0] commit_region;

  // Units of one slot share its region and fate, so a rank is the slot's own offset plus the
  // kept units and padding of earlier slots in the region. The slot counts do not wait for the verdict.
  logic [SLOTS-1:0] slot_kept;
  logic [SLOTS-1:0][5:0] slot_units;
  logic [UNITS-1:0][1:0] lane_offset;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      slot_kept[t] = held_valid[t] & ~held_cfg[t] & held_fits[t] & ~ends_dropped[t];
      slot_units[t] = 6'(held_unit_valid[t][0]) + 6'(held_unit_valid[t][1]) + 6'(held_unit_valid[t][2]) + 6'(held_pad[t]);
    end
    for (int l = 0; l < UNITS; l++) begin
      lane_keep[l] = keep_unit[l/3][l%3];
      lane_region[l] = held_class[l/3];
      lane_offset[l] = '0;
      for (int c = 0; c < l % 3; c++) begin
        lane_offset[l] = lane_offset[l] + 2'(held_unit_valid[l/3][c]);
      end
    end
    for (int l = 0; l < UNITS; l++) begin
      lane_rank[l] = 6'(lane_offset[l]);
      for (int t = 0; t < l / 3; t++) begin
        if (slot_kept[t] && held_class[t] == held_class[l/3]) lane_rank[l] = lane_rank[l] + slot_units[t];
      end
    end
    for (int r = 0; r < 4; r++) begin
      region_count[r] = '0;
      region_open_count[r] = '0;
      for (int t = 0; t < SLOTS; t++) begin
        if (slot_kept[t] && held_class[t] == 2'(r)) begin
          region_count[r] = region_count[r] + slot_units[t];
          if (stays_open[t]) region_open_count[r] = region_open_count[r] + slot_units[t];
        end
      end
    end
    for (int r = 0; r < 3; r++) begin
      commit_region[r] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (ends_accepted[s] && !held_cfg[s] && held_class[s] == 2'(r)) commit_region[r] = 1'b1;
      end
    end
  end

  // unit addresses and the next pointers
  always_comb begin
    logic [3:0][7:0] base;
    base[3] = '0;
    for (int r = 0; r < 3; r++) begin
      base[r] = (rollback && open_class == 2'(r)) ? commit_units[r] : spec_units[r];
    end
    for (int l = 0; l < UNITS; l++) begin
      logic [7:0] position;
      position = region_wrap(lane_region[l], {1'b0, base[lane_region[l]]} + {3'd0, lane_rank[l]});
      unit_valid[l] = lane_keep[l];
      unit_region[l] = lane_region[l];
      unit_half[l] = position[0];
      unit_address[l] = half_address(lane_region[l], position[7:1]);
      unit_data[l] = held_unit_data[l/3][l%3];
    end
    for (int r = 0; r < 3; r++) begin
      spec_next[r] = region_wrap(2'(r), {1'b0, base[r]} + {3'd0, region_count[r]});
      if (commit_region[r]) begin
        commit_next[r] = region_wrap(2'(r), {1'b0, base[r]} + {3'd0, region_count[r] - region_open_count[r]});
      end else begin
        commit_next[r] = commit_units[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_units <= '0;
      commit_units <= '0;
    end else begin
      spec_units <= spec_next;
      commit_units <= commit_next;
    end
  end

  // find the first unit of each region that may not be written
  // That is the oldest unread unit plus the region size. The two half pointers are synchronized
  // apart and can be seen a step out of order, so the older of their two positions is taken.
  localparam logic [2:0][7:0] REGION_UNITS = {8'd128, 8'd32, 8'd96};

  function automatic logic [6:0] half_ahead(input logic [1:0] region, input logic [6:0] later,
                                            input logic [6:0] earlier);
    logic [6:0] difference;
    difference = later - earlier;
    case (region)
      CLASS_P: return (later >= earlier) ? difference : difference + 7'd96;
      CLASS_NP: return {2'd0, difference[4:0]};
      default: return difference;
    endcase
  endfunction

  logic [2:0][7:0] write_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_limit <= REGION_UNITS;
    end else begin
      for (int r = 0; r < 3; r++) begin
        logic [6:0] ahead;
        logic [7:0] oldest;
        ahead = half_ahead(2'(r), data_read_seen[r][0], data_read_seen[r][1]);
        if (ahead == 7'd0) begin
          oldest = {data_read_seen[r][1], 1'b0};
        end else if ({ahead, 1'b0} < REGION_UNITS[r]) begin
          oldest = {data_read_seen[r][1], 1'b1};
        end else begin
          oldest = {data_read_seen[r][0], 1'b0};
        end
        write_limit[r] <= region_wrap(2'(r), {1'b0, oldest} + {1'b0, REGION_UNITS[r]});
      end
    end
  end

  // count the free units of each region for the next cycle's pieces
  // A TLP in this stage reserves every unit that its Length still allows, and the units and padding of
  // the commit stage count whether kept or not. The room is therefore never overstated, and an open
  // TLP needs no room in the cycles after its first piece. A TLP refused at its first piece takes no
  // room, because its units are never written. A duplicate is refused there so that it cannot crowd
  // out a new TLP right behind it, since the partner spent no credit on it.
  logic [2:0][7:0] region_room;
  logic [2:0][7:0] room_next;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [10:0] taken;
      logic [7:0] free;
      taken = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (held_valid[s] && held_fits[s] && !held_cfg[s] && held_class[s] == 2'(r)) taken = taken + 11'(slot_units[s]);
        if (tlp_valid[s] && (tlp_first[s] ? tlp_expected[s] : open_fits) && !tlp_cfg[s] && tlp_class[s] == 2'(r)) begin
          taken = taken + 11'(tlp_first[s] ? slot_need[s] : open_left);
        end
      end
      free = region_wrap(2'(r), {1'b0, write_limit[r]} + {REGION_UNITS[r], 1'b0} - {1'b0, spec_units[r]});
      room_next[r] = (taken >= 11'(free)) ? 8'd0 : free - taken[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_room <= REGION_UNITS;
    end else begin
      region_room <= room_next;
    end
  end

  // decide at its first piece whether a TLP fits its region
  // A TLP that ends in its first block goes to the sequence check in the same cycle, so its check
  // is a short one on flops. Such a TLP takes at most 2 units (Length up to 8), and only TLPs that
  // also end in the block can start earlier in it, so it adds their units to its own. A longer TLP
  // also counts the earlier starts of its block, and the verdict is held for its last piece. The
  // egress counts a TLP's units in five bits, so a Length above 124 dwords never fits. A TLP whose
  // sequence number cannot be accepted never fits either, and the sequence check ignores the verdict
  // for it.
  logic [SLOTS-1:0] fits_now;
  logic [SLOTS-1:0] fits_whole;
  logic [SLOTS-1:0][1:0] short_need;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      short_need[s] = (slot_length[s] == 10'd0) ? 2'd0 : (slot_length[s] <= 10'd4) ? 2'd1 : 2'd2;
    end
    for (int s = 0; s < SLOTS; s++) begin
      logic [10:0] earlier;
      logic [3:0] earlier_short;
      logic [7:0] room;
      earlier = '0;
      earlier_short = '0;
      for (int t = 0; t < s; t++) begin
        if (tlp_valid[t] && tlp_first[t] && tlp_expected[t] && !tlp_cfg[t] && tlp_class[t] == tlp_class[s]) begin
          earlier = earlier + 11'(slot_need[t]);
          earlier_short = earlier_short + 4'(short_need[t]);
        end
      end
      room = (tlp_class[s] == 2'd3) ? 8'd0 : region_room[tlp_class[s]];
      fits_now[s] = tlp_cfg[s] || slot_length[s] == 10'd0
                    || (slot_length[s] <= 10'd8 && 8'(earlier_short) + 8'(short_need[s]) <= room);
      fits_whole[s] = tlp_cfg[s] || (slot_need[s] < 9'd32 && 11'(slot_need[s]) + earlier <= 11'(room));
      slot_fits[s] = tlp_first[s] ? tlp_expected[s] && (tlp_last[s] ? fits_now[s] : fits_whole[s]) : open_fits;
      tlp_fits[s] = !tlp_valid[s] || (tlp_first[s] ? tlp_expected[s] && fits_now[s] : open_fits);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_fits <= 1'b1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (tlp_valid[s] && !tlp_last[s]) open_fits <= slot_fits[s];
      end
    end
  end

  // posted count for the ordering stamps
  // The count and its next values are kept in registers, so a stamp is a one-hot select.
  logic [SLOTS:0][8:0] posted_count;
  logic [SLOTS-1:0][8:0] slot_stamp;
  logic [SLOTS:0][8:0] posted_next;

  always_comb begin
    logic [SLOTS:0] posted_ahead;
    posted_ahead = '0;
    posted_ahead[0] = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      slot_stamp[s] = '0;
      for (int k = 0; k <= SLOTS; k++) begin
        if (posted_ahead[k]) slot_stamp[s] = posted_count[k];
      end
      if (ends_accepted[s] && !held_cfg[s] && held_class[s] == CLASS_P) posted_ahead = posted_ahead << 1;
    end
    posted_next = posted_count;
    for (int k = 0; k <= SLOTS; k++) begin
      if (posted_ahead[k]) begin
        for (int j = 0; j <= SLOTS; j++) begin
          posted_next[j] = posted_count[0] + 9'(k + j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= SLOTS; k++) posted_count[k] <= 9'(k);
    end else begin
      posted_count <= posted_next;
    end
  end

  // allocate staging entries to accepted headers
  logic [STAGING_ENTRIES-1:0] entry_busy;
  logic [STAGING_ENTRIES-1:0] entry_load;
  logic [STAGING_ENTRIES-1:0] entry_free;
  logic [STAGING_ENTRIES-1:0][$clog2(SLOTS)-1:0] entry_source;
  logic [SLOTS-1:0][4:0] slot_entry;
  logic [SLOTS-1:0] slot_staged;

  // per-class order of staged entries
  logic [2:0][31:0][4:0] order_entry;
  logic [2:0][5:0] order_head;
  logic [2:0][5:0] order_tail;
  logic [2:0] order_pop;

  // free entries wait in a list, so that allocation needs no search
  // The next free entries are held in registers. An entry freed in one cycle can be allocated three
  // cycles later at the earliest, after the sequence check has seen the release, so the held copies
  // never miss an entry that is needed.
  logic [31:0][4:0] free_list;
  logic [5:0] free_head;
  logic [5:0] free_tail;
  logic [2:0] staged_count;
  logic [SLOTS-1:0][4:0] free_pick;

  // The next free entries are also held one-hot, so that a load enable is an AND-OR of flops.
  logic [SLOTS-1:0][31:0] free_pick_select;

  logic [SLOTS-1:0][31:0] slot_select;

  always_comb begin
    logic [SLOTS-1:0] staged_ahead;
    staged_ahead = '0;
    staged_ahead[0] = 1'b1;
    staged_count = '0;
    slot_entry = '0;
    slot_select = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_staged[s] = ends_accepted[s] & ~held_cfg[s];
      for (int k = 0; k < SLOTS; k++) begin
        if (staged_ahead[k]) begin
          slot_entry[s] = free_pick[k];
          slot_select[s] = slot_staged[s] ? free_pick_select[k] : '0;
        end
      end
      if (slot_staged[s]) begin
        staged_count = staged_count + 3'd1;
        staged_ahead = staged_ahead << 1;
      end
    end
  end

  // register the staged headers before they load
  // The entries and the class order take them one cycle later, so that a load is a one-hot select
  // from flops and its wide fan-out starts at a register.
  logic [SLOTS-1:0] write_staged;
  logic [SLOTS-1:0][31:0] write_select;
  logic [SLOTS-1:0][1:0] write_class;
  logic [SLOTS-1:0][4:0] write_entry;
  logic [SLOTS-1:0][127:0] write_hdr;
  logic [SLOTS-1:0][8:0] write_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_staged <= '0;
      write_select <= '0;
    end else begin
      write_staged <= slot_staged;
      write_select <= slot_select;
    end
  end

  always_ff @(posedge clk) begin
    write_class <= held_class;
    write_entry <= slot_entry;
    write_hdr <= held_hdr;
    write_stamp <= slot_stamp;
  end

  always_comb begin
    entry_load = '0;
    entry_source = '0;
    for (int e = 0; e < STAGING_ENTRIES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_select[s][e]) begin
          entry_load[e] = 1'b1;
          entry_source[e] = $clog2(SLOTS)'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 32; e++) free_list[e] <= 5'(e);
      free_head <= '0;
      free_tail <= 6'(STAGING_ENTRIES);
      for (int k = 0; k < SLOTS; k++) free_pick[k] <= 5'(k);
      for (int k = 0; k < SLOTS; k++) free_pick_select[k] <= 32'd1 << k;
    end else begin
      logic [5:0] position;
      for (int k = 0; k < SLOTS; k++) begin
        free_pick[k] <= free_list[free_head[4:0] + 5'(staged_count) + 5'(k)];
        free_pick_select[k] <= 32'd1 << free_list[free_head[4:0] + 5'(staged_count) + 5'(k)];
      end
      position = free_tail;
      for (int r = 0; r < 3; r++) begin
        if (order_pop[r]) begin
          free_list[position[4:0]] <= order_entry[r][order_head[r][4:0]];
          position = position + 6'd1;
        end
      end
      free_tail <= position;
      free_head <= free_head + 6'(staged_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
    end else begin
      entry_busy <= (entry_busy & ~entry_free) | entry_load;
    end
  end

  // staging entries load through their own clock gates
  logic [STAGING_ENTRIES-1:0][127:0] entry_hdr;
  logic [STAGING_ENTRIES-1:0][8:0] entry_stamp;

  for (genvar e = 0; e < STAGING_ENTRIES; e++) begin : g_entry
    logic gated_clk;

    dll_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] hdr;
    logic [8:0] stamp;

    always_ff @(posedge gated_clk) begin
      hdr <= write_hdr[entry_source[e]];
      stamp <= write_stamp[entry_source[e]];
    end

    assign entry_hdr[e] = hdr;
    assign entry_stamp[e] = stamp;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      logic [4:0] position;
      position = order_tail[r][4:0];
      for (int s = 0; s < SLOTS; s++) begin
        if (write_staged[s] && write_class[s] == 2'(r)) begin
          order_entry[r][position] <= write_entry[s];
          position = position + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        logic [5:0] pushes;
        pushes = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (write_staged[s] && write_class[s] == 2'(r)) pushes = pushes + 6'd1;
        end
        order_tail[r] <= order_tail[r] + pushes;
        order_head[r] <= order_head[r] + {5'd0, order_pop[r]};
      end
    end
  end

  // move one header per class into its queue
  // The popped entry number is registered before the entry is read. The entry is freed at the pop,
  // and it cannot be loaded again within three cycles, so the read a cycle later is safe.
  logic [2:0] read_valid;
  logic [2:0][4:0] read_entry;

  always_comb begin
    entry_free = '0;
    for (int r = 0; r < 3; r++) begin
      order_pop[r] = order_head[r] != order_tail[r]
                     && ({1'b0, hdr_count[r]} + {7'd0, hdr_write[r]} + {7'd0, read_valid[r]}) < 8'd64;
      if (order_pop[r]) entry_free[order_entry[r][order_head[r][4:0]]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      read_entry[r] <= order_entry[r][order_head[r][4:0]];
      hdr_write_data[r] <= entry_hdr[read_entry[r]];
      hdr_write_stamp[r] <= entry_stamp[read_entry[r]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      hdr_write <= '0;
      staging_release <= '0;
    end else begin
      read_valid <= order_pop;
      hdr_write <= read_valid;
      staging_release <= 2'(order_pop[0]) + 2'(order_pop[1]) + 2'(order_pop[2]);
    end
  end

  // configuration message buffer
  logic cfg_load;
  logic [127:0] cfg_hdr_next;
  logic [31:0] cfg_data_next;

  always_comb begin
    cfg_load = 1'b0;
    cfg_hdr_next = held_hdr[0];
    cfg_data_next = held_unit_data[0][0][31:0];
    for (int s = 0; s < SLOTS; s++) begin
      if (ends_accepted[s] && held_cfg[s]) begin
        cfg_load = 1'b1;
        cfg_hdr_next = held_hdr[s];
        for (int c = 2; c >= 0; c--) begin
          if (held_unit_valid[s][c]) cfg_data_next = held_unit_data[s][c][31:0];
        end
      end
    end
  end

  logic cfg_gated_clk;

  dll_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_gated_clk)
  );

  always_ff @(posedge cfg_gated_clk) begin
    cfg_msg_hdr <= cfg_hdr_next;
    cfg_msg_data <= cfg_data_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_msg_valid <= 1'b0;
    end else begin
      cfg_msg_valid <= (cfg_msg_valid & ~cfg_msg_ready) | cfg_load;
    end
  end

  assign cfg_release = cfg_msg_valid & cfg_msg_ready;

  // every receive queue empty for the link state
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_queues_empty <= 1'b1;
    end else begin
      rx_queues_empty <= queues_empty && entry_busy == '0 && write_staged == '0 && read_valid == '0 && hdr_write == '0
                         && !open_active;
    end
  end

endmodule
