// Transmit packer
module dll_tx_packer #(
  parameter int MAX_STARTS = 2,
  parameter int FRESH_BEATS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // framed TLPs from the framer
  input  logic         fresh_valid,
  input  logic [255:0] fresh_data,
  input  logic [1:0]   fresh_seg_valid,
  input  logic [1:0]   fresh_seg_first,
  input  logic [1:0]   fresh_seg_last,
  input  logic [5:0]   fresh_seg_low,
  input  logic [5:0]   fresh_seg_high,
  input  logic [23:0]  fresh_seg_seq,
  input  logic [63:0]  fresh_seg_lcrc,
  output logic         fresh_pop,

  // replayed TLPs
  input  logic         rtx_valid,
  output logic         rtx_ready,
  input  logic [255:0] rtx_data,
  input  logic [1:0]   rtx_seg_valid,
  input  logic [1:0]   rtx_seg_first,
  input  logic [1:0]   rtx_seg_last,
  input  logic [5:0]   rtx_seg_low,
  input  logic [5:0]   rtx_seg_high,
  input  logic [23:0]  rtx_seg_seq,
  input  logic [63:0]  rtx_seg_lcrc,
  input  logic         replay_active,
  input  logic         flush,

  // DLLPs
  input  logic         dllp_valid,
  input  logic [31:0]  dllp_content,
  input  logic [15:0]  dllp_crc,
  output logic         dllp_taken,

  // packed block
  output logic [255:0] block_data,
  output logic [31:0]  block_k
);

  import dll_pkg::*;

  localparam int FIELD_BITS = 2 + 2 + 2 + 6 + 6 + 24 + 64;
  localparam int CHUNK = 14;
  localparam int CAPACITY = 24;
  localparam int FRAMED = 16;
  localparam int POINTER_BITS = $clog2(FRESH_BEATS);

  // framed dword with its control bits and packet marks
  typedef struct packed {
    logic       start;
    logic       finish;
    logic [3:0] k;
    logic [31:0] data;
  } slot_t;

  // fresh beat buffer
  logic [255:0]          fresh_buffer [FRESH_BEATS];
  logic [FIELD_BITS-1:0] fresh_fields [FRESH_BEATS];
  logic [1:0]            fresh_opens [FRESH_BEATS];
  logic                  fresh_splits [FRESH_BEATS];
  logic [POINTER_BITS:0] fresh_head;
  logic [POINTER_BITS:0] fresh_tail;
  logic                  fresh_ready;

  for (genvar entry = 0; entry < FRESH_BEATS; entry++) begin : g_fresh
    logic                  entry_clock;
    logic [255:0]          entry_data;
    logic [FIELD_BITS-1:0] entry_fields;
    logic [1:0]            entry_opens;
    logic                  entry_split;

    dll_clock_gate u_gate (
      .clk         (clk),
      .enable      (fresh_valid && fresh_tail[POINTER_BITS-1:0] == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= fresh_data;
      entry_fields <= {fresh_seg_valid, fresh_seg_first, fresh_seg_last, fresh_seg_low,
                       fresh_seg_high, fresh_seg_seq, fresh_seg_lcrc};
      entry_opens <= {fresh_seg_valid[1] ? !fresh_seg_last[1] : !fresh_seg_last[0], !fresh_seg_last[0]};
      entry_split <= fresh_seg_valid[1] ? !fresh_seg_last[1] : fresh_seg_first[0] && !fresh_seg_last[0];
    end

    assign fresh_buffer[entry] = entry_data;
    assign fresh_fields[entry] = entry_fields;
    assign fresh_opens[entry] = entry_opens;
    assign fresh_splits[entry] = entry_split;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_head <= '0;
      fresh_tail <= '0;
    end else begin
      if (fresh_valid) begin
        fresh_tail <= fresh_tail + 1'b1;
      end
      if (fresh_pop) begin
        fresh_head <= fresh_head + 1'b1;
      end
    end
  end

  assign fresh_ready = fresh_head != fresh_tail;

  // select stage
  logic                  select_valid;
  logic [255:0]          select_data;
  logic [FIELD_BITS-1:0] select_fields;
  logic                  select_dllp;
  logic [31:0]           select_content;
  logic [15:0]           select_crc;
  logic                  select_ready;
  logic                  open;
  logic                  open_replay;
  logic                  fresh_open;
  logic                  drop_open;
  logic                  discard;
  logic                  take_replay;
  logic                  take_fresh;
  logic                  head_pair;
  logic [1:0]            head_yields;
  logic                  defer;
  logic                  take_dllp;
  logic                  take;
  logic                  from_replay;
  logic [FIELD_BITS-1:0] head_fields;
  logic [FIELD_BITS-1:0] taken_fields;
  logic                  head_open;
  logic                  taken_open;
  logic                  select_clock;
  logic [3:0]            select_length [2];
  logic [3:0]            taken_length [2];

  assign fresh_open = open && !open_replay;

  // From the rise of replay_active until it falls, fresh TLPs that have not
  // started here are dropped beat by beat, because the replay sends every
  // granted TLP again. They are popped at once, so the framer never waits.
  // A link loss drops everything in flight, replayed beats included.
  assign discard = flush || ((replay_active || drop_open) && !fresh_open);

  // A waiting DLLP goes right after the next TLP end, and the TLP start
  // that would have left the beat open waits behind it. The head beat lets
  // two DLLPs by, so that an Ack built behind a waiting UpdateFC follows it
  // after the same TLP end, and no more, so that DLLPs in a row cannot hold
  // a TLP back. The first piece of a shared beat goes out with the first
  // DLLP. Replayed beats hold one piece each and are never split.
  assign head_pair = fresh_fields[fresh_head[POINTER_BITS-1:0]][FIELD_BITS-1];
  assign defer = dllp_valid && fresh_splits[fresh_head[POINTER_BITS-1:0]] && head_yields != 2'd2 && !replay_active;

  // A TLP is finished from the source that started it, and replay goes
  // first at every packet boundary.
  always_comb begin
    take_replay = 1'b0;
    take_fresh = 1'b0;
    if (select_ready && !flush) begin
      if (open) begin
        take_replay = open_replay && rtx_valid;
        take_fresh = !open_replay && fresh_ready;
      end else if (rtx_valid) begin
        take_replay = 1'b1;
      end else begin
        take_fresh = !discard && fresh_ready && !(defer && (!head_pair || head_yields != 2'd0));
      end
    end
  end

  // pick the next source without the ready chain
  assign from_replay = open ? open_replay : rtx_valid;

  assign head_fields = fresh_fields[fresh_head[POINTER_BITS-1:0]];

  // Drop a new TLP behind the end of an open fresh one during a replay.
  always_comb begin
    taken_fields = from_replay
      ? {rtx_seg_valid, rtx_seg_first, rtx_seg_last, rtx_seg_low, rtx_seg_high, rtx_seg_seq, rtx_seg_lcrc}
      : head_fields;
    if (!from_replay && (replay_active || defer)) begin
      taken_fields[FIELD_BITS-1] = 1'b0;
    end
    if (!from_replay && head_yields != 2'd0 && head_pair) begin
      taken_fields[FIELD_BITS-2] = 1'b0;
    end
  end

  // framed length of each piece, with the LCRC and END after a last one
  always_comb begin
    for (int piece = 0; piece < 2; piece++) begin
      logic [2:0] low;
      logic [2:0] high;
      low = taken_fields[94+3*piece +: 3];
      high = taken_fields[88+3*piece +: 3];
      taken_length[piece] = 4'd0;
      if (taken_fields[FIELD_BITS-2+piece]) begin
        taken_length[piece] = {1'b0, high - low} + (taken_fields[FIELD_BITS-6+piece] ? 4'd3 : 4'd1);
      end
    end
  end

  // Whether the highest piece leaves a TLP open is kept beside each fresh
  // beat, to keep the wide head multiplexer off the DLLP decision.
  assign head_open = fresh_opens[fresh_head[POINTER_BITS-1:0]][1];

  always_comb begin
    taken_open = open;
    if (take_replay) begin
      taken_open = rtx_seg_valid[1] ? !rtx_seg_last[1] : !rtx_seg_last[0];
    end else if (take_fresh) begin
      taken_open = fresh_opens[fresh_head[POINTER_BITS-1:0]][replay_active || defer ? 0 : 1];
    end
  end

  assign take_dllp = select_ready && dllp_valid && !taken_open;
  assign take = take_replay || take_fresh || take_dllp;
  assign fresh_pop = (take_fresh && !defer) || (discard && !fresh_open && fresh_ready);
  assign rtx_ready = flush || (select_ready && (open ? open_replay : 1'b1));
  assign dllp_taken = take_dllp;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      open <= 1'b0;
      open_replay <= 1'b0;
    end else if (take_replay || take_fresh) begin
      open <= taken_open;
      open_replay <= take_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fresh_pop) begin
      head_yields <= 2'd0;
    end else if (take_dllp && defer && fresh_ready && !from_replay) begin
      head_yields <= head_yields + 2'd1;
    end
  end

  // track a dropped TLP until its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_open <= 1'b0;
    end else if (fresh_pop && !take_fresh) begin
      drop_open <= head_open;
    end else if (take_fresh && replay_active) begin
      drop_open <= head_fields[FIELD_BITS-1] && !head_fields[FIELD_BITS-5];
    end else if (flush && fresh_open) begin
      drop_open <= 1'b1;
    end
  end

  dll_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data <= from_replay ? rtx_data : fresh_buffer[fresh_head[POINTER_BITS-1:0]];
    select_fields <= (take_replay || take_fresh) ? taken_fields : '0;
    select_length <= (take_replay || take_fresh) ? taken_length : '{default: '0};
    select_dllp <= take_dllp;
    select_content <= dllp_content;
    select_crc <= dllp_crc;
  end

  // framing and compaction
  logic        chunk_valid;
  logic        chunk_ready;
  slot_t       chunk [CHUNK];
  logic [3:0]  chunk_length;
  logic [14:0] chunk_length_hot;
  logic        chunk_open;
  logic [23:0] carry;
  slot_t       framed [2][FRAMED];
  slot_t       packed_chunk [CHUNK];
  logic [3:0]  packed_length;
  logic [23:0] carry_next;
  logic        select_open;
  logic        chunk_clock;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      select_valid <= 1'b0;
    end else if (select_ready) begin
      select_valid <= take;
    end
  end

  assign select_ready = !select_valid || chunk_ready;

  for (genvar piece = 0; piece < 2; piece++) begin : g_frame
    logic        first;
    logic        last;
    logic [2:0]  low;
    logic [2:0]  high;
    logic [11:0] seq;
    logic [31:0] lcrc;
    logic [31:0] normal [8];
    logic [3:0]  dwords;
    logic [23:0] prefix;

    assign first = select_fields[FIELD_BITS-4+piece];
    assign last = select_fields[FIELD_BITS-6+piece];
    assign low = select_fields[94+3*piece +: 3];
    assign high = select_fields[88+3*piece +: 3];
    assign seq = select_fields[64+12*piece +: 12];
    assign lcrc = select_fields[32*piece +: 32];
    assign dwords = {1'b0, high - low} + 4'd1;

    // put STP and the seq field before the first TLP byte
    assign prefix = first ? {seq[7:0], 4'b0000, seq[11:8], SYM_STP} : carry;

    // move the piece to dword 0
    always_comb begin
      for (int index = 0; index < 8; index++) begin
        normal[index] = 32'(select_data >> (32 * (32'(low) + index)));
      end
    end

    // Each framed dword holds the last three bytes of one TLP dword and
    // the first byte of the next, because STP and the seq field take three.
    // A piece fills at most ten slots, and the rest stay empty so that any
    // 4-bit slot index reads a defined value.
    always_comb begin
      for (int index = 0; index < FRAMED; index++) begin
        framed[piece][index] = '0;
        if (index < 8 && 4'(index) < dwords) begin
          framed[piece][index].data = {normal[index][7:0], index == 0 ? prefix : normal[index == 0 ? 0 : index-1][31:8]};
          framed[piece][index].k = (index == 0 && first) ? 4'b0001 : 4'b0000;
          framed[piece][index].start = index == 0 && first;
        end else if (last && 4'(index) == dwords) begin
          framed[piece][index].data = {lcrc[7:0], select_data[32*high+8 +: 24]};
        end else if (last && 4'(index) == dwords + 4'd1) begin
          framed[piece][index].data = {SYM_END, lcrc[31:8]};
          framed[piece][index].k = 4'b1000;
          framed[piece][index].finish = 1'b1;
        end
      end
    end
  end

  // place the pieces and the DLLP in sequence
  always_comb begin
    slot_t dllp_slots [2];
    dllp_slots[0].data = {select_content[23:0], SYM_SDP};
    dllp_slots[0].k = 4'b0001;
    dllp_slots[0].start = 1'b1;
    dllp_slots[0].finish = 1'b0;
    dllp_slots[1].data = {SYM_END, select_crc, select_content[31:24]};
    dllp_slots[1].k = 4'b1000;
    dllp_slots[1].start = 1'b0;
    dllp_slots[1].finish = 1'b1;
    for (int index = 0; index < CHUNK; index++) begin
      packed_chunk[index] = '0;
      if (4'(index) < select_length[0]) begin
        packed_chunk[index] = framed[0][index];
      end else if (4'(index) < select_length[0] + select_length[1]) begin
        packed_chunk[index] = framed[1][4'(index) - select_length[0]];
      end else if (select_dllp && 4'(index) < select_length[0] + select_length[1] + 4'd2) begin
        packed_chunk[index] = dllp_slots[1'(4'(index) - select_length[0] - select_length[1])];
      end
    end
    packed_length = select_length[0] + select_length[1] + (select_dllp ? 4'd2 : 4'd0);
  end

  // keep the last three bytes of an open TLP
  assign select_open = select_fields[FIELD_BITS-1] ? !select_fields[FIELD_BITS-5]
                     : (select_fields[FIELD_BITS-2] && !select_fields[FIELD_BITS-6]);

  always_comb begin
    logic [2:0] top;
    top = select_fields[FIELD_BITS-1] ? select_fields[88+3 +: 3] : select_fields[88 +: 3];
    carry_next = select_data[32*top + 8 +: 24];
  end

  always_ff @(posedge clk) begin
    if (select_valid && chunk_ready && select_open) begin
      carry <= carry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      chunk_valid <= 1'b0;
    end else if (chunk_ready) begin
      chunk_valid <= select_valid;
    end
  end

  dll_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (select_valid && chunk_ready),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk <= packed_chunk;
    chunk_length <= packed_length;
    chunk_length_hot <= 15'(1) << packed_length;
    chunk_open <= select_open;
  end

  // accumulator and block
  slot_t      store [CAPACITY];
  logic [4:0] count;
  logic       tail_open;
  logic [7:0] emit;
  logic [8:0] emit_hot;
  logic [8:0] shift_hot;
  logic [7:0] emit_next;
  logic [3:0] emit_number;
  logic [5:0] count_sum;
  logic       accept;
  logic [4:0] count_next;
  logic       tail_open_next;
  logic [7:0] emit_choice [9];
  logic [8:0] emit_choice_hot [9];
  logic [8:0] shift_next;
  logic [CAPACITY:0] count_hot;
  logic [CAPACITY-1:0] count_above;
  logic [15:0] marks;

  // Count comparisons come from a thermometer copy (bit k: count > k), and
  // those of the count plus the chunk from it and a one-hot chunk length,
  // so that no adder sits on the decision path.
  function automatic logic above(input logic [CAPACITY-1:0] thermometer, input int level);
    if (level < 0) begin
      return 1'b1;
    end else if (level >= CAPACITY) begin
      return 1'b0;
    end
    return thermometer[level];
  endfunction

  function automatic logic sum_above(input logic [CAPACITY-1:0] thermometer, input logic [14:0] length,
                                     input int level);
    logic result;
    result = 1'b0;
    for (int size = 0; size < 15; size++) begin
      result = result | (length[size] && above(thermometer, level - size));
    end
    return result;
  endfunction

  // Emit is kept as a thermometer (bit i set when dword i goes out). Up to
  // eight dwords leave, cut before a start beyond MAX_STARTS, and a packet
  // that has begun in the store but cannot finish in this block is held.
  function automatic logic [7:0] emit_mask(input logic [7:0] window, input logic short,
                                           input logic open_tail, input logic [7:0] starts);
    logic [7:0] present;
    logic       holding;
    logic       later;
    present = window & starts;
    holding = short && open_tail && present != 8'h00;
    for (int index = 0; index < 8; index++) begin
      // count each prefix on its own to keep the adders shallow
      logic [3:0] seen;
      seen = 4'($countones(present & 8'((9'h1 << (index + 1)) - 9'h1)));
      later = 1'b0;
      for (int after = index + 1; after < 8; after++) begin
        later = later | present[after];
      end
      emit_mask[index] = window[index] && seen <= 4'(MAX_STARTS) && (!holding || later);
    end
  endfunction

  // Decode the current emit mask. The store shift uses its own one-hot
  // copy, so that the control logic does not share the wide fan-out.
  always_comb begin
    emit_hot[0] = !emit[0];
    for (int shift = 1; shift < 8; shift++) begin
      emit_hot[shift] = emit[shift-1] && !emit[shift];
    end
    emit_hot[8] = emit[7];
    emit_number = 4'(emit[0]) + 4'(emit[1]) + 4'(emit[2]) + 4'(emit[3])
                + 4'(emit[4]) + 4'(emit[5]) + 4'(emit[6]) + 4'(emit[7]);
  end

  assign count_sum = 6'(count) + 6'(chunk_length);

  // Start marks of the first sixteen slots after the append, from the thermometer
  // copy of the count to keep the binary count's fan-out off this path.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      marks[index] = 1'b0;
      for (int stored = 0; stored <= CAPACITY; stored++) begin
        if (above(count_above, stored - 1) && !above(count_above, stored)) begin
          if (index < stored) begin
            marks[index] = marks[index] | store[index].start;
          end else if (index - stored < CHUNK) begin
            marks[index] = marks[index] | chunk[index - stored].start;
          end
        end
      end
    end
  end

  // The next emit mask is worked out for every value of the current one
  // from registers alone, and the current one only selects the result, so
  // that the decision loop is a single multiplexer.
  for (genvar shift = 0; shift <= 8; shift++) begin : g_choice
    logic       fits;
    logic [7:0] window_appended;
    logic [7:0] window_kept;
    logic [7:0] starts;
    logic [7:0] mask;

    // Compare the registers against constants rather than through the
    // subtraction, and take the start marks of the appended store. Marks
    // beyond the window are masked, so a chunk that does not fit needs no
    // clearing there. Both outcomes of the append are decided, and whether
    // the chunk fits only selects one at the end.
    assign fits = chunk_valid && !sum_above(count_above, chunk_length_hot, CAPACITY + shift);

    always_comb begin
      for (int index = 0; index < 8; index++) begin
        window_appended[index] = sum_above(count_above, chunk_length_hot, index + shift);
        window_kept[index] = above(count_above, index + shift);
        starts[index] = marks[index + shift];
      end
    end

    assign mask = fits
      ? emit_mask(window_appended, !sum_above(count_above, chunk_length_hot, 7 + shift), chunk_open, starts)
      : emit_mask(window_kept, !above(count_above, 7 + shift), tail_open, starts);
    assign emit_choice[shift] = mask;
    assign emit_choice_hot[shift] = {mask[7], mask[6:0] & ~mask[7:1], !mask[0]};
  end

  always_comb begin
    emit_next = '0;
    shift_next = '0;
    for (int shift = 0; shift <= 8; shift++) begin
      emit_next = emit_next | (emit_hot[shift] ? emit_choice[shift] : 8'h00);
      shift_next = shift_next | (emit_hot[shift] ? emit_choice_hot[shift] : 9'h000);
    end
  end

  always_comb begin
    accept = 1'b0;
    for (int shift = 0; shift <= 8; shift++) begin
      accept = accept | (emit_hot[shift] && count_sum <= 6'(CAPACITY + shift));
    end
    accept = accept && chunk_valid;
  end

  assign chunk_ready = !chunk_valid || accept;
  assign count_next = (accept ? 5'(count_sum) : count) - 5'(emit_number);
  assign tail_open_next = accept ? chunk_open : tail_open;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      emit <= '0;
      shift_hot <= 9'h001;
      count <= '0;
      count_hot <= (CAPACITY+1)'(1);
      count_above <= '0;
      tail_open <= 1'b0;
    end else begin
      emit <= emit_next;
      shift_hot <= shift_next;
      count <= count_next;
      count_hot <= (CAPACITY+1)'(1) << count_next;
      for (int level = 0; level < CAPACITY; level++) begin
        count_above[level] <= count_next > 5'(level);
      end
      tail_open <= tail_open_next;
    end
  end

  // The kept count, one-hot and as a thermometer, from the count and
  // emit registers without an adder.
  logic [CAPACITY:0]   kept_hot;
  logic [CAPACITY-1:0] kept_above;

  always_comb begin
    kept_hot = '0;
    kept_above = '0;
    for (int shift = 0; shift <= 8; shift++) begin
      for (int level = 0; level <= CAPACITY; level++) begin
        if (level + shift <= CAPACITY) begin
          kept_hot[level] = kept_hot[level] | (shift_hot[shift] && count_hot[level + shift]);
        end
        if (level < CAPACITY) begin
          kept_above[level] = kept_above[level] | (shift_hot[shift] && above(count_above, level + shift));
        end
      end
    end
  end

  // Shift the kept dwords down and append the chunk behind them. Slots past
  // the new count are never read, so they need no clearing.
  always_ff @(posedge clk) begin
    for (int index = 0; index < CAPACITY; index++) begin
      slot_t kept_slot;
      slot_t chunk_slot;
      kept_slot = '0;
      chunk_slot = '0;
      for (int shift = 0; shift <= 8; shift++) begin
        if (shift_hot[shift] && index + shift < CAPACITY) begin
          kept_slot = kept_slot | store[index + shift];
        end
      end
      for (int level = 0; level <= index; level++) begin
        if (kept_hot[level] && index - level < CHUNK) begin
          chunk_slot = chunk_slot | chunk[index - level];
        end
      end
      store[index] <= kept_above[index] ? kept_slot : chunk_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_data <= '0;
      block_k <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        block_data[32*index +: 32] <= emit[index] ? store[index].data : 32'h0;
        block_k[4*index +: 4] <= emit[index] ? store[index].k : 4'h0;
      end
    end
  end

endmodule
