// Replay unit
module dll_replay
  import dll_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   link_state,
  input  logic [11:0]  cfg_replay_timer,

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
  output logic [63:0]  rtx_seg_lcrc,

  // Ack and Nak
  input  logic         ack_lookup_valid,
  input  logic [7:0]   ack_lookup_index,
  input  logic         ack_valid,
  input  logic         ack_is_nak,
  input  logic [11:0]  ack_seq,

  // to the gate
  input  logic [11:0]  granted_seq,
  output logic [14:0]  replay_free_next,
  output logic [11:0]  replay_acked_next,
  output logic         replay_active,
  output logic [1:0]   replay_num,

  // events
  output logic         pipe_retrain_req,
  output logic         evt_replay,
  output logic         evt_rollover
);

  logic clear;

  assign clear = link_state == LINK_INACTIVE;

  // buffer writes
  logic write_pending;
  logic [7:0] bank_write;
  logic [63:0] bank_write_row;
  logic [511:0] bank_write_data;
  logic [1:0] map_write;
  logic [13:0] map_write_address;
  logic [127:0] map_write_data;
  logic [11:0] tail_seq;
  logic [11:0] sent_seq;
  logic sending;

  dll_replay_write u_write (
    .clk               (clk),
    .rst               (rst),
    .clear             (clear),
    .scan_en           (scan_en),
    .ftx_valid         (ftx_valid),
    .ftx_data          (ftx_data),
    .ftx_seg_valid     (ftx_seg_valid),
    .ftx_seg_first     (ftx_seg_first),
    .ftx_seg_last      (ftx_seg_last),
    .ftx_seg_low       (ftx_seg_low),
    .ftx_seg_high      (ftx_seg_high),
    .ftx_seg_seq       (ftx_seg_seq),
    .ftx_seg_lcrc      (ftx_seg_lcrc),
    .write_pending     (write_pending),
    .bank_write        (bank_write),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .tail_seq          (tail_seq),
    .sent_seq          (sent_seq),
    .sending           (sending)
  );

  // seq map reads, the Ack lookup ahead of replay fetches
  logic fetch_read;
  logic [7:0] fetch_index;
  logic [1:0] map_read;
  logic [6:0] map_read_address;
  logic [7:0] bank_read;
  logic [63:0] bank_read_row;
  logic [511:0] bank_q;
  logic [83:0] map_q;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      map_read[parity] = (ack_lookup_valid && ack_lookup_index[0] == parity[0])
                         || (fetch_read && fetch_index[0] == parity[0]);
    end
    map_read_address = ack_lookup_valid ? ack_lookup_index[7:1] : fetch_index[7:1];
  end

  dll_replay_store u_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bank_write        (bank_write),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .bank_read         (bank_read),
    .bank_read_row     (bank_read_row),
    .bank_q            (bank_q),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .map_read          (map_read),
    .map_read_address  (map_read_address),
    .map_q             (map_q)
  );

  // replay reads
  logic read_start;
  logic [11:0] read_start_seq;
  logic read_busy;
  logic [11:0] acked_seq;

  dll_replay_read u_read (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .scan_en       (scan_en),
    .start         (read_start),
    .start_seq     (read_start_seq),
    .end_seq       (sent_seq),
    .tail_seq      (tail_seq),
    .acked_seq     (acked_seq),
    .busy          (read_busy),
    .lookup_busy   (ack_lookup_valid),
    .fetch_read    (fetch_read),
    .fetch_index   (fetch_index),
    .map_entries   ({map_q[83:77], map_q[64:42], map_q[41:35], map_q[22:0]}),
    .write_pending (write_pending),
    .bank_read     (bank_read),
    .bank_read_row (bank_read_row),
    .bank_q        (bank_q),
    .rtx_valid     (rtx_valid),
    .rtx_ready     (rtx_ready),
    .rtx_data      (rtx_data),
    .rtx_seg_valid (rtx_seg_valid),
    .rtx_seg_first (rtx_seg_first),
    .rtx_seg_last  (rtx_seg_last),
    .rtx_seg_low   (rtx_seg_low),
    .rtx_seg_high  (rtx_seg_high),
    .rtx_seg_seq   (rtx_seg_seq),
    .rtx_seg_lcrc  (rtx_seg_lcrc)
  );

  // An Ack is accepted only for TLPs whose map entries were written before its lookup,
  // so the lookup never reads an entry that is still being written.
  logic [11:0] tail_delayed;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tail_delayed <= 12'hFFF;
    end else begin
      tail_delayed <= tail_seq;
    end
  end

  // check the decoded Ack against the outstanding range, a cycle ahead of the purge
  logic [11:0] free_word;
  logic [11:0] acked_pending;
  logic [11:0] distance;
  logic [11:0] outstanding;
  logic in_range;
  logic advance;
  logic nak_next;
  logic nak;
  logic [11:0] event_seq;
  logic [11:0] entry_end;
  logic [11:0] acked_after;

  assign acked_pending = advance ? event_seq : acked_seq;
  assign distance = ack_seq - acked_pending;
  assign outstanding = tail_delayed - acked_pending;
  assign in_range = distance <= outstanding;
  assign nak_next = ack_valid && ack_is_nak && in_range;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      advance <= 1'b0;
      nak <= 1'b0;
    end else begin
      advance <= ack_valid && distance != 12'd0 && in_range;
      nak <= nak_next;
    end
  end

  always_ff @(posedge clk) begin
    event_seq <= ack_seq;
  end

  // purge up to the end of the acknowledged TLP
  assign entry_end = event_seq[0] ? map_q[76:65] : map_q[34:23];
  assign acked_after = advance ? event_seq : acked_seq;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      acked_seq <= 12'hFFF;
      free_word <= '0;
    end else if (advance) begin
      acked_seq <= event_seq;
      free_word <= entry_end;
    end
  end

  // The gate prepares its limits a cycle ahead, so it takes the values that
  // these registers will hold in the next cycle.
  assign replay_free_next = {advance ? entry_end : free_word, 3'b000};
  assign replay_acked_next = acked_after;

  // replay state
  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_DRAIN,
    REPLAY_READ
  } replay_state_t;

  replay_state_t state;
  replay_state_t state_next;
  logic [11:0] timer;
  logic timer_expired;
  logic rewind;
  logic pending;
  logic replay_start;
  logic rewind_ahead;

  assign timer_expired = state == REPLAY_IDLE && acked_seq != sent_seq && timer >= cfg_replay_timer;
  assign rewind = nak || (timer_expired && !advance);

  always_comb begin
    state_next = state;
    replay_start = 1'b0;
    read_start = 1'b0;
    case (state)
      REPLAY_IDLE: begin
        if (rewind && acked_after != granted_seq) begin
          replay_start = 1'b1;
          state_next = REPLAY_DRAIN;
        end
      end
      REPLAY_READ: begin
        if (!read_busy && (pending || nak) && acked_after != granted_seq) begin
          replay_start = 1'b1;
          state_next = REPLAY_DRAIN;
        end else if (!read_busy) begin
          state_next = REPLAY_IDLE;
        end
      end
      default: begin
        state_next = REPLAY_DRAIN;
      end
    endcase

    // Wait until every granted TLP has left the framer, because the replay sends them too.
    // granted_seq shows a grant only in the next cycle, so read only in a cycle
    // in which replay_active has held the gate.
    if (state_next == REPLAY_DRAIN && replay_active && !sending && sent_seq == granted_seq) begin
      if (acked_after == sent_seq) begin
        state_next = REPLAY_IDLE;
      end else begin
        state_next = REPLAY_READ;
        read_start = 1'b1;
      end
    end
  end

  assign read_start_seq = acked_after + 12'd1;

  // Raise replay_active already in the cycle of a Nak's rewind, so that the
  // gate grants nothing there and the read can start at once. A Nak that
  // leaves nothing granted outstanding starts no replay and raises nothing.
  assign rewind_ahead = nak_next && ack_seq != granted_seq;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= REPLAY_IDLE;
      replay_active <= 1'b0;
      pending <= 1'b0;
    end else begin
      state <= state_next;
      replay_active <= state_next != REPLAY_IDLE || rewind_ahead;
      if (replay_start || state_next == REPLAY_IDLE) begin
        pending <= 1'b0;
      end else if (state == REPLAY_READ && nak) begin
        pending <= 1'b1;
      end
    end
  end

  // replay timer, running while TLPs are outstanding and no replay is in progress
  always_ff @(posedge clk) begin
    if (rst || clear || advance || state != REPLAY_IDLE || acked_seq == sent_seq || replay_start) begin
      timer <= '0;
    end else if (!timer_expired) begin
      timer <= timer + 12'd1;
    end
  end

  // count replays without progress, retrain on the fourth
  logic [1:0] replay_num_base;

  assign replay_num_base = advance ? 2'd0 : replay_num;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      replay_num <= '0;
      evt_replay <= 1'b0;
      evt_rollover <= 1'b0;
    end else begin
      replay_num <= replay_start ? replay_num_base + 2'd1 : replay_num_base;
      evt_replay <= replay_start;
      evt_rollover <= replay_start && replay_num_base == 2'd3;
    end
  end

  assign pipe_retrain_req = evt_rollover;

endmodule
