// Transmit framer
module dll_tx_framer #(
  parameter int MAX_STARTS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   link_state,

  // transmit queue
  input  logic [6:0]   queue_written,
  output logic         queue_read,
  input  logic [255:0] queue_data,
  input  logic [1:0]   queue_sop,
  input  logic [3:0]   queue_sop_dw,
  input  logic [1:0]   queue_eop,
  input  logic [5:0]   queue_eop_dw,
  output logic [1:0]   np_release,

  // credit gate
  output logic [1:0]   gate_req_valid,
  output logic [3:0]   gate_req_class,
  output logic [9:0]   gate_req_data,
  output logic [17:0]  gate_req_bytes,
  input  logic [1:0]   gate_grant,

  // framed stream
  output logic         ftx_valid,
  output logic [255:0] ftx_data,
  output logic [1:0]   ftx_seg_valid,
  output logic [1:0]   ftx_seg_first,
  output logic [1:0]   ftx_seg_last,
  output logic [5:0]   ftx_seg_low,
  output logic [5:0]   ftx_seg_high,
  output logic [23:0]  ftx_seg_seq,
  output logic [63:0]  ftx_seg_lcrc,

  // replay stream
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

  // configuration reply
  input  logic         cfg_reply_valid,
  input  logic [159:0] cfg_reply_tlp,
  output logic         cfg_reply_taken,

  // block to the lanes
  output logic [255:0] block_data,
  output logic [31:0]  block_k
);

  import dll_pkg::*;

  localparam int PREFETCH = 4;
  localparam int PACKER_BEATS = 8;
  localparam logic [3:0] RETRY_CYCLES = 4'd8;

  typedef struct packed {
    logic       pending;
    logic       first;
    logic       last;
    logic [2:0] low;
    logic [2:0] high;
    logic [1:0] tlp_class;
    logic [4:0] credits;
    logic [8:0] bytes;
    logic [3:0] more;
  } piece_t;

  logic link_active;

  assign link_active = link_state == LINK_ACTIVE;

  // queue reads and prefetch

  logic [6:0]   read_count;
  logic         read_delayed;
  logic         read_arrives;
  logic [2:0]   prefetch_count;
  logic [1:0]   prefetch_head;
  logic [1:0]   prefetch_tail;
  logic [255:0] prefetch_data [PREFETCH];
  piece_t       prefetch_piece [PREFETCH][2];
  logic         prefetch_pop;
  piece_t       arriving_piece [2];

  // keep reads in flight within the prefetch space
  assign queue_read = queue_written != read_count
                   && 3'(prefetch_count) + 3'(read_delayed) + 3'(read_arrives) < 3'(PREFETCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_delayed <= 1'b0;
      read_arrives <= 1'b0;
    end else begin
      read_delayed <= queue_read;
      read_arrives <= read_delayed;
      if (queue_read) begin
        read_count <= read_count + 7'd1;
      end
    end
  end

  // decode the arriving beat before the gate
  for (genvar piece = 0; piece < 2; piece++) begin : g_arrive
    logic       start;
    logic [2:0] low;
    logic [1:0] format;
    logic [4:0] kind;
    logic [6:0] length;
    logic [1:0] tlp_class;
    logic [6:0] tlp_dwords;
    logic [4:0] credits;
    logic [8:0] bytes;

    assign start = queue_sop[piece];
    assign low = start ? {queue_sop_dw[2*piece +: 2], 1'b0} : 3'd0;
    assign kind = queue_data[32*low +: 5];
    assign format = queue_data[32*low+5 +: 2];
    assign length = queue_data[32*low+24 +: 7];

    dll_tx_decode u_decode (
      .format       (format),
      .kind         (kind),
      .length       (length),
      .tlp_class    (tlp_class),
      .tlp_dwords   (tlp_dwords),
      .data_credits (credits),
      .replay_bytes (bytes)
    );

    always_comb begin
      arriving_piece[piece].pending = piece == 0 ? 1'b1 : start;
      arriving_piece[piece].first = start;
      arriving_piece[piece].last = queue_eop[piece];
      arriving_piece[piece].low = low;
      arriving_piece[piece].high = queue_eop[piece] ? queue_eop_dw[3*piece +: 3] : 3'd7;
      arriving_piece[piece].tlp_class = tlp_class;
      arriving_piece[piece].credits = credits;
      arriving_piece[piece].bytes = bytes;
      arriving_piece[piece].more = start && !queue_eop[piece] ? 4'((7'(low) + tlp_dwords - 7'd1) >> 3) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrives) begin
      prefetch_data[prefetch_tail] <= queue_data;
    end
  end

  // The piece fields move toward entry 0, so that the head's fields come
  // straight from a register and not through the head pointer's decoder.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PREFETCH; entry++) begin
      if (prefetch_pop) begin
        if (read_arrives && 3'(entry + 1) == prefetch_count) begin
          prefetch_piece[entry] <= arriving_piece;
        end else if (entry + 1 < PREFETCH) begin
          prefetch_piece[entry] <= prefetch_piece[entry + 1];
        end
      end else if (read_arrives && 3'(entry) == prefetch_count) begin
        prefetch_piece[entry] <= arriving_piece;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else begin
      prefetch_count <= prefetch_count + 3'(read_arrives) - 3'(prefetch_pop);
      if (read_arrives) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
    end
  end

  // gate stage
  logic         item_valid;
  logic [255:0] item_data;
  piece_t       item_piece [2];
  logic         side_valid;
  logic         side_config;
  logic [255:0] side_data;
  piece_t       side_piece;
  logic [1:0]   requested;
  logic [6:0]   loaded_count;
  logic         room;
  logic [3:0]   reserved;
  logic         parking_open;
  logic         stream_open;
  logic [1:0]   park_beat;
  logic [3:0]   retry;
  logic         config_hold;
  logic [11:0]  next_seq;

  logic         park_occupied;
  logic         park_head_valid;
  logic [1:0]   park_read_beat;
  logic [255:0] park_read_data;
  logic         park_read_last;
  logic [2:0]   park_read_low;
  logic [2:0]   park_read_high;
  logic [4:0]   park_read_credits;
  logic [8:0]   park_read_bytes;
  logic         park_write;
  logic         park_pop;

  logic         current_valid;
  logic         current_queue;
  logic [255:0] current_data;
  piece_t       current_piece [2];
  logic [1:0]   np;
  logic         park_open;
  logic [2:0]   park_complete;
  logic         start_config;
  logic         packer_pop;
  logic         popped;
  logic         prefetch_valid;

  // present the side item first while one is under way
  always_comb begin
    if (side_valid) begin
      current_valid = 1'b1;
      current_queue = 1'b0;
      current_data = side_data;
      current_piece[0] = side_piece;
      current_piece[1] = '0;
    end else begin
      current_valid = item_valid;
      current_queue = 1'b1;
      current_data = item_data;
      current_piece = item_piece;
    end
    for (int piece = 0; piece < 2; piece++) begin
      np[piece] = current_piece[piece].tlp_class == CLASS_NP;
    end
  end

  assign start_config = cfg_reply_valid && !config_hold;
  assign prefetch_valid = prefetch_count != 3'd0;

  typedef struct packed {
    logic        first_ftx;
    logic        first_park;
    logic        second_park;
    logic        withdraw;
    logic        issue;
    logic        load_queue;
    logic        park_pop;
    logic        stream_open;
    logic        parking_open;
    logic [1:0]  park_beat;
    logic [3:0]  reserved;
    logic        room;
    logic [6:0]  loaded_count;
    logic        item_valid;
    logic [1:0]  item_pending;
    logic        side_valid;
    logic        side_config;
    logic        side_start;
    logic        side_pending;
    logic        load_park_beat;
    logic [1:0]  requested;
    logic [1:0]  np_release;
    logic [3:0]  req_class;
    logic [9:0]  req_data;
    logic [17:0] req_bytes;
    logic [1:0]  seg_valid;
    logic [1:0]  seg_first;
    logic [1:0]  seg_last;
    logic [5:0]  seg_low;
    logic [5:0]  seg_high;
    logic [11:0] seg_seq;
    logic [1:0]  starts;
  } step_t;

  logic [11:0] seq_plus_one;
  logic [11:0] seq_plus_two;

  // sums ahead of the issue decision
  assign seq_plus_one = next_seq + 12'd1;
  assign seq_plus_two = next_seq + 12'd2;

  (* keep *) step_t step [3];
  step_t chosen;

  logic       room_after_issue;
  logic       room_after_idle;
  logic [1:0] streaming_loaded;
  logic [1:0] streaming_held;

  // Packer room after this cycle, with and without an issue.
  assign room_after_issue = reserved + 4'd1 - 4'(popped) < 4'(PACKER_BEATS);
  assign room_after_idle = reserved - 4'(popped) < 4'(PACKER_BEATS);

  // A TLP that spans beats is requested only when its next beats will
  // reach the prefetch buffer one per cycle, because the framed stream
  // must not pause inside a TLP. Both outcomes of the load are checked
  // ahead: the prefetch head's pieces if the item is loaded, or the held
  // item's pieces.
  always_comb begin
    logic [6:0] behind;
    logic [2:0] ready_now;
    logic [2:0] ready_soon;
    logic [2:0] ready_later;
    for (int loaded = 0; loaded < 2; loaded++) begin
      behind = queue_written - loaded_count - 7'(loaded);
      ready_now = prefetch_count + 3'(read_arrives) - 3'(loaded);
      ready_soon = ready_now + 3'(read_delayed);
      ready_later = ready_soon + 3'(queue_read);
      for (int piece = 0; piece < 2; piece++) begin
        logic [3:0] more;
        logic       streaming;
        more = loaded == 1 ? prefetch_piece[0][piece].more : item_piece[piece].more;
        streaming = 7'(more) <= behind
                 && (more == 4'd0 || ready_now != 3'd0)
                 && (more < 4'd2 || ready_soon >= 3'd2)
                 && (more < 4'd3 || ready_later >= 3'd3);
        if (loaded == 1) begin
          streaming_loaded[piece] = streaming;
        end else begin
          streaming_held[piece] = streaming;
        end
      end
    end
  end

  // The next state of the stage is worked out for each answer the credit
  // gate can give (nothing, the first request, both) from registers alone.
  // gate_grant arrives late in the cycle and only selects one of them.
  for (genvar grant_case = 0; grant_case < 3; grant_case++) begin : g_step
    localparam logic [1:0] GRANT = 2'((1 << grant_case) - 1);

    logic [1:0] granted;
    logic       first_ftx;
    logic       first_park;
    logic       first_done;
    logic       second_allowed;
    logic       second_ftx;
    logic       second_park;
    logic       withdraw;
    logic       issue;
    logic       current_empty;
    logic       write_park;
    logic       write_park_last;
    logic       pop_park;
    logic       park_occupied_next;
    logic       stream_open_next;
    logic       parking_open_next;
    logic [1:0] park_beat_next;
    logic       load_queue;
    logic [6:0] loaded_count_next;
    logic       next_valid;
    piece_t     next_piece [2];
    logic [3:0] reserved_next;
    logic       room_next;
    logic [1:0] queue_requested;
    logic       side_continue;
    logic       side_start;
    logic       side_valid_next;
    logic       side_config_next;
    logic       load_park_beat;
    logic       load_config_reply;
    logic       side_pending_next;
    logic       side_first_next;
    logic [1:0] side_class_next;
    logic [4:0] side_credits_next;
    logic [8:0] side_bytes_next;
    logic       side_requested;
    logic [1:0] next_requested;
    logic [3:0] req_class;
    logic [9:0] req_data;
    logic [17:0] req_bytes;
    logic        lower;

    // map requests onto pieces in order
    assign granted[0] = requested[0] && GRANT[0];
    assign granted[1] = requested[1] && (requested[0] ? GRANT[1] : GRANT[0]);

    // settle the first piece
    always_comb begin
      first_ftx = 1'b0;
      first_park = 1'b0;
      if (current_valid && current_piece[0].pending) begin
        if (!current_piece[0].first) begin
          first_park = current_queue && parking_open;
          first_ftx = !first_park && room;
        end else begin
          first_ftx = granted[0];
          first_park = current_queue && np[0] && !granted[0] && (requested[0] || park_occupied);
        end
      end
    end

    assign first_done = first_ftx || first_park;
    assign second_allowed = current_valid && current_piece[1].pending
                         && (!current_piece[0].pending || first_done);

    // settle the second piece, one park write per cycle
    assign second_ftx = second_allowed && granted[1];
    assign second_park = second_allowed && !first_park && current_queue && np[1] && !granted[1]
                      && (requested[1] || park_occupied);

    // return a refused side item to its source
    assign withdraw = side_valid && side_piece.pending && side_piece.first && requested[0] && !granted[0];

    assign issue = first_ftx || second_ftx;
    assign lower = !first_ftx;
    assign current_empty = !current_valid || withdraw
                        || ((!current_piece[0].pending || first_done)
                            && (!current_piece[1].pending || second_ftx || second_park));

    // park occupancy after this cycle's write and pop
    assign write_park = first_park || second_park;
    assign write_park_last = first_park ? item_piece[0].last : item_piece[1].last;

    always_comb begin
      logic       open_next;
      logic [2:0] complete_next;
      open_next = write_park ? !write_park_last : park_open;
      complete_next = park_complete + 3'(write_park && write_park_last) - 3'(pop_park);
      park_occupied_next = open_next || complete_next != 3'd0;
    end

    // track open TLPs on the framed stream and in the park
    always_comb begin
      stream_open_next = stream_open;
      if (second_ftx) begin
        stream_open_next = !current_piece[1].last;
      end else if (first_ftx) begin
        stream_open_next = !current_piece[0].last;
      end
      parking_open_next = parking_open;
      if (first_park) begin
        parking_open_next = !item_piece[0].last;
      end else if (second_park) begin
        parking_open_next = !item_piece[1].last;
      end
    end

    // step through the parked beats
    always_comb begin
      park_beat_next = park_beat;
      pop_park = 1'b0;
      if (side_valid && !side_config && first_ftx) begin
        if (side_piece.last) begin
          park_beat_next = 2'd0;
          pop_park = 1'b1;
        end else begin
          park_beat_next = park_beat + 2'd1;
        end
      end
    end

    // load the queue item, frozen while a side item is under way
    assign load_queue = (!item_valid || (!side_valid && current_empty)) && prefetch_valid;
    assign loaded_count_next = loaded_count + 7'(load_queue);

    always_comb begin
      next_valid = item_valid;
      next_piece = item_piece;
      if (load_queue) begin
        next_valid = 1'b1;
        next_piece = prefetch_piece[0];
      end else if (!side_valid) begin
        next_valid = item_valid && !current_empty;
        next_piece[0].pending = item_piece[0].pending && !first_done;
        next_piece[1].pending = item_piece[1].pending && !(second_ftx || second_park);
      end
    end

    // count packer space from issue to packer pop
    assign reserved_next = reserved + 4'(issue) - 4'(popped);
    assign room_next = issue ? room_after_issue : room_after_idle;

    // Queue requests follow piece order.
    always_comb begin
      logic [1:0] eligible;
      for (int piece = 0; piece < 2; piece++) begin
        eligible[piece] = next_valid && next_piece[piece].pending && next_piece[piece].first
                       && room_next && link_active
                       && (load_queue ? streaming_loaded[piece] : streaming_held[piece])
                       && !(next_piece[piece].tlp_class == CLASS_NP && park_occupied_next);
      end
      queue_requested[0] = eligible[0];
      queue_requested[1] = eligible[1] && (!next_piece[0].pending || !next_piece[0].first || eligible[0]
                                           || (next_piece[0].tlp_class == CLASS_NP && park_occupied_next));
    end

    // Side items (the configuration reply, then parked TLPs) start at a TLP
    // boundary. They wait for a few cycles after a refusal unless the queue
    // item requested nothing in this cycle, so that posted traffic keeps
    // moving. The current requests stand in for the next ones to keep the
    // start off the request path.
    assign side_continue = side_valid && !side_config && first_ftx && !side_piece.last;
    assign side_start = !side_valid && !stream_open_next && (start_config || park_head_valid)
                     && (retry == 4'd0 || requested == 2'b00);

    // Side data is chosen from registers alone. Without a side item the
    // candidate is loaded in every cycle, and only side_valid depends on the
    // decision to start.
    always_comb begin
      load_park_beat = side_valid ? side_continue : !start_config;
      load_config_reply = !side_valid && start_config;
      side_valid_next = (side_valid && !current_empty) || side_continue || side_start;
      side_config_next = side_valid ? side_config : start_config;
      side_pending_next = side_continue || side_start || (side_piece.pending && !first_done);
      side_first_next = side_piece.first;
      side_class_next = side_piece.tlp_class;
      side_credits_next = side_piece.credits;
      side_bytes_next = side_piece.bytes;
      if (load_park_beat) begin
        side_first_next = !side_valid;
        side_class_next = CLASS_NP;
        side_credits_next = park_read_credits;
        side_bytes_next = park_read_bytes;
      end else if (load_config_reply) begin
        side_first_next = 1'b1;
        side_class_next = CLASS_P;
        side_credits_next = 5'd1;
        side_bytes_next = 9'd32;
      end
      side_requested = side_valid_next && side_pending_next && side_first_next
                    && room_next && link_active;
    end

    assign next_requested = side_valid_next ? {1'b0, side_requested} : queue_requested;

    // Request fields for the credit gate. Those of a slot without a request
    // are free, so the queue piece is chosen without the eligibility terms.
    always_comb begin
      logic second_first;
      second_first = !(next_piece[0].pending && next_piece[0].first)
                  || (next_piece[0].tlp_class == CLASS_NP && park_occupied_next);
      for (int slot = 0; slot < 2; slot++) begin
        if (side_valid_next) begin
          req_class[2*slot +: 2] = side_class_next;
          req_data[5*slot +: 5] = side_credits_next;
          req_bytes[9*slot +: 9] = side_bytes_next;
        end else if (slot == 0 && !second_first) begin
          req_class[2*slot +: 2] = next_piece[0].tlp_class;
          req_data[5*slot +: 5] = next_piece[0].credits;
          req_bytes[9*slot +: 9] = next_piece[0].bytes;
        end else begin
          req_class[2*slot +: 2] = next_piece[1].tlp_class;
          req_data[5*slot +: 5] = next_piece[1].credits;
          req_bytes[9*slot +: 9] = next_piece[1].bytes;
        end
      end
    end

    assign step[grant_case] = '{
      first_ftx: first_ftx,
      first_park: first_park,
      second_park: second_park,
      withdraw: withdraw,
      issue: issue,
      load_queue: load_queue,
      park_pop: pop_park,
      stream_open: stream_open_next,
      parking_open: parking_open_next,
      park_beat: withdraw ? 2'd0 : park_beat_next,
      reserved: reserved_next,
      room: room_next,
      loaded_count: loaded_count_next,
      item_valid: next_valid,
      item_pending: {next_piece[1].pending, next_piece[0].pending},
      side_valid: side_valid_next,
      side_config: side_config_next,
      side_start: side_start,
      side_pending: side_pending_next,
      load_park_beat: load_park_beat,
      requested: next_requested,
      np_release: 2'(granted[0] && np[0]) + 2'(granted[1] && np[1]),
      req_class: req_class,
      req_data: req_data,
      req_bytes: req_bytes,
      seg_valid: {first_ftx && second_ftx, issue},
      seg_first: {current_piece[1].first, current_piece[lower].first},
      seg_last: {current_piece[1].last, current_piece[lower].last},
      seg_low: {current_piece[1].low, current_piece[lower].low},
      seg_high: {current_piece[1].high, current_piece[lower].high},
      seg_seq: current_piece[lower].first ? seq_plus_one : next_seq,
      starts: 2'(issue && current_piece[lower].first) + 2'(first_ftx && second_ftx && current_piece[1].first)
    };
  end

  // select by the grant
  always_comb begin
    chosen = step[0];
    if (gate_grant[1]) begin
      chosen = step[2];
    end else if (gate_grant[0]) begin
      chosen = step[1];
    end
  end

  assign prefetch_pop = chosen.load_queue;

  // write queue pieces into the park
  assign park_write = chosen.first_park || chosen.second_park;
  assign park_pop = chosen.park_pop;

  // The park is read from registers alone: the next beat of the TLP under
  // way, or beat 0 of the head entry for a new side turn.
  assign park_read_beat = side_valid ? park_beat + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      side_valid <= 1'b0;
      side_config <= 1'b0;
      requested <= '0;
      loaded_count <= '0;
      reserved <= '0;
      popped <= 1'b0;
      room <= 1'b0;
      parking_open <= 1'b0;
      stream_open <= 1'b0;
      park_beat <= '0;
      retry <= '0;
      config_hold <= 1'b0;
      cfg_reply_taken <= 1'b0;
      np_release <= '0;
      side_piece.pending <= 1'b0;
      for (int piece = 0; piece < 2; piece++) begin
        item_piece[piece].pending <= 1'b0;
      end
    end else begin
      item_valid <= chosen.item_valid;
      side_valid <= chosen.side_valid;
      side_config <= chosen.side_config;
      requested <= chosen.requested;
      loaded_count <= chosen.loaded_count;
      reserved <= chosen.reserved;
      popped <= packer_pop;
      room <= chosen.room;
      parking_open <= chosen.parking_open;
      stream_open <= chosen.stream_open;
      park_beat <= chosen.park_beat;
      if (chosen.withdraw) begin
        retry <= RETRY_CYCLES;
      end else if (retry != 4'd0) begin
        retry <= retry - 4'd1;
      end
      config_hold <= (chosen.side_start && start_config) || (config_hold && !cfg_reply_taken && !chosen.withdraw);
      cfg_reply_taken <= side_valid && side_config && chosen.first_ftx;
      np_release <= chosen.np_release;
      side_piece.pending <= chosen.side_pending;
      for (int piece = 0; piece < 2; piece++) begin
        item_piece[piece].pending <= chosen.item_pending[piece];
      end
    end
  end

  // queue item and side item contents
  always_ff @(posedge clk) begin
    if (chosen.load_queue) begin
      item_data <= prefetch_data[prefetch_head];
      for (int piece = 0; piece < 2; piece++) begin
        {item_piece[piece].first, item_piece[piece].last, item_piece[piece].low, item_piece[piece].high,
         item_piece[piece].tlp_class, item_piece[piece].credits, item_piece[piece].bytes,
         item_piece[piece].more} <=
          {prefetch_piece[0][piece].first, prefetch_piece[0][piece].last,
           prefetch_piece[0][piece].low, prefetch_piece[0][piece].high,
           prefetch_piece[0][piece].tlp_class, prefetch_piece[0][piece].credits,
           prefetch_piece[0][piece].bytes, prefetch_piece[0][piece].more};
      end
    end
    if (chosen.load_park_beat) begin
      side_data <= park_read_data;
      side_piece.first <= !side_valid;
      side_piece.last <= park_read_last;
      side_piece.low <= park_read_low;
      side_piece.high <= park_read_high;
      side_piece.tlp_class <= CLASS_NP;
      side_piece.credits <= park_read_credits;
      side_piece.bytes <= park_read_bytes;
      side_piece.more <= 4'd0;
    end else if (!side_valid && start_config) begin
      side_data <= {96'h0, cfg_reply_tlp};
      side_piece.first <= 1'b1;
      side_piece.last <= 1'b1;
      side_piece.low <= 3'd0;
      side_piece.high <= 3'd4;
      side_piece.tlp_class <= CLASS_P;
      side_piece.credits <= 5'd1;
      side_piece.bytes <= 9'd32;
      side_piece.more <= 4'd0;
    end
  end

  // register the requests to the credit gate
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_req_valid <= '0;
    end else begin
      gate_req_valid <= chosen.requested[0] ? chosen.requested : {1'b0, chosen.requested[1]};
    end
  end

  always_ff @(posedge clk) begin
    gate_req_class <= chosen.req_class;
    gate_req_data <= chosen.req_data;
    gate_req_bytes <= chosen.req_bytes;
  end

  dll_tx_np_park u_park (
    .clk           (clk),
    .rst           (rst),
    .write         (park_write),
    .write_second  (!chosen.first_park),
    .write_first   ({1'b1, item_piece[0].first}),
    .write_last    ({item_piece[1].last, item_piece[0].last}),
    .write_data    (item_data),
    .write_low     ({item_piece[1].low, item_piece[0].low}),
    .write_high    ({item_piece[1].high, item_piece[0].high}),
    .write_credits ({item_piece[1].credits, item_piece[0].credits}),
    .write_bytes   ({item_piece[1].bytes, item_piece[0].bytes}),
    .occupied      (park_occupied),
    .open_entry    (park_open),
    .complete      (park_complete),
    .head_valid    (park_head_valid),
    .read_beat     (park_read_beat),
    .read_data     (park_read_data),
    .read_last     (park_read_last),
    .read_low      (park_read_low),
    .read_high     (park_read_high),
    .read_credits  (park_read_credits),
    .read_bytes    (park_read_bytes),
    .pop           (park_pop)
  );

  // issue stage

  logic         issue_valid;
  logic [255:0] issue_data;
  logic [1:0]   issue_seg_valid;
  logic [1:0]   issue_seg_first;
  logic [1:0]   issue_seg_last;
  logic [5:0]   issue_seg_low;
  logic [5:0]   issue_seg_high;
  logic [23:0]  issue_seg_seq;
  logic         issue_clock;

  typedef struct packed {
    logic [1:0] seg_valid;
    logic [1:0] seg_first;
    logic [1:0] seg_last;
    logic [5:0] seg_low;
    logic [5:0] seg_high;
  } issue_fields_t;

  issue_fields_t issue_fields;

  logic [23:0]   next_seq_slots;
  logic [1:0]    starts_issued;

  // compact the issued pieces into slots 0 and 1
  always_comb begin
    issue_fields.seg_valid = chosen.seg_valid;
    issue_fields.seg_first = chosen.seg_first;
    issue_fields.seg_last = chosen.seg_last;
    issue_fields.seg_low = chosen.seg_low;
    issue_fields.seg_high = chosen.seg_high;
    next_seq_slots = {chosen.seg_seq, next_seq};
  end

  assign starts_issued = chosen.starts;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_seg_valid <= '0;
      next_seq <= '0;
    end else begin
      issue_valid <= chosen.issue;
      issue_seg_valid <= issue_fields.seg_valid;
      if (link_state == LINK_INACTIVE) begin
        next_seq <= '0;
      end else begin
        next_seq <= starts_issued == 2'd0 ? next_seq : starts_issued == 2'd1 ? seq_plus_one : seq_plus_two;
      end
    end
  end

  dll_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (chosen.issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_data <= current_data;
    issue_seg_first <= issue_fields.seg_first;
    issue_seg_last <= issue_fields.seg_last;
    issue_seg_low <= issue_fields.seg_low;
    issue_seg_high <= issue_fields.seg_high;
    issue_seg_seq <= next_seq_slots;
  end

  logic        lcrc_valid;
  logic [1:0]  lcrc_last;
  logic [63:0] lcrc_value;

  dll_lcrc #(
    .ENGINES (2)
  ) u_lcrc (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (issue_valid),
    .in_data      (issue_data),
    .in_seg_valid (issue_seg_valid),
    .in_seg_first (issue_seg_first),
    .in_seg_last  (issue_seg_last),
    .in_seg_low   (issue_seg_low),
    .in_seg_high  (issue_seg_high),
    .in_seg_seq   (issue_seg_seq),
    .out_valid    (lcrc_valid),
    .out_seg_last (lcrc_last),
    .out_seg_lcrc (lcrc_value)
  );

  // delay the beat beside the LCRC pipeline
  logic [2:0]   delay_valid;
  logic [255:0] delay_data [3];
  logic [39:0]  delay_fields [3];

  for (genvar stage = 0; stage < 3; stage++) begin : g_delay
    logic         source_valid;
    logic [255:0] source_data;
    logic [39:0]  source_fields;
    logic         stage_clock;
    logic [255:0] stage_data;
    logic [39:0]  stage_fields;

    if (stage == 0) begin : g_first
      assign source_valid = issue_valid;
      assign source_data = issue_data;
      assign source_fields = {issue_seg_valid, issue_seg_first, issue_seg_low, issue_seg_high,
                              issue_seg_seq};
    end else begin : g_next
      assign source_valid = delay_valid[stage-1];
      assign source_data = delay_data[stage-1];
      assign source_fields = delay_fields[stage-1];
    end

    dll_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_data <= source_data;
      stage_fields <= source_fields;
    end

    assign delay_data[stage] = stage_data;
    assign delay_fields[stage] = stage_fields;

    always_ff @(posedge clk) begin
      if (rst) begin
        delay_valid[stage] <= 1'b0;
      end else begin
        delay_valid[stage] <= source_valid;
      end
    end
  end

  // The engine's last flags equal the delayed ones, so they are used directly.
  assign ftx_valid = delay_valid[2] && lcrc_valid;
  assign ftx_data = delay_data[2];
  assign {ftx_seg_valid, ftx_seg_first, ftx_seg_low, ftx_seg_high, ftx_seg_seq} = delay_fields[2];
  assign ftx_seg_last = lcrc_last;
  assign ftx_seg_lcrc = lcrc_value;

  // packer

  dll_tx_packer #(
    .MAX_STARTS (MAX_STARTS),
    .FRESH_BEATS (PACKER_BEATS)
  ) u_packer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fresh_valid   (ftx_valid),
    .fresh_data    (ftx_data),
    .fresh_seg_valid (ftx_seg_valid),
    .fresh_seg_first (ftx_seg_first),
    .fresh_seg_last  (ftx_seg_last),
    .fresh_seg_low   (ftx_seg_low),
    .fresh_seg_high  (ftx_seg_high),
    .fresh_seg_seq   (ftx_seg_seq),
    .fresh_seg_lcrc  (ftx_seg_lcrc),
    .fresh_pop     (packer_pop),
    .rtx_valid     (rtx_valid),
    .rtx_ready     (rtx_ready),
    .rtx_data      (rtx_data),
    .rtx_seg_valid (rtx_seg_valid),
    .rtx_seg_first (rtx_seg_first),
    .rtx_seg_last  (rtx_seg_last),
    .rtx_seg_low   (rtx_seg_low),
    .rtx_seg_high  (rtx_seg_high),
    .rtx_seg_seq   (rtx_seg_seq),
    .rtx_seg_lcrc  (rtx_seg_lcrc),
    .replay_active (replay_active),
    .flush         (link_state == LINK_INACTIVE),
    .dllp_valid    (dllp_valid),
    .dllp_content  (dllp_content),
    .dllp_crc      (dllp_crc),
    .dllp_taken    (dllp_taken),
    .block_data    (block_data),
    .block_k       (block_k)
  );

endmodule
