// Receive sequence check, Ack and Nak
module dll_rx_seq #(
  parameter int MAX_STARTS = 2,
  parameter int STAGING_ENTRIES = 32,
  localparam int SLOTS = MAX_STARTS + 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             link_state,
  input  logic [9:0]             cfg_ack_timer,

  input  logic [SLOTS-1:0]       tlp_valid,
  input  logic [SLOTS-1:0]       tlp_last,
  input  logic [SLOTS-1:0][11:0] tlp_seq,
  input  logic [SLOTS-1:0]       tlp_lcrc_ok,
  input  logic [SLOTS-1:0]       tlp_fits,
  input  logic [SLOTS-1:0]       tlp_cfg,
  input  logic                   tlp_framing,

  input  logic [1:0]             staging_release,
  input  logic                   cfg_release,
  output logic                   staging_empty,

  output logic [SLOTS-1:0]       tlp_accept,
  output logic [SLOTS-1:0]       tlp_expected,
  output logic                   ack_request,
  output logic                   nak_request,
  output logic [11:0]            ack_seq,
  output logic                   err_lcrc,
  output logic                   err_seq,
  output logic                   err_overflow
);

  import dll_pkg::LINK_INACTIVE;

  logic [11:0] next_rcv_seq;
  logic [5:0] staging_used;
  logic cfg_busy;
  logic nak_scheduled;
  logic ack_pending;
  logic [9:0] ack_timer;
  logic ack_due;

  // decide the fate of every TLP that ends in the block, oldest first
  logic [SLOTS-1:0] accept;
  logic [11:0] seq_after;
  logic [11:0] ack_after;
  logic [5:0] staged_count;
  logic cfg_taken;
  logic any_bad;
  logic bad_after_accept;
  logic bad_last;
  logic any_duplicate;
  logic any_lcrc;
  logic any_later;
  logic any_overflow;
  logic active;

  assign active = link_state != LINK_INACTIVE;

  // work out expected numbers and staging room for each count of earlier accepts
  logic [SLOTS:0][11:0] expected_seq;
  logic [SLOTS:0][11:0] last_seq;
  logic [SLOTS-1:0] staging_room;

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      expected_seq[k] = next_rcv_seq + 12'(k);
      last_seq[k] = next_rcv_seq + 12'(k) - 12'd1;
    end
    for (int k = 0; k < SLOTS; k++) begin
      staging_room[k] = staging_used + 6'(k) < 6'(STAGING_ENTRIES);
    end
  end

  // compare every slot against every expected number in parallel
  logic [SLOTS-1:0][SLOTS-1:0] seq_match;
  logic [SLOTS-1:0][SLOTS-1:0] seq_behind;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [11:0] behind;
        behind = expected_seq[k] - tlp_seq[s];
        seq_match[s][k] = behind == 12'd0;
        seq_behind[s][k] = behind != 12'd0 && behind <= 12'd2048;
      end
    end
  end

  // mark the TLPs whose sequence number can be accepted
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tlp_expected[s] = |seq_match[s];
    end
  end

  always_comb begin
    logic [SLOTS:0] accepted_before;
    logic [SLOTS:0] staged_before;
    logic match;
    logic behind;
    logic room;
    accepted_before = '0;
    accepted_before[0] = 1'b1;
    staged_before = '0;
    staged_before[0] = 1'b1;
    accept = '0;
    staged_count = '0;
    cfg_taken = 1'b0;
    any_lcrc = 1'b0;
    any_later = 1'b0;
    any_overflow = 1'b0;
    any_duplicate = 1'b0;
    bad_after_accept = 1'b0;
    bad_last = tlp_framing & active;
    for (int s = 0; s < SLOTS; s++) begin
      match = |(seq_match[s] & accepted_before[SLOTS-1:0]);
      behind = |(seq_behind[s] & accepted_before[SLOTS-1:0]);
      room = tlp_cfg[s] ? (!cfg_busy && !cfg_taken) : |(staging_room & staged_before[SLOTS-1:0]);
      // a TLP without room in its data region is judged like a bad LCRC, but only if it is the expected one
      if (tlp_valid[s] && tlp_last[s] && active) begin
        if (!tlp_lcrc_ok[s] || (match && !tlp_fits[s])) begin
          any_lcrc = 1'b1;
        end else if (match && room) begin
          accept[s] = 1'b1;
          accepted_before = accepted_before << 1;
          if (tlp_cfg[s]) begin
            cfg_taken = 1'b1;
          end else begin
            staged_count = staged_count + 6'd1;
            staged_before = staged_before << 1;
          end
        end else if (match) begin
          any_overflow = 1'b1;
        end else if (behind) begin
          any_duplicate = 1'b1;
        end else begin
          any_later = 1'b1;
        end
        // track link order of bad TLPs and accepts
        if (!tlp_lcrc_ok[s] || !behind) begin
          bad_after_accept = bad_after_accept | (!accept[s] && !accepted_before[0]);
          bad_last = !accept[s];
        end
      end
    end
    any_bad = any_lcrc | any_later | any_overflow | (tlp_framing & active);
    seq_after = '0;
    ack_after = '0;
    for (int k = 0; k <= SLOTS; k++) begin
      if (accepted_before[k]) begin
        seq_after = expected_seq[k];
        ack_after = last_seq[k];
      end
    end
  end

  // sequence number and staging occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      next_rcv_seq <= '0;
      staging_used <= '0;
      cfg_busy <= 1'b0;
      tlp_accept <= '0;
    end else begin
      next_rcv_seq <= active ? seq_after : '0;
      staging_used <= staging_used + staged_count - {4'd0, staging_release};
      cfg_busy <= (cfg_busy & ~cfg_release) | cfg_taken;
      tlp_accept <= accept;
    end
  end

  assign staging_empty = staging_used == '0;

  // Nak once until a TLP is accepted, in link order within the block
  // A bad TLP behind an accept always draws the Nak, and the last bad TLP or
  // accept of the block sets or clears NAK_SCHEDULED.
  logic send_nak;

  assign send_nak = (any_bad & ~nak_scheduled) | bad_after_accept;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      nak_scheduled <= 1'b0;
    end else if (any_bad || (|accept)) begin
      nak_scheduled <= bad_last;
    end
  end

  // coalesce Acks under the configured timer
  assign ack_due = ack_pending && ack_timer >= cfg_ack_timer;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      ack_pending <= 1'b0;
      ack_timer <= '0;
    end else if (send_nak || ack_due) begin
      ack_pending <= |accept;
      ack_timer <= '0;
    end else begin
      ack_pending <= ack_pending | (|accept) | any_duplicate;
      ack_timer <= (ack_pending && ack_timer != 10'h3FF) ? ack_timer + 10'd1 : ack_timer;
    end
  end

  // duplicates are acknowledged at once because the partner is already replaying
  logic duplicate_ack;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      duplicate_ack <= 1'b0;
    end else begin
      duplicate_ack <= any_duplicate & ~send_nak;
    end
  end

  // requests to the DLLP builder
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_request <= 1'b0;
      nak_request <= 1'b0;
      ack_seq <= 12'hFFF;
      err_lcrc <= 1'b0;
      err_seq <= 1'b0;
      err_overflow <= 1'b0;
    end else begin
      nak_request <= send_nak;
      ack_request <= ~send_nak & (ack_due | duplicate_ack);
      ack_seq <= active ? ack_after : 12'hFFF;
      err_lcrc <= any_lcrc;
      err_seq <= any_later;
      err_overflow <= any_overflow;
    end
  end

endmodule
