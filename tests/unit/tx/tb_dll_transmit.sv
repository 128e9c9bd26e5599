// Transmit group testbench
`timescale 1ps/1ps
module tb_dll_transmit;

  parameter int MAX_STARTS = 2;
  parameter int SEED = 1;
  parameter int MIXED_TLPS = 600;
  parameter int BURST_TLPS = 2400;
  parameter int LONG_TLPS = 100;

  localparam int LCLK_PERIOD = 1000;
  localparam int FCLK_PERIOD = 833;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic lclk_rst = 1'b1;
  logic fclk_rst = 1'b1;

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(FCLK_PERIOD / 2) fclk = ~fclk;

  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic         fab_tx_np_ready;
  logic [255:0] fab_tx_data;
  logic [1:0]   fab_tx_sop;
  logic [3:0]   fab_tx_sop_dw;
  logic [1:0]   fab_tx_eop;
  logic [5:0]   fab_tx_eop_dw;
  logic [255:0] pipe_tx_data;
  logic [31:0]  pipe_tx_datak;
  logic [1:0]   link_state;
  logic [1:0]   gate_req_valid;
  logic [3:0]   gate_req_class;
  logic [9:0]   gate_req_data;
  logic [17:0]  gate_req_bytes;
  logic [1:0]   gate_grant;
  logic         ftx_valid;
  logic [255:0] ftx_data;
  logic [1:0]   ftx_seg_valid;
  logic [1:0]   ftx_seg_first;
  logic [1:0]   ftx_seg_last;
  logic [5:0]   ftx_seg_low;
  logic [5:0]   ftx_seg_high;
  logic [23:0]  ftx_seg_seq;
  logic [63:0]  ftx_seg_lcrc;
  logic         rtx_ready;
  logic         rtx_valid;
  logic [255:0] rtx_data;
  logic [1:0]   rtx_seg_valid;
  logic [1:0]   rtx_seg_first;
  logic [1:0]   rtx_seg_last;
  logic [5:0]   rtx_seg_low;
  logic [5:0]   rtx_seg_high;
  logic [23:0]  rtx_seg_seq;
  logic [63:0]  rtx_seg_lcrc;
  logic         replay_active;
  logic         ack_request;
  logic         nak_request;
  logic [11:0]  ack_seq;
  logic         fc_request;
  logic [1:0]   fc_type;
  logic [1:0]   fc_class;
  logic [7:0]   fc_hdr;
  logic [11:0]  fc_data;
  logic         fc_taken;
  logic         cfg_reply_valid;
  logic [159:0] cfg_reply_tlp;
  logic         cfg_reply_taken;

  dll_transmit #(
    .MAX_STARTS (MAX_STARTS)
  ) dut (
    .fclk            (fclk),
    .fclk_rst        (fclk_rst),
    .lclk            (lclk),
    .lclk_rst        (lclk_rst),
    .scan_en         (1'b0),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_np_ready (fab_tx_np_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_sop      (fab_tx_sop),
    .fab_tx_sop_dw   (fab_tx_sop_dw),
    .fab_tx_eop      (fab_tx_eop),
    .fab_tx_eop_dw   (fab_tx_eop_dw),
    .pipe_tx_data    (pipe_tx_data),
    .pipe_tx_datak   (pipe_tx_datak),
    .link_state      (link_state),
    .gate_req_valid  (gate_req_valid),
    .gate_req_class  (gate_req_class),
    .gate_req_data   (gate_req_data),
    .gate_req_bytes  (gate_req_bytes),
    .gate_grant      (gate_grant),
    .ftx_valid       (ftx_valid),
    .ftx_data        (ftx_data),
    .ftx_seg_valid   (ftx_seg_valid),
    .ftx_seg_first   (ftx_seg_first),
    .ftx_seg_last    (ftx_seg_last),
    .ftx_seg_low     (ftx_seg_low),
    .ftx_seg_high    (ftx_seg_high),
    .ftx_seg_seq     (ftx_seg_seq),
    .ftx_seg_lcrc    (ftx_seg_lcrc),
    .rtx_valid       (rtx_valid),
    .rtx_ready       (rtx_ready),
    .rtx_data        (rtx_data),
    .rtx_seg_valid   (rtx_seg_valid),
    .rtx_seg_first   (rtx_seg_first),
    .rtx_seg_last    (rtx_seg_last),
    .rtx_seg_low     (rtx_seg_low),
    .rtx_seg_high    (rtx_seg_high),
    .rtx_seg_seq     (rtx_seg_seq),
    .rtx_seg_lcrc    (rtx_seg_lcrc),
    .replay_active   (replay_active),
    .ack_request     (ack_request),
    .nak_request     (nak_request),
    .ack_seq         (ack_seq),
    .fc_request      (fc_request),
    .fc_type         (fc_type),
    .fc_class        (fc_class),
    .fc_hdr          (fc_hdr),
    .fc_data         (fc_data),
    .fc_taken        (fc_taken),
    .cfg_reply_valid (cfg_reply_valid),
    .cfg_reply_tlp   (cfg_reply_tlp),
    .cfg_reply_taken (cfg_reply_taken)
  );

  // reference CRCs
  function automatic logic [31:0] crc32(input byte unsigned message[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (message[index]) begin
      crc = crc ^ {24'h0, message[index]};
      for (int step = 0; step < 8; step++) begin
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16(input logic [31:0] content);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < 4; index++) begin
      crc = crc ^ {8'h00, content[8*index +: 8]};
      for (int step = 0; step < 8; step++) begin
        crc = (crc >> 1) ^ (crc[0] ? 16'hD008 : 16'h0);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] tlp_lcrc(input logic [11:0] seq, input logic [31:0] dwords[$]);
    byte unsigned message[$];
    message.push_back({4'h0, seq[11:8]});
    message.push_back(seq[7:0]);
    foreach (dwords[index]) begin
      for (int part = 0; part < 4; part++) begin
        message.push_back(dwords[index][8*part +: 8]);
      end
    end
    return crc32(message);
  endfunction

  // TLP classes as the block decodes them
  function automatic int tlp_class(input logic [31:0] header);
    logic [4:0] kind;
    logic [2:0] format;
    kind = header[4:0];
    format = header[7:5];
    if (kind[4:1] == 4'b0101) return 2;
    if (kind[4:3] == 2'b10) return 0;
    if (kind == 5'b00000) return format[1] ? 0 : 1;
    return 1;
  endfunction

  int errors = 0;
  int seed = SEED;

  // expected TLPs per class, in fabric order
  typedef logic [31:0] dword_queue_t[$];
  typedef dword_queue_t tlp_list_t[$];
  dword_queue_t expected [4][$];
  int sent_tlps = 0;
  int received_tlps = 0;
  int received_dllps = 0;

  // one fabric beat
  typedef struct {
    logic [255:0] data;
    logic [1:0]   sop;
    logic [3:0]   sop_dw;
    logic [1:0]   eop;
    logic [5:0]   eop_dw;
    logic         has_np;
  } beat_t;

  beat_t beats[$];

  function automatic void add_beats(input dword_queue_t tlps[$], input bit dense);
    beat_t beat;
    int position;
    int pieces;
    beat = '{default: '0};
    position = 0;
    pieces = 0;
    foreach (tlps[number]) begin
      int offset;
      int current;
      if (!dense && $urandom_range(0, 3) == 0) begin
        position += 2;
      end
      position = (position + 1) & ~1;
      if (position > 7 || pieces == 2) begin
        beats.push_back(beat);
        beat = '{default: '0};
        position = 0;
        pieces = 0;
      end
      current = pieces;
      beat.sop[pieces] = 1'b1;
      beat.sop_dw[2*pieces +: 2] = 2'(position / 2);
      if (tlp_class(tlps[number][0]) == 1) begin
        beat.has_np = 1'b1;
      end
      offset = 0;
      while (1) begin
        beat.data[32*position +: 32] = tlps[number][offset];
        offset++;
        position++;
        if (offset == tlps[number].size()) begin
          beat.eop[current] = 1'b1;
          beat.eop_dw[3*current +: 3] = 3'(position - 1);
          pieces = current + 1;
          break;
        end
        if (position == 8) begin
          beats.push_back(beat);
          beat = '{default: '0};
          position = 0;
          current = 0;
          pieces = 1;
        end
      end
    end
    if (pieces != 0) begin
      beats.push_back(beat);
    end
  endfunction

  // random TLP of a chosen kind
  function automatic dword_queue_t make_tlp(input int kind, input int payload);
    dword_queue_t tlp;
    logic [31:0] header0;
    int header_dwords;
    case (kind)
      0: begin header0 = 32'h0000000A; header_dwords = 3; end
      1: begin header0 = 32'h00000000 | (32'(payload & 127) << 24); header_dwords = 3; end
      2: begin header0 = 32'h00000060 | (32'(payload & 127) << 24); header_dwords = 4; end
      3: begin header0 = 32'h0000004A | (32'(payload & 127) << 24); header_dwords = 3; end
      5: begin header0 = 32'h0000006E | (32'(payload & 127) << 24); header_dwords = 4; end
      6: begin header0 = 32'h0000004C | (32'(payload & 127) << 24); header_dwords = 3; end
      default: begin header0 = 32'h00000040 | (32'(payload & 127) << 24); header_dwords = 3; end
    endcase
    header0[23:8] = 16'($urandom);
    tlp.push_back(header0);
    for (int index = 1; index < header_dwords; index++) begin
      tlp.push_back($urandom);
    end
    if (header0[6]) begin
      for (int index = 0; index < payload; index++) begin
        tlp.push_back($urandom);
      end
    end
    return tlp;
  endfunction

  // posted and completion TLPs of mixed sizes, queued as expected
  function automatic tlp_list_t make_stream(input int count);
    tlp_list_t tlps;
    for (int number = 0; number < count; number++) begin
      dword_queue_t tlp;
      int kind;
      kind = $urandom_range(0, 2);
      tlp = make_tlp(kind == 0 ? 0 : kind == 1 ? 1 : 3, $urandom_range(1, 40));
      tlps.push_back(tlp);
      expected[tlp_class(tlp[0])].push_back(tlp);
    end
    return tlps;
  endfunction

  // fabric driver
  bit driving = 1'b0;
  bit fabric_gaps = 1'b0;

  // Inputs change one picosecond after the clock edge, so that the
  // fabric sees the new fab_tx_np_ready before it offers a beat.
  bit fabric_accepted;
  bit ignore_np_ready;

  // A fabric that ignores fab_tx_np_ready, with no non-posted credit, must
  // overflow the park and trip its assertion.
  initial ignore_np_ready = $test$plusargs("ignore_np_ready");

  always @(posedge fclk) begin
    fabric_accepted = fab_tx_valid && fab_tx_ready;
  end

  initial begin
    fab_tx_valid = 1'b0;
    forever begin
      @(posedge fclk);
      #1;
      if (fabric_accepted) begin
        void'(beats.pop_front());
      end
      if (!fclk_rst && beats.size() != 0) begin
        fab_tx_valid = !(fabric_gaps && $urandom_range(0, 3) == 0)
                    && !(beats[0].has_np && !fab_tx_np_ready && !ignore_np_ready);
        fab_tx_data = beats[0].data;
        fab_tx_sop = beats[0].sop;
        fab_tx_sop_dw = beats[0].sop_dw;
        fab_tx_eop = beats[0].eop;
        fab_tx_eop_dw = beats[0].eop_dw;
      end else begin
        fab_tx_valid = 1'b0;
      end
    end
  end

  // credit gate model
  logic [1:0] deny;
  bit deny_random = 1'b0;
  typedef struct {
    int tlp_class;
    int credits;
    int bytes;
  } grant_t;
  grant_t granted[$];

  always_comb begin
    gate_grant = gate_req_valid & ~deny;
    if (replay_active || link_state != 2'd2) begin
      gate_grant = 2'b00;
    end
    if (ignore_np_ready && gate_req_class[1:0] == 2'd1) begin
      gate_grant = 2'b00;
    end
    if (ignore_np_ready && gate_req_class[3:2] == 2'd1) begin
      gate_grant[1] = 1'b0;
    end
    if (!gate_grant[0]) begin
      gate_grant[1] = 1'b0;
    end
  end

  int parked = 0;
  int parked_beats = 0;
  int dropped_beats = 0;
  int side_turns = 0;
  int denied = 0;
  int grant_count = 0;

  always @(posedge lclk) begin
    if (gate_grant != 2'b00 && first_grant_time < 0) begin
      first_grant_time = $time;
    end
    if (gate_req_valid != gate_grant) begin
      denied++;
    end
    if (dut.u_framer.park_write && dut.u_framer.u_park.chosen_first) begin
      parked++;
    end
    if (dut.u_framer.park_write && !dut.u_framer.u_park.chosen_first) begin
      parked_beats++;
    end
    if (dut.u_framer.packer_pop && !dut.u_framer.u_packer.take_fresh) begin
      dropped_beats++;
    end
    if (dut.u_framer.chosen.side_start) begin
      side_turns++;
    end
    deny <= deny_random ? 2'($urandom_range(0, 3) == 0 ? $urandom : 0) : 2'b00;
    grant_count += int'(gate_grant[0]) + int'(gate_grant[1]);
    for (int slot = 0; slot < 2; slot++) begin
      if (gate_grant[slot]) begin
        granted.push_back('{int'(gate_req_class[2*slot +: 2]), int'(gate_req_data[5*slot +: 5]),
                            int'(gate_req_bytes[9*slot +: 9])});
      end
    end
  end

  // DLLP requests and their expected contents
  logic [31:0] expected_dllps[$];
  logic [31:0] expected_fc[$];

  task automatic request_ack(input logic [11:0] seq, input bit nak);
    @(posedge lclk);
    #1;
    ack_seq = seq;
    ack_request = !nak;
    nak_request = nak;
    expected_dllps.push_back({seq[7:0], 4'h0, seq[11:8], 8'h00, nak ? 8'h10 : 8'h00});
    @(posedge lclk);
    #1;
    ack_request = 1'b0;
    nak_request = 1'b0;
  endtask

  task automatic request_fc(input logic [1:0] kind, input logic [1:0] class_index,
                            input logic [7:0] header_credits, input logic [11:0] data_credits);
    logic [7:0] code;
    code = (kind == 0 ? 8'h40 : kind == 1 ? 8'hC0 : 8'h80) | (class_index == 1 ? 8'h10 : class_index == 2 ? 8'h20 : 8'h00);
    @(posedge lclk);
    #1;
    fc_request = 1'b1;
    fc_type = kind;
    fc_class = class_index;
    fc_hdr = header_credits;
    fc_data = data_credits;
    expected_fc.push_back({data_credits[7:0], header_credits[1:0], 2'b00, data_credits[11:8],
                           2'b00, header_credits[7:2], code});
    do begin
      @(posedge lclk);
      #1;
    end while (!fc_taken);
    fc_request = 1'b0;
  endtask

  // configuration replies
  task automatic send_config_reply(input logic [7:0] tag);
    dword_queue_t tlp;
    tlp.push_back(32'h01000072);
    tlp.push_back({16'h0000, tag, 8'h7F});
    tlp.push_back(32'h0000FEFF);
    tlp.push_back(32'h00000002);
    tlp.push_back($urandom);
    expected[3].push_back(tlp);
    @(posedge lclk);
    #1;
    cfg_reply_valid = 1'b1;
    cfg_reply_tlp = {tlp[4], tlp[3], tlp[2], tlp[1], tlp[0]};
    do begin
      @(posedge lclk);
      #1;
    end while (!cfg_reply_taken);
    cfg_reply_valid = 1'b0;
  endtask

  // throughput window
  int window_start_dwords = 0;
  int window_start_cycle = 0;

  // link deframer
  logic [7:0] link_bytes[$];
  logic       link_k[$];
  int         next_seq = 0;
  bit         in_packet = 1'b0;
  bit         in_dllp = 1'b0;
  int         framed_dwords = 0;
  int         cycles = 0;
  longint     first_grant_time = -1;
  longint     first_stp_time = -1;
  longint     first_sdp_time = -1;
  longint     request_time = -1;
  longint     ack_end_time = -1;
  longint     fc_end_time = -1;

  // TLPs sent in the first phase, kept for the replay phase
  typedef struct {
    logic [11:0] seq;
    logic [31:0] dwords[$];
  } replayed_t;
  replayed_t replay_expected[$];
  int replayed_tlps = 0;
  bit replay_seen = 1'b0;
  dword_queue_t ftx_by_seq [int];
  int ftx_ended = 0;

  typedef struct {
    logic [255:0] data;
    logic [1:0]   seg_valid;
    logic [1:0]   seg_first;
    logic [1:0]   seg_last;
    logic [5:0]   seg_low;
    logic [5:0]   seg_high;
    logic [23:0]  seg_seq;
    logic [63:0]  seg_lcrc;
  } framed_beat_t;
  framed_beat_t replay_beats[$];

  // replay stream of whole TLPs, each from dword 0 of a beat
  function automatic void add_replay_beats(input replayed_t tlp);
    int position;
    position = 0;
    while (position < tlp.dwords.size()) begin
      framed_beat_t beat;
      int count;
      beat = '{default: '0};
      count = tlp.dwords.size() - position < 8 ? tlp.dwords.size() - position : 8;
      for (int dword = 0; dword < count; dword++) begin
        beat.data[32*dword +: 32] = tlp.dwords[position + dword];
      end
      beat.seg_valid = 2'b01;
      beat.seg_first = {1'b0, position == 0};
      beat.seg_last = {1'b0, position + count == tlp.dwords.size()};
      beat.seg_high = 6'(count - 1);
      beat.seg_seq = 24'(tlp.seq);
      beat.seg_lcrc = 64'(tlp_lcrc(tlp.seq, tlp.dwords));
      replay_beats.push_back(beat);
      position += count;
    end
  endfunction

  // replay stream driver
  always @(posedge lclk) begin
    if (lclk_rst) begin
      rtx_valid <= 1'b0;
    end else begin
      if (rtx_valid && rtx_ready) begin
        void'(replay_beats.pop_front());
      end
      if (replay_beats.size() != 0) begin
        framed_beat_t next;
        next = replay_beats[0];
        rtx_valid <= 1'b1;
        rtx_data <= next.data;
        rtx_seg_valid <= next.seg_valid;
        rtx_seg_first <= next.seg_first;
        rtx_seg_last <= next.seg_last;
        rtx_seg_low <= next.seg_low;
        rtx_seg_high <= next.seg_high;
        rtx_seg_seq <= next.seg_seq;
        rtx_seg_lcrc <= next.seg_lcrc;
      end else begin
        rtx_valid <= 1'b0;
      end
    end
  end


  function automatic void check_tlp(input logic [7:0] packet[$]);
    dword_queue_t tlp;
    logic [11:0] seq;
    logic [31:0] lcrc;
    int class_index;
    int length;
    seq = {packet[0][3:0], packet[1]};
    length = packet.size() - 6;
    if (length <= 0 || length % 4 != 0) begin
      $display("transmit: TLP of %0d bytes", length);
      errors++;
      return;
    end
    for (int index = 0; index < length / 4; index++) begin
      tlp.push_back({packet[2+4*index+3], packet[2+4*index+2], packet[2+4*index+1], packet[2+4*index]});
    end
    lcrc = {packet[length+5], packet[length+4], packet[length+3], packet[length+2]};
    // The replay begins with a TLP that was already sent. Replayed TLPs
    // that never went out fresh are then checked as fresh ones too.
    if (replay_expected.size() != 0 && (replay_seen || int'(seq) != next_seq % 4096)) begin
      replayed_t want;
      replay_seen = 1'b1;
      want = replay_expected.pop_front();
      if (want.seq != seq || want.dwords != tlp || lcrc != tlp_lcrc(seq, tlp)) begin
        $display("transmit: replayed TLP seq %0d differs from the one sent with seq %0d", seq, want.seq);
        errors++;
      end
      replayed_tlps++;
      if (replay_expected.size() == 0) begin
        replay_seen = 1'b0;
      end
      if (int'(seq) != next_seq % 4096) begin
        return;
      end
    end
    if (lcrc != tlp_lcrc(seq, tlp)) begin
      $display("transmit: seq %0d LCRC %08x expected %08x", seq, lcrc, tlp_lcrc(seq, tlp));
      errors++;
    end
    if (int'(seq) != next_seq % 4096) begin
      $display("transmit: seq %0d expected %0d", seq, next_seq % 4096);
      errors++;
    end
    next_seq++;
    class_index = tlp[0][7:0] == 8'h72 ? 3 : tlp_class(tlp[0]);
    if (expected[class_index].size() == 0) begin
      $display("transmit: unexpected TLP of class %0d", class_index);
      errors++;
    end else begin
      dword_queue_t want;
      want = expected[class_index].pop_front();
      if ($test$plusargs("corrupt") && received_tlps == 100) begin
        want[0] = want[0] ^ 32'h00010000;
      end
      if (want != tlp) begin
        $display("transmit: seq %0d content differs (class %0d, %0d dwords, expected %0d) at %0t",
                 seq, class_index, tlp.size(), want.size(), $time);
        errors++;
      end
    end
    if (granted.size() == 0) begin
      $display("transmit: TLP without a grant");
      errors++;
    end else begin
      grant_t grant;
      int payload;
      grant = granted.pop_front();
      payload = tlp[0][6] ? int'(tlp[0][30:24]) : 0;
      if (grant.tlp_class != (class_index == 3 ? 0 : class_index) || grant.credits != (payload + 3) / 4
          || grant.bytes != ((4 * tlp.size() + 6 + 7) / 8) * 8) begin
        $display("transmit: seq %0d request class %0d credits %0d bytes %0d do not match the TLP (header %08x, %0d dwords) at %0t",
                 seq, grant.tlp_class, grant.credits, grant.bytes, tlp[0], tlp.size(), $time);
        errors++;
      end
    end
    received_tlps++;
  endfunction

  function automatic void check_dllp(input logic [7:0] packet[$]);
    logic [31:0] content;
    logic [15:0] crc;
    content = {packet[3], packet[2], packet[1], packet[0]};
    crc = {packet[5], packet[4]};
    if (packet.size() != 6 || crc != crc16(content)) begin
      $display("transmit: DLLP %08x CRC %04x expected %04x", content, crc, crc16(content));
      errors++;
    end
    // A newer Ack or Nak replaces one not yet sent, and Ack and Nak go
    // ahead of flow control updates.
    if (content[7:0] == 8'h00 || content[7:0] == 8'h10) begin
      int match;
      match = -1;
      foreach (expected_dllps[index]) begin
        if (match < 0 && expected_dllps[index] == content) begin
          match = index;
        end
      end
      if (match < 0) begin
        $display("transmit: Ack or Nak %08x not expected", content);
        errors++;
      end else begin
        repeat (match + 1) void'(expected_dllps.pop_front());
      end
      ack_end_time = $time;
    end else if (expected_fc.size() == 0 || expected_fc[0] != content) begin
      $display("transmit: flow control DLLP %08x not expected", content);
      errors++;
    end else begin
      void'(expected_fc.pop_front());
      fc_end_time = $time;
    end
    received_dllps++;
  endfunction

  logic [7:0] packet[$];

  always @(posedge lclk) begin
    int starts;
    cycles++;
    starts = 0;
    if (lclk_rst || link_state == 2'd0) begin
      in_packet = 1'b0;
      in_dllp = 1'b0;
    end else begin
      for (int dword = 0; dword < 8; dword++) begin
        logic [7:0] bytes [4];
        logic [3:0] k;
        for (int part = 0; part < 4; part++) begin
          int index;
          index = 4 * dword + part;
          bytes[part] = pipe_tx_data[32*(index%8) + 8*(index/8) +: 8];
          k[part] = pipe_tx_datak[4*(index%8) + index/8];
        end
        if (!in_packet && !in_dllp) begin
          if (k == 4'b0001 && bytes[0] == 8'hFB) begin
            in_packet = 1'b1;
            starts++;
            if (first_stp_time < 0) first_stp_time = $time;
            packet = {bytes[1], bytes[2], bytes[3]};
            framed_dwords++;
          end else if (k == 4'b0001 && bytes[0] == 8'h5C) begin
            if (first_sdp_time < 0) first_sdp_time = $time;
            in_dllp = 1'b1;
            starts++;
            packet = {bytes[1], bytes[2], bytes[3]};
            framed_dwords++;
          end else if (k != 4'b0000 || bytes[0] != 0 || bytes[1] != 0 || bytes[2] != 0 || bytes[3] != 0) begin
            $display("transmit: stray dword %02x%02x%02x%02x k %b outside a packet at %0t",
                     bytes[3], bytes[2], bytes[1], bytes[0], k, $time);
            errors++;
          end
        end else begin
          framed_dwords++;
          if (k == 4'b1000 && bytes[3] == 8'hFD) begin
            packet.push_back(bytes[0]);
            packet.push_back(bytes[1]);
            packet.push_back(bytes[2]);
            if (in_packet) begin
              check_tlp(packet);
            end else begin
              check_dllp(packet);
            end
            in_packet = 1'b0;
            in_dllp = 1'b0;
          end else if (k != 4'b0000) begin
            $display("transmit: control symbol inside a packet at %0t", $time);
            errors++;
          end else begin
            for (int part = 0; part < 4; part++) begin
              packet.push_back(bytes[part]);
            end
            if (in_dllp && packet.size() > 6) begin
              $display("transmit: DLLP longer than 8 bytes");
              errors++;
              in_dllp = 1'b0;
            end
          end
        end
      end
      if (starts > MAX_STARTS) begin
        $display("transmit: %0d starts in one block at %0t", starts, $time);
        errors++;
      end
    end
  end

  // framed stream against its own LCRCs
  dword_queue_t framed_stream [2];
  int ftx_checked = 0;
  logic [31:0] ftx_tlp[$];
  logic [11:0] ftx_seq;

  always @(posedge lclk) begin
    if (!lclk_rst && ftx_valid) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (ftx_seg_valid[slot]) begin
          if (ftx_seg_first[slot]) begin
            ftx_tlp = {};
            ftx_seq = ftx_seg_seq[12*slot +: 12];
          end
          for (int dword = int'(ftx_seg_low[3*slot +: 3]); dword <= int'(ftx_seg_high[3*slot +: 3]); dword++) begin
            ftx_tlp.push_back(ftx_data[32*dword +: 32]);
          end
          if (ftx_seg_last[slot]) begin
            ftx_by_seq[int'(ftx_seq)] = ftx_tlp;
            ftx_ended++;
            if (ftx_seg_lcrc[32*slot +: 32] != tlp_lcrc(ftx_seq, ftx_tlp)) begin
              $display("transmit: ftx seq %0d LCRC %08x expected %08x", ftx_seq,
                       ftx_seg_lcrc[32*slot +: 32], tlp_lcrc(ftx_seq, ftx_tlp));
              errors++;
            end
            ftx_checked++;
          end
        end
      end
    end
  end


  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0
            || expected_dllps.size() != 0 || expected_fc.size() != 0) && waited < limit) begin
      @(posedge lclk);
      waited++;
    end
    if (waited >= limit) begin
      $display("transmit: not drained after %0d cycles: %0d beats at the fabric, valid %b ready %b np_ready %b, gate requests %b, park occupied %b",
               limit, beats.size(), fab_tx_valid, fab_tx_ready, fab_tx_np_ready, gate_req_valid,
               dut.u_framer.park_occupied);
    end
  endtask

  initial begin
    dword_queue_t tlps[$];
    real rate;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    $display("transmit: seed %0d", seed);
    link_state = 2'd0;
    ack_request = 1'b0;
    nak_request = 1'b0;
    ack_seq = '0;
    fc_request = 1'b0;
    fc_type = '0;
    fc_class = '0;
    fc_hdr = '0;
    fc_data = '0;
    cfg_reply_valid = 1'b0;
    cfg_reply_tlp = '0;
    replay_active = 1'b0;

    // reference CRC self-check against the Python model
    begin
      logic [31:0] zeros[$];
      logic [31:0] counting[$];
      zeros = {32'h0, 32'h0, 32'h0};
      counting = {32'h03020100, 32'h07060504, 32'h0B0A0908, 32'h0F0E0D0C};
      if (tlp_lcrc(12'h000, zeros) != 32'hD1BB79C7 || tlp_lcrc(12'h123, counting) != 32'hD705B90F
          || crc16(32'h05000000) != 16'h1796) begin
        $fatal(1, "transmit: reference CRC functions disagree with the model");
      end
    end

    repeat (20) @(posedge lclk);
    #1;
    lclk_rst = 1'b0;
    fclk_rst = 1'b0;
    repeat (10) @(posedge lclk);
    $display("transmit: reset released, link inactive, queueing 20 TLPs");

    // TLPs wait in the queue while the link is down
    tlps = {};
    for (int number = 0; number < 20; number++) begin
      dword_queue_t tlp;
      tlp = make_tlp(number % 2 == 0 ? 0 : 2, 1 + number);
      tlps.push_back(tlp);
      expected[tlp_class(tlp[0])].push_back(tlp);
    end
    add_beats(tlps, 1'b0);
    repeat (200) @(posedge lclk);
    if (received_tlps != 0 || gate_req_valid != 2'b00) begin
      $display("transmit: TLPs left while the link was inactive");
      errors++;
    end
    #1;
    link_state = 2'd2;
    first_grant_time = -1;
    wait_drained(2000);
    repeat (20) @(posedge lclk);
    $display("transmit: %0d TLPs after link up, %0d errors", received_tlps, errors);
    $display("transmit: latency from the first grant to its STP at the pins: %0d lclk cycles",
             (first_stp_time - first_grant_time) / LCLK_PERIOD);

    // DLLP latency on an idle link
    repeat (20) @(posedge lclk);
    first_sdp_time = -1;
    fork
      request_ack(12'h123, 1'b0);
    join_none
    repeat (2) @(posedge lclk);
    request_time = $time;
    wait_drained(100);
    $display("transmit: latency from ack_request to its SDP at the pins: %0d lclk cycles",
             (first_sdp_time - request_time) / LCLK_PERIOD);

    // back-to-back minimum TLPs for throughput
    $display("transmit: burst of %0d minimum completions", BURST_TLPS);
    tlps = {};
    for (int number = 0; number < BURST_TLPS; number++) begin
      dword_queue_t tlp;
      tlp = make_tlp(0, 0);
      tlps.push_back(tlp);
      expected[2].push_back(tlp);
    end
    add_beats(tlps, 1'b1);
    repeat (150) @(posedge lclk);
    window_start_dwords = framed_dwords;
    window_start_cycle = cycles;
    repeat (1000) @(posedge lclk);
    rate = real'(framed_dwords - window_start_dwords) / real'(cycles - window_start_cycle);
    $display("FIGURE tx_dwords_per_cycle %0.3f", rate);
    wait_drained(5000);

    // Beyond its idle latency (7 cycles for an Ack, 6 for an UpdateFC), a
    // DLLP may wait for the rest of one TLP of 64 payload dwords and a
    // 4-dword header (70 framed dwords, 9 blocks) and for one DLLP ahead of
    // it. The Ack is requested while the UpdateFC waits.
    $display("transmit: Acks behind waiting flow control DLLPs, beside %0d back-to-back 256-byte writes", LONG_TLPS);
    tlps = {};
    for (int number = 0; number < LONG_TLPS; number++) begin
      dword_queue_t tlp;
      tlp = make_tlp(2, 64);
      tlps.push_back(tlp);
      expected[0].push_back(tlp);
    end
    add_beats(tlps, 1'b1);
    repeat (100) @(posedge lclk);
    begin
      longint fc_time;
      int ack_worst;
      int fc_worst;
      ack_worst = 0;
      fc_worst = 0;
      for (int number = 0; number < 16; number++) begin
        int ack_wait;
        int fc_wait;
        repeat ($urandom_range(5, 25)) @(posedge lclk);
        ack_end_time = -1;
        fc_end_time = -1;
        fork
          request_fc(2'd2, 2'(number % 3), 8'(number), 12'(number));
        join_none
        @(posedge lclk);
        #1;
        fc_time = $time;
        repeat (1 + number % 6) @(posedge lclk);
        fork
          request_ack(12'(number), 1'b0);
        join_none
        @(posedge lclk);
        #1;
        request_time = $time;
        while ((ack_end_time < 0 || fc_end_time < 0) && $time - request_time < 100 * LCLK_PERIOD) begin
          @(posedge lclk);
        end
        ack_wait = ack_end_time < 0 ? 100 : int'((ack_end_time - request_time) / LCLK_PERIOD);
        fc_wait = fc_end_time < 0 ? 100 : int'((fc_end_time - fc_time) / LCLK_PERIOD);
        ack_worst = ack_wait > ack_worst ? ack_wait : ack_worst;
        fc_worst = fc_wait > fc_worst ? fc_wait : fc_worst;
      end
      $display("transmit: longest wait from ack_request to the Ack's END %0d lclk cycles, from fc_request to the UpdateFC's END %0d",
               ack_worst, fc_worst);
      if (ack_worst > 7 + 10) begin
        $display("transmit: an Ack waited %0d lclk cycles beside 256-byte TLPs, at most %0d expected", ack_worst, 7 + 10);
        errors++;
      end
      if (fc_worst > 6 + 10) begin
        $display("transmit: an UpdateFC waited %0d lclk cycles beside 256-byte TLPs, at most %0d expected", fc_worst, 6 + 10);
        errors++;
      end
    end
    wait_drained(5000);

    // mixed traffic with gaps, denials, DLLPs and configuration replies
    $display("transmit: %0d mixed TLPs with DLLPs and configuration replies", MIXED_TLPS);
    fabric_gaps = 1'b1;
    deny_random = 1'b1;
    tlps = {};
    for (int number = 0; number < MIXED_TLPS; number++) begin
      dword_queue_t tlp;
      int kind;
      kind = $urandom_range(0, 9);
      tlp = make_tlp(kind < 3 ? 0 : kind < 5 ? 1 : kind < 8 ? 2 : 3, $urandom_range(1, 64));
      // non-posted: reads, compare-and-swap with 8 data dwords, fetch-and-add
      if (tlp_class(tlp[0]) == 1) begin
        case ($urandom_range(0, 2))
          0: tlp = make_tlp(1, 0);
          1: tlp = make_tlp(5, 8);
          default: tlp = make_tlp(6, $urandom_range(1, 2));
        endcase
      end
      tlps.push_back(tlp);
      expected[tlp_class(tlp[0])].push_back(tlp);
    end
    add_beats(tlps, 1'b0);
    fork
      begin
        for (int number = 0; number < 20; number++) begin
          repeat ($urandom_range(20, 60)) @(posedge lclk);
          request_ack(12'($urandom), number % 7 == 3);
        end
      end
      begin
        for (int number = 0; number < 10; number++) begin
          repeat ($urandom_range(30, 90)) @(posedge lclk);
          request_fc(2'($urandom_range(0, 2)), 2'($urandom_range(0, 2)), 8'($urandom), 12'($urandom));
        end
      end
      begin
        for (int number = 0; number < 6; number++) begin
          repeat ($urandom_range(50, 150)) @(posedge lclk);
          send_config_reply(8'(number));
        end
      end
    join
    wait_drained(20000);
    repeat (50) @(posedge lclk);

    // replay in mid-traffic
    $display("transmit: replay raised in mid-traffic");
    fabric_gaps = 1'b0;
    deny_random = 1'b0;
    add_beats(make_stream(60), 1'b1);
    begin
      int base;
      int first_seq;
      int waited;
      base = received_tlps;
      while (received_tlps < base + 12) @(posedge lclk);

      // Raise the replay just after an edge that leaves a beat in the fresh
      // buffer while no fresh TLP is open in the packer, so that the next edge
      // must drop it. Values read at the edge itself are those before it, and
      // the beat seen there is often taken by that same edge.
      waited = 0;
      do begin
        @(posedge lclk);
        #1;
        waited++;
      end while ((dut.u_framer.u_packer.fresh_tail == dut.u_framer.u_packer.fresh_head
                  || dut.u_framer.u_packer.fresh_open) && waited < 200);
      $display("transmit: replay raised after %0d cycles with %0d beats in the fresh buffer", waited,
               (dut.u_framer.u_packer.fresh_tail - dut.u_framer.u_packer.fresh_head) % 16);
      replay_active = 1'b1;
      first_seq = next_seq - 4;

      // every granted TLP must reach the framed stream while the replay waits for it
      // Wait one edge at least and until the fresh buffer is empty, so that
      // the drop count below includes the beat seen above.
      waited = 0;
      do begin
        @(posedge lclk);
        #1;
        waited++;
      end while ((ftx_ended != grant_count
                  || dut.u_framer.u_packer.fresh_tail != dut.u_framer.u_packer.fresh_head) && waited < 300);
      if (ftx_ended != grant_count) begin
        $display("transmit: %0d granted TLPs held off the framed stream during the replay",
                 grant_count - ftx_ended);
        errors++;
      end
      for (int seq = first_seq; seq < grant_count; seq++) begin
        replay_expected.push_back('{12'(seq), ftx_by_seq[seq % 4096]});
        add_replay_beats(replay_expected[$]);
      end
      $display("transmit: replay of seq %0d to %0d, %0d of them not yet sent, %0d fresh beats dropped",
               first_seq, grant_count - 1, grant_count - next_seq, dropped_beats);
      if (dropped_beats == 0) begin
        $display("transmit: the replay dropped no fresh beat");
        errors++;
      end
    end
    repeat (5) @(posedge lclk);
    while (replay_beats.size() != 0 || rtx_valid) @(posedge lclk);
    repeat (10) @(posedge lclk);
    #1;
    replay_active = 1'b0;
    wait_drained(5000);
    repeat (50) @(posedge lclk);
    if (replay_expected.size() != 0 || replayed_tlps == 0) begin
      $display("transmit: %0d replayed TLPs missing", replay_expected.size());
      errors++;
    end

    // link loss in mid-traffic
    $display("transmit: link lost in mid-traffic");
    add_beats(make_stream(60), 1'b1);
    begin
      int base;
      int lost;
      base = received_tlps;
      while (received_tlps < base + 10) @(posedge lclk);
      #1;
      link_state = 2'd0;
      repeat (100) @(posedge lclk);

      // TLPs granted but not sent are lost with the link
      lost = granted.size();
      while (granted.size() != 0) begin
        grant_t grant;
        grant = granted.pop_front();
        void'(expected[grant.tlp_class].pop_front());
      end
      next_seq = 0;
      grant_count = 0;
      ftx_ended = 0;
      $display("transmit: %0d granted TLPs lost with the link", lost);
      if (lost == 0) begin
        $display("transmit: the link loss found no TLP in flight");
        errors++;
      end
      #1;
      link_state = 2'd1;
      repeat (20) @(posedge lclk);
      #1;
      link_state = 2'd2;
    end
    wait_drained(5000);
    repeat (50) @(posedge lclk);

    for (int class_index = 0; class_index < 4; class_index++) begin
      if (expected[class_index].size() != 0) begin
        $display("transmit: %0d TLPs of class %0d never sent", expected[class_index].size(), class_index);
        errors++;
      end
    end
    if (expected_dllps.size() + expected_fc.size() != 0) begin
      $display("transmit: %0d DLLPs never sent", expected_dllps.size() + expected_fc.size());
      errors++;
    end
    $display("transmit: %0d TLPs parked (%0d further beats), %0d side turns, %0d cycles with a request refused",
             parked, parked_beats, side_turns, denied);
    if (parked == 0 || parked_beats == 0 || side_turns == 0 || denied == 0) begin
      $display("transmit: the mixed run did not reach the park, the side items or a refusal");
      errors++;
    end
    $display("transmit: MAX_STARTS %0d, %0d TLPs, %0d replayed TLPs and %0d DLLPs received, %0d framed LCRCs checked, %0d errors",
             MAX_STARTS, received_tlps, replayed_tlps, received_dllps, ftx_checked, errors);
    if (errors != 0) begin
      $fatal(1, "transmit: FAIL");
    end
    $display("transmit: PASS");
    $finish;
  end

  // overall time limit
  initial begin
    #(LCLK_PERIOD * 200000);
    $fatal(1, "transmit: FAIL, time limit");
  end

endmodule
