// Receive deframer
module dll_rx_deframer #(
  parameter int MAX_STARTS = 2,
  localparam int SLOTS = MAX_STARTS + 1
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         rx_block_valid,
  input  logic [255:0]                 rx_block_data,
  input  logic [31:0]                  rx_block_k,
  input  logic [MAX_STARTS-1:0][7:0]   rx_dllp_select,

  output logic [MAX_STARTS-1:0]        dllp_found,
  output logic [48*MAX_STARTS-1:0]     dllp_bytes,

  output logic [SLOTS-1:0]             tlp_valid,
  output logic [SLOTS-1:0]             tlp_first,
  output logic [SLOTS-1:0]             tlp_last,
  output logic [SLOTS-1:0][2:0]        tlp_low,
  output logic [SLOTS-1:0][2:0]        tlp_high,
  output logic [SLOTS-1:0][11:0]       tlp_seq,
  output logic [SLOTS-1:0]             tlp_lcrc_ok,
  output logic [SLOTS-1:0][1:0]        tlp_class,
  output logic [SLOTS-1:0]             tlp_cfg,
  output logic [SLOTS-1:0][127:0]      tlp_hdr,
  output logic [SLOTS-1:0][5:0]        tlp_payload_start,
  output logic [7:0][31:0]             tlp_data,
  output logic                         tlp_abort,
  output logic                         tlp_framing,
  output logic                         err_framing
);

  import dll_pkg::SYM_STP;
  import dll_pkg::SYM_SDP;
  import dll_pkg::SYM_END;
  import dll_pkg::SYM_EDB;
  import dll_pkg::CLASS_P;
  import dll_pkg::CLASS_NP;
  import dll_pkg::CLASS_CPL;
  import dll_pkg::CFG_MSG_CODE;
  import dll_pkg::VENDOR_ID;

  // raw blocks N-1 (framed now) and N (look-ahead)
  logic [255:0] prev_data;
  logic [31:0] prev_k;
  logic [31:0] cur_k;
  logic prev_valid;

  assign cur_k = rx_block_valid ? rx_block_k : '0;

  always_ff @(posedge clk) begin
    prev_data <= rx_block_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_k <= '0;
      prev_valid <= 1'b0;
    end else begin
      prev_k <= cur_k;
      prev_valid <= rx_block_valid;
    end
  end

  function automatic logic is_symbol(input logic [255:0] data, input logic [31:0] k, input int b,
                                     input logic [7:0] symbol);
    return k[b] && data[8*b +: 8] == symbol;
  endfunction

  // locate DLLPs in the current block, one carried from dword 7 of the previous block
  // The destripe stage has already marked them, so this is a one-hot select.
  logic [7:0][47:0] dllp_candidate_bytes;

  always_comb begin
    dllp_candidate_bytes[0] = {rx_block_data[23:0], prev_data[255:232]};
    for (int d = 0; d < 7; d++) begin
      dllp_candidate_bytes[d+1] = rx_block_data[32*d+8 +: 48];
    end
    dllp_bytes = '0;
    for (int s = 0; s < MAX_STARTS; s++) begin
      dllp_found[s] = rx_dllp_select[s] != 8'd0;
      for (int p = 0; p < 8; p++) begin
        if (rx_dllp_select[s][p]) dllp_bytes[48*s +: 48] = dllp_bytes[48*s +: 48] | dllp_candidate_bytes[p];
      end
    end
  end

  // token flags of block N-1, TLP bytes shifted by 3 onto dwords
  logic [7:0][31:0] aligned;
  logic [31:0] aligned_next0;
  logic [9:2] end_token;
  logic [9:2] edb_token;
  logic [7:0] stp_token;
  logic [7:0] sdp_token;
  logic [7:0][11:0] start_seq;
  logic too_many_starts;

  always_comb begin
    logic [255:0] stream_data;
    logic [31:0] stream_k;
    int starts;
    starts = 0;
    for (int k = 0; k < 7; k++) begin
      aligned[k] = prev_data[32*k+24 +: 32];
    end
    aligned[7] = {rx_block_data[23:0], prev_data[255:248]};
    aligned_next0 = rx_block_data[55:24];
    for (int j = 2; j < 10; j++) begin
      stream_data = (j < 8) ? prev_data : rx_block_data;
      stream_k = (j < 8) ? prev_k : cur_k;
      end_token[j] = is_symbol(stream_data, stream_k, 4*(j%8)+3, SYM_END) || is_symbol(stream_data, stream_k, 4*(j%8)+3, SYM_EDB);
      edb_token[j] = is_symbol(stream_data, stream_k, 4*(j%8)+3, SYM_EDB);
    end
    for (int k = 0; k < 8; k++) begin
      stp_token[k] = is_symbol(prev_data, prev_k, 4*k, SYM_STP);
      sdp_token[k] = is_symbol(prev_data, prev_k, 4*k, SYM_SDP);
      start_seq[k] = {prev_data[32*k+8 +: 4], prev_data[32*k+16 +: 8]};
      if (stp_token[k] || sdp_token[k]) starts = starts + 1;
    end
    too_many_starts = starts > MAX_STARTS;
  end

  // frame stage registers
  logic [7:0][31:0] frame_data;
  logic [31:0] frame_next0;
  logic [7:0] frame_start;
  logic [7:0] frame_last;
  logic [7:0] frame_edb;
  logic [7:0][11:0] frame_seq;
  logic frame_too_many;
  logic frame_block_valid;

  always_ff @(posedge clk) begin
    frame_data <= aligned;
    frame_next0 <= aligned_next0;
    frame_seq <= start_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= '0;
      frame_last <= '0;
      frame_edb <= '0;
      frame_too_many <= 1'b0;
      frame_block_valid <= 1'b0;
    end else begin
      frame_block_valid <= prev_valid;
      frame_start <= stp_token;
      frame_last <= end_token[9:2];
      frame_edb <= edb_token[9:2];
      frame_too_many <= too_many_starts;
    end
  end

  // split the block into pieces of TLPs
  logic open_tlp;
  logic [3:0] open_blocks;
  logic [11:0] open_seq;
  logic [7:0] in_packet;
  logic [7:0] piece_begin;
  logic [7:0] piece_end;
  logic start_inside;
  logic framing_error;
  logic open_next;
  logic [SLOTS-1:0] split_valid;
  logic [SLOTS-1:0] split_first;
  logic [SLOTS-1:0] split_last;
  logic [SLOTS-1:0][2:0] split_low;
  logic [SLOTS-1:0][2:0] split_high;
  logic [SLOTS-1:0][11:0] split_seq;
  logic [SLOTS-1:0] split_edb;
  logic [11:0] open_seq_next;

  always_comb begin
    logic carry;
    carry = open_tlp;
    start_inside = 1'b0;
    for (int k = 0; k < 8; k++) begin
      start_inside = start_inside | (frame_start[k] & carry);
      in_packet[k] = frame_start[k] | carry;
      piece_begin[k] = frame_start[k] | (k == 0 && carry);
      piece_end[k] = in_packet[k] & (frame_last[k] | k == 7);
      carry = in_packet[k] & ~frame_last[k];
    end
    // an idle block or a missing END inside a TLP also breaks the framing
    framing_error = frame_too_many | start_inside | (open_tlp & ~frame_block_valid) | (open_tlp & open_blocks == 4'd10);
    open_next = carry & ~framing_error;
  end

  always_comb begin
    int begins;
    int ends;
    begins = 0;
    ends = 0;
    split_valid = '0;
    split_first = '0;
    split_last = '0;
    split_low = '0;
    split_high = '0;
    split_seq = '0;
    split_edb = '0;
    open_seq_next = open_seq;
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (piece_begin[k] && begins == s) begin
          split_valid[s] = ~framing_error;
          split_first[s] = frame_start[k];
          split_low[s] = 3'(k);
          split_seq[s] = frame_start[k] ? frame_seq[k] : open_seq;
        end
        if (piece_end[k] && ends == s) begin
          split_last[s] = frame_last[k];
          split_edb[s] = frame_edb[k];
          split_high[s] = 3'(k);
        end
      end
      if (piece_begin[k]) begins = begins + 1;
      if (piece_end[k]) ends = ends + 1;
      if (frame_start[k]) open_seq_next = frame_seq[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_tlp <= 1'b0;
      open_blocks <= '0;
    end else begin
      open_tlp <= open_next;
      open_blocks <= (open_next && open_tlp && frame_start == '0) ? open_blocks + 4'd1 : '0;
    end
    open_seq <= open_seq_next;
  end

  // piece stage registers, the LCRC engines start here
  logic [7:0][31:0] piece_data;
  logic [31:0] piece_next0;
  logic [SLOTS-1:0] piece_valid;
  logic [SLOTS-1:0] piece_first;
  logic [SLOTS-1:0] piece_last;
  logic [SLOTS-1:0][2:0] piece_low;
  logic [SLOTS-1:0][2:0] piece_high;
  logic [SLOTS-1:0][11:0] piece_seq;
  logic [SLOTS-1:0] piece_edb;
  logic piece_abort;

  always_ff @(posedge clk) begin
    piece_data <= frame_data;
    piece_next0 <= frame_next0;
    piece_first <= split_first;
    piece_last <= split_last;
    piece_low <= split_low;
    piece_high <= split_high;
    piece_seq <= split_seq;
    piece_edb <= split_edb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= '0;
      piece_abort <= 1'b0;
      err_framing <= 1'b0;
    end else begin
      piece_valid <= split_valid;
      piece_abort <= framing_error & open_tlp;
      err_framing <= framing_error;
    end
  end

  // LCRC engines, one more than the starts
  logic [SLOTS-1:0] engine_last;
  logic [32*SLOTS-1:0] engine_lcrc;
  logic engine_valid;
  logic [3*SLOTS-1:0] engine_low;
  logic [3*SLOTS-1:0] engine_high;
  logic [12*SLOTS-1:0] engine_seq;

  assign engine_low = piece_low;
  assign engine_high = piece_high;
  assign engine_seq = piece_seq;

  dll_lcrc #(
    .ENGINES (SLOTS)
  ) u_lcrc (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (|piece_valid),
    .in_data      (piece_data),
    .in_seg_valid (piece_valid),
    .in_seg_first (piece_first),
    .in_seg_last  (piece_last),
    .in_seg_low   (engine_low),
    .in_seg_high  (engine_high),
    .in_seg_seq   (engine_seq),
    .out_valid    (engine_valid),
    .out_seg_last (engine_last),
    .out_seg_lcrc (engine_lcrc)
  );

  // pick the received LCRC of each piece
  logic [SLOTS-1:0][31:0] gather_lcrc;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      gather_lcrc[s] = (piece_high[s] == 3'd7) ? piece_next0 : piece_data[piece_high[s] + 3'd1];
    end
  end

  // check stages, aligned with the LCRC engines
  logic [3:0][7:0][31:0] check_data;
  logic [3:0][SLOTS-1:0] check_valid;
  logic [3:0][SLOTS-1:0] check_first;
  logic [3:0][SLOTS-1:0] check_last;
  logic [3:0][SLOTS-1:0][2:0] check_low;
  logic [3:0][SLOTS-1:0][2:0] check_high;
  logic [3:0][SLOTS-1:0][11:0] check_seq;
  logic [2:0][SLOTS-1:0] check_edb;
  logic [2:0][SLOTS-1:0][31:0] check_lcrc;
  logic [3:0] check_abort;
  logic [3:0] check_framing;
  logic [SLOTS-1:0] verdict_lcrc_ok;

  // gather headers and payload starts in the last check stage
  // The pieces are gathered late, so that only one stage of header registers is needed.
  logic [3:0][31:0] open_hdr;
  logic [2:0] open_hdr_count;
  logic signed [5:0] open_payload_start;
  logic [SLOTS-1:0][3:0][31:0] gather_hdr;
  logic [SLOTS-1:0][5:0] gather_payload_start;
  logic [3:0][31:0] open_hdr_next;
  logic [2:0] open_hdr_count_next;
  logic signed [5:0] open_payload_start_next;

  always_comb begin
    open_hdr_next = open_hdr;
    open_hdr_count_next = open_hdr_count;
    open_payload_start_next = open_payload_start;
    for (int s = 0; s < SLOTS; s++) begin
      logic signed [5:0] start;
      for (int m = 0; m < 4; m++) begin
        if (check_first[2][s]) begin
          gather_hdr[s][m] = (int'(check_low[2][s]) + m < 8) ? check_data[2][check_low[2][s] + 3'(m)] : '0;
        end else if (m < int'(open_hdr_count)) begin
          gather_hdr[s][m] = open_hdr[m];
        end else begin
          gather_hdr[s][m] = check_data[2][3'(m) - open_hdr_count];
        end
      end
      if (check_first[2][s]) begin
        start = $signed({3'd0, check_low[2][s]}) + 6'sd3 + $signed({5'd0, check_data[2][check_low[2][s]][5]});
      end else begin
        // keep the unit phase (start mod 4) once the payload began two blocks back
        start = open_payload_start - 6'sd8;
        if (start < -6'sd12) begin
          start = start + 6'sd8;
        end else if (start < -6'sd8) begin
          start = start + 6'sd4;
        end
      end
      gather_payload_start[s] = start;
      if (check_valid[2][s] && !check_last[2][s]) begin
        open_hdr_next = gather_hdr[s];
        open_hdr_count_next = (check_first[2][s] && check_low[2][s] > 3'd4) ? 3'(8 - int'(check_low[2][s])) : 3'd4;
        open_payload_start_next = start;
      end
    end
  end

  always_ff @(posedge clk) begin
    open_hdr <= open_hdr_next;
    open_hdr_count <= open_hdr_count_next;
    open_payload_start <= open_payload_start_next;
  end

  // decode class and configuration messages
  // Every dword position is decoded in parallel, and the header's own positions then pick the flags,
  // which is shorter than decoding the gathered words.
  function automatic logic [1:0] class_of(input logic has_data, input logic [4:0] kind);
    if (kind == 5'b01010 || kind == 5'b01011) return CLASS_CPL;
    if ((kind[4:1] == 4'b0000 && !has_data) || kind == 5'b00010 || kind[4:1] == 4'b0010
        || kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110) return CLASS_NP;
    return CLASS_P;
  endfunction

  function automatic logic cfg_first(input logic [7:0] format_type, input logic [9:0] length);
    return format_type == 8'h72 && length == 10'd1 || format_type == 8'h32;
  endfunction

  function automatic logic cfg_second(input logic [7:0] code);
    return code == CFG_MSG_CODE;
  endfunction

  function automatic logic cfg_third(input logic [15:0] vendor);
    return {vendor[7:0], vendor[15:8]} == VENDOR_ID;
  endfunction

  logic [SLOTS-1:0][1:0] decode_class;
  logic [SLOTS-1:0] decode_cfg;

  always_comb begin
    logic [9:0][1:0] position_class;
    logic [9:0] position_first;
    logic [9:0] position_second;
    logic [9:0] position_third;
    for (int d = 0; d < 10; d++) begin
      position_class[d] = d < 8 ? class_of(check_data[2][d % 8][6], check_data[2][d % 8][4:0]) : CLASS_P;
      position_first[d] = d < 8 && cfg_first(check_data[2][d % 8][7:0],
                                             {check_data[2][d % 8][17:16], check_data[2][d % 8][31:24]});
      position_second[d] = d < 8 && cfg_second(check_data[2][d % 8][31:24]);
      position_third[d] = d < 8 && cfg_third(check_data[2][d % 8][31:16]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      logic second;
      logic third;
      if (check_first[2][s]) begin
        decode_class[s] = position_class[4'(check_low[2][s])];
        second = position_second[4'(check_low[2][s]) + 4'd1];
        third = position_third[4'(check_low[2][s]) + 4'd2];
        decode_cfg[s] = position_first[4'(check_low[2][s])] && second && third;
      end else begin
        decode_class[s] = class_of(open_hdr[0][6], open_hdr[0][4:0]);
        second = (open_hdr_count >= 3'd2) ? cfg_second(open_hdr[1][31:24]) : position_second[0];
        if (open_hdr_count >= 3'd3) begin
          third = cfg_third(open_hdr[2][31:16]);
        end else begin
          third = position_third[2 - int'(open_hdr_count)];
        end
        decode_cfg[s] = cfg_first(open_hdr[0][7:0], {open_hdr[0][17:16], open_hdr[0][31:24]}) && second && third;
      end
    end
  end

  // register header, class and payload start beside the verdict
  logic [SLOTS-1:0][3:0][31:0] verdict_hdr;
  logic [SLOTS-1:0][5:0] verdict_payload_start;
  logic [SLOTS-1:0][1:0] verdict_class;
  logic [SLOTS-1:0] verdict_cfg;

  always_ff @(posedge clk) begin
    verdict_payload_start <= gather_payload_start;
    verdict_class <= decode_class;
    verdict_cfg <= decode_cfg;
    for (int s = 0; s < SLOTS; s++) begin
      verdict_hdr[s][2:0] <= gather_hdr[s][2:0];
      // a 3-dword header leaves dword 3 zero
      verdict_hdr[s][3] <= gather_hdr[s][0][5] ? gather_hdr[s][3] : '0;
    end
  end

  always_ff @(posedge clk) begin
    check_data[0] <= piece_data;
    check_first[0] <= piece_first;
    check_last[0] <= piece_last;
    check_low[0] <= piece_low;
    check_high[0] <= piece_high;
    check_seq[0] <= piece_seq;
    check_edb[0] <= piece_edb;
    check_lcrc[0] <= gather_lcrc;
    for (int i = 1; i < 3; i++) begin
      check_edb[i] <= check_edb[i-1];
      check_lcrc[i] <= check_lcrc[i-1];
    end
    for (int i = 1; i < 4; i++) begin
      check_data[i] <= check_data[i-1];
      check_first[i] <= check_first[i-1];
      check_last[i] <= check_last[i-1];
      check_low[i] <= check_low[i-1];
      check_high[i] <= check_high[i-1];
      check_seq[i] <= check_seq[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= '0;
      check_abort <= '0;
      check_framing <= '0;
    end else begin
      check_valid[0] <= piece_valid;
      check_abort[0] <= piece_abort;
      check_framing[0] <= err_framing;
      for (int i = 1; i < 4; i++) begin
        check_valid[i] <= check_valid[i-1];
        check_abort[i] <= check_abort[i-1];
        check_framing[i] <= check_framing[i-1];
      end
    end
  end

  // register the LCRC verdict beside the last check stage
  // The compare is too slow to feed the sequence check in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      verdict_lcrc_ok[s] <= engine_valid && engine_last[s] && engine_lcrc[32*s +: 32] == check_lcrc[2][s] && !check_edb[2][s];
    end
  end

  // verdict stage outputs
  assign tlp_valid = check_valid[3];
  assign tlp_first = check_first[3];
  assign tlp_last = check_last[3];
  assign tlp_low = check_low[3];
  assign tlp_high = check_high[3];
  assign tlp_seq = check_seq[3];
  assign tlp_class = verdict_class;
  assign tlp_cfg = verdict_cfg;
  assign tlp_hdr = verdict_hdr;
  assign tlp_payload_start = verdict_payload_start;
  assign tlp_data = check_data[3];
  assign tlp_abort = check_abort[3];
  assign tlp_framing = check_framing[3];
  assign tlp_lcrc_ok = verdict_lcrc_ok;

endmodule
