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
  logic [POINTER_BITS:0] fresh_head;
  logic [POINTER_BITS:0] fresh_tail;
  logic                  fresh_ready;

  for (genvar entry = 0; entry < FRESH_BEATS; entry++) begin : g_fresh
    logic                  entry_clock;
    logic [255:0]          entry_data;
    logic [FIELD_BITS-1:0] entry_fields;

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
    end

    assign fresh_buffer[entry] = entry_data;
    assign fresh_fields[entry] = entry_fields;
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
  logic                  take_replay;
  logic                  take_fresh;
  logic                  take_dllp;
  logic                  take;
  logic                  from_replay;
  logic [FIELD_BITS-1:0] taken_fields;
  logic                  taken_open;
  logic                  select_clock;

  // A TLP is finished from the source that started it, and replay goes
  // first at every packet boundary.
  always_comb begin
    take_replay = 1'b0;
    take_fresh = 1'b0;
    if (select_ready) begin
      if (open) begin
        take_replay = open_replay && rtx_valid;
        take_fresh = !open_replay && fresh_ready;
      end else if (rtx_valid) begin
        take_replay = 1'b1;
      end else begin
        take_fresh = !replay_active && fresh_ready;
      end
    end
  end

  // pick the next source without the ready chain
  assign from_replay = open ? open_replay : rtx_valid;

  assign taken_fields = from_replay
    ? {rtx_seg_valid, rtx_seg_first, rtx_seg_last, rtx_seg_low, rtx_seg_high, rtx_seg_seq, rtx_seg_lcrc}
    : fresh_fields[fresh_head[POINTER_BITS-1:0]];

  // find whether the highest piece leaves a TLP open
  always_comb begin
    taken_open = open;
    if (take_replay || take_fresh) begin
      taken_open = taken_fields[FIELD_BITS-1] ? !taken_fields[FIELD_BITS-5] : !taken_fields[FIELD_BITS-6];
    end
  end

  assign take_dllp = select_ready && dllp_valid && !taken_open;
  assign take = take_replay || take_fresh || take_dllp;
  assign fresh_pop = take_fresh;
  assign rtx_ready = select_ready && (open ? open_replay : 1'b1);
  assign dllp_taken = take_dllp;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      open_replay <= 1'b0;
    end else if (take_replay || take_fresh) begin
      open <= taken_open;
      open_replay <= take_replay;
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
    select_dllp <= take_dllp;
    select_content <= dllp_content;
    select_crc <= dllp_crc;
  end

  // framing and compaction
  logic        chunk_valid;
  logic        chunk_ready;
  slot_t       chunk [CHUNK];
  logic [3:0]  chunk_length;
  logic        chunk_open;
  logic [23:0] carry;
  slot_t       framed [2][10];
  logic [3:0]  piece_length [2];
  slot_t       packed_chunk [CHUNK];
  logic [3:0]  packed_length;
  logic [23:0] carry_next;
  logic        select_open;
  logic        chunk_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (select_ready) begin
      select_valid <= take;
    end
  end

  assign select_ready = !select_valid || chunk_ready;

  for (genvar piece = 0; piece < 2; piece++) begin : g_frame
    logic        valid;
    logic        first;
    logic        last;
    logic [2:0]  low;
    logic [2:0]  high;
    logic [11:0] seq;
    logic [31:0] lcrc;
    logic [31:0] normal [8];
    logic [3:0]  dwords;
    logic [23:0] prefix;

    assign valid = select_fields[FIELD_BITS-2+piece];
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
    always_comb begin
      for (int index = 0; index < 10; index++) begin
        framed[piece][index] = '0;
        if (4'(index) < dwords) begin
          framed[piece][index].data = {normal[index][7:0], index == 0 ? prefix : normal[index == 0 ? 0 : index-1][31:8]};
          framed[piece][index].k = (index == 0 && first) ? 4'b0001 : 4'b0000;
          framed[piece][index].start = index == 0 && first;
        end else if (last && 4'(index) == dwords) begin
          framed[piece][index].data = {lcrc[7:0], normal[dwords-1][31:8]};
        end else if (last && 4'(index) == dwords + 4'd1) begin
          framed[piece][index].data = {SYM_END, lcrc[31:8]};
          framed[piece][index].k = 4'b1000;
          framed[piece][index].finish = 1'b1;
        end
      end
      piece_length[piece] = valid ? dwords + (last ? 4'd2 : 4'd0) : 4'd0;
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
      if (4'(index) < piece_length[0]) begin
        packed_chunk[index] = framed[0][index];
      end else if (4'(index) < piece_length[0] + piece_length[1]) begin
        packed_chunk[index] = framed[1][4'(index) - piece_length[0]];
      end else if (select_dllp && 4'(index) < piece_length[0] + piece_length[1] + 4'd2) begin
        packed_chunk[index] = dllp_slots[1'(4'(index) - piece_length[0] - piece_length[1])];
      end
    end
    packed_length = piece_length[0] + piece_length[1] + (select_dllp ? 4'd2 : 4'd0);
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
    if (rst) begin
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
    chunk_open <= select_open;
  end

  // accumulator and block
  slot_t      store [CAPACITY];
  logic [4:0] count;
  logic       tail_open;
  logic [3:0] emit;
  logic [4:0] kept;
  logic [4:0] count_next;
  logic       tail_open_next;
  logic [7:0] next_starts;
  logic       accept;

  // Emit whole dwords up to eight, cut before a start beyond MAX_STARTS,
  // and hold back a packet that has begun in the store but cannot finish
  // in this block. The decision is made a cycle ahead from the next store,
  // so that the wide shift below starts from a register.
  function automatic logic [3:0] emit_count(input logic [4:0] stored, input logic open_tail,
                                            input logic [7:0] starts);
    logic [3:0] window;
    logic [3:0] cut;
    logic [3:0] hold;
    int seen;
    window = stored >= 5'd8 ? 4'd8 : stored[3:0];
    cut = window;
    seen = 0;
    for (int index = 0; index < 8; index++) begin
      if (4'(index) < window && starts[index]) begin
        if (seen >= MAX_STARTS && cut > 4'(index)) begin
          cut = 4'(index);
        end
        seen = seen + 1;
      end
    end
    hold = window;
    if (stored < 5'd8 && open_tail) begin
      for (int index = 0; index < 8; index++) begin
        if (4'(index) < window && starts[index]) begin
          hold = 4'(index);
        end
      end
    end
    emit_count = cut < hold ? cut : hold;
  endfunction

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      next_starts[index] = 1'b0;
      if (5'(index) < kept) begin
        next_starts[index] = store[index + int'(emit)].start;
      end else if (accept && 5'(index) - kept < 5'(CHUNK)) begin
        next_starts[index] = chunk[4'(5'(index) - kept)].start;
      end
    end
  end

  assign count_next = kept + (accept ? 5'(chunk_length) : 5'd0);
  assign tail_open_next = accept ? chunk_open : tail_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= '0;
    end else begin
      emit <= emit_count(count_next, tail_open_next, next_starts);
    end
  end

  assign kept = count - 5'(emit);
  assign accept = chunk_valid && 6'(kept) + 6'(chunk_length) <= 6'(CAPACITY);
  assign chunk_ready = !chunk_valid || accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      tail_open <= 1'b0;
    end else begin
      count <= count_next;
      tail_open <= tail_open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CAPACITY; index++) begin
      slot_t value;
      value = '0;
      if (5'(index) < kept) begin
        value = store[index + int'(emit) < CAPACITY ? index + int'(emit) : 0];
      end else if (accept && 5'(index) - kept < 5'(CHUNK)) begin
        value = chunk[4'(5'(index) - kept)];
      end
      store[index] <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_data <= '0;
      block_k <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        block_data[32*index +: 32] <= 4'(index) < emit ? store[index].data : 32'h0;
        block_k[4*index +: 4] <= 4'(index) < emit ? store[index].k : 4'h0;
      end
    end
  end

endmodule
