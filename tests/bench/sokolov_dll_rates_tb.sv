// Sokolov-DLL rate bench
`timescale 1ns / 1ps

module sokolov_dll_rates_tb #(
  parameter int MAX_STARTS = 2
);

  localparam real FCLK_LOW_NS = 0.416;
  localparam real FCLK_HIGH_NS = 0.417;
  localparam real WATCHDOG_NS = 200000.0;

  localparam int RESET_CYCLES = 48;
  localparam int TRAIN_CYCLES = 16;
  localparam int LINK_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 20000;

  // a partner built like this block keeps at most 256 TLPs for replay
  localparam int REPLAY_ENTRIES = 256;

  localparam logic [7:0] STP = 8'hFB;
  localparam logic [7:0] SDP = 8'h5C;
  localparam logic [7:0] END = 8'hFD;

  localparam int CLASS_P = 0;
  localparam int CLASS_NP = 1;
  localparam int CLASS_CPL = 2;

  localparam int INACTIVE = 0;
  localparam int INIT1 = 1;
  localparam int INIT2 = 2;
  localparam int ACTIVE = 3;

  typedef logic [31:0] dword_t;

  // one dword on the link: {TLP dword, k[3:0], data[31:0]}
  typedef logic [36:0] link_word_t;

  class bench_tlp;
    dword_t words[$];
    int kind;
    logic [11:0] seq;
  endclass

  class link_packet;
    link_word_t words[$];
  endclass

  logic lclk = 0;
  logic fclk = 0;
  logic tclk = 0;
  logic lrst_n = 0;
  logic frst_n = 0;

  logic [255:0] pipe_tx_data;
  logic [31:0] pipe_tx_datak;
  logic [255:0] pipe_rx_data = '0;
  logic [31:0] pipe_rx_datak = '0;
  logic [7:0] pipe_rx_valid = '0;
  logic pipe_link_up = 0;
  logic pipe_link_down_req;
  logic pipe_retrain_req;
  logic fab_tx_valid = 0;
  logic fab_tx_ready;
  logic fab_tx_np_ready;
  logic [255:0] fab_tx_data = '0;
  logic [1:0] fab_tx_sop = '0;
  logic [3:0] fab_tx_sop_dw = '0;
  logic [1:0] fab_tx_eop = '0;
  logic [5:0] fab_tx_eop_dw = '0;
  logic fab_rx_valid;
  logic [255:0] fab_rx_data;
  logic [1:0] fab_rx_sop;
  logic [1:0] fab_rx_eop;
  logic [3:0] fab_rx_eop_dw;
  logic [3:0] fab_rx_class;
  logic [255:0] fab_rx_hdr;
  logic fab_dl_up;
  logic [15:0] scan_out;

  // run settings
  string traffic = "reads";
  string figure = "rates";
  int fc_delay = 16;
  int warmup_cycles = 500;
  int window_cycles = 1000;
  real target = 8.0;

  // clocks
  always #0.5 lclk = ~lclk;

  initial begin
    forever begin
      #(FCLK_LOW_NS);
      fclk = 1;
      #(FCLK_HIGH_NS);
      fclk = 0;
    end
  end

  always #5.0 tclk = ~tclk;

  sokolov_dll #(
    .MAX_STARTS (MAX_STARTS)
  ) dut (
    .lclk               (lclk),
    .lrst_n             (lrst_n),
    .fclk               (fclk),
    .frst_n             (frst_n),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_datak      (pipe_tx_datak),
    .pipe_rx_data       (pipe_rx_data),
    .pipe_rx_datak      (pipe_rx_datak),
    .pipe_rx_valid      (pipe_rx_valid),
    .pipe_link_up       (pipe_link_up),
    .pipe_link_down_req (pipe_link_down_req),
    .pipe_retrain_req   (pipe_retrain_req),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_ready       (fab_tx_ready),
    .fab_tx_np_ready    (fab_tx_np_ready),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_sop         (fab_tx_sop),
    .fab_tx_sop_dw      (fab_tx_sop_dw),
    .fab_tx_eop         (fab_tx_eop),
    .fab_tx_eop_dw      (fab_tx_eop_dw),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (3'b111),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_sop         (fab_rx_sop),
    .fab_rx_eop         (fab_rx_eop),
    .fab_rx_eop_dw      (fab_rx_eop_dw),
    .fab_rx_class       (fab_rx_class),
    .fab_rx_hdr         (fab_rx_hdr),
    .fab_dl_up          (fab_dl_up),
    .tclk               (tclk),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .test_lclk_pulses   (2'd0),
    .test_fclk_pulses   (2'd0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // Errors end the run without a figure
  bit ending = 0;

  function automatic void report_error(string message);
    if (!ending) begin
      ending = 1;
      $display("RATES ERROR lclk cycle %0d: %s", lclk_cycle, message);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
  end

  // CRCs of the link format
  function automatic logic [31:0] lcrc(logic [11:0] seq, dword_t words[$]);
    logic [31:0] crc;
    logic [7:0] bytes[$];
    crc = 32'hFFFF_FFFF;
    bytes.push_back({4'h0, seq[11:8]});
    bytes.push_back(seq[7:0]);
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        bytes.push_back(words[i][8*b +: 8]);
    foreach (bytes[i]) begin
      crc ^= {24'h0, bytes[i]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] dllp_crc(logic [31:0] content);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 4; b++) begin
      crc ^= {8'h0, content[8*b +: 8]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // Header fields
  function automatic int header_dwords(dword_t first);
    return first[5] ? 4 : 3;
  endfunction

  function automatic int payload_dwords(dword_t first);
    int length;
    length = {first[17:16], first[31:24]};
    if (!first[6])
      return 0;
    return (length == 0) ? 1024 : length;
  endfunction

  function automatic int data_credits(dword_t first);
    return (payload_dwords(first) + 3) / 4;
  endfunction

  function automatic dword_t payload_word(int serial, int index);
    logic [31:0] value;
    value = serial * 32'h9E37_79B1 + index * 32'h85EB_CA77;
    return value ^ (value >> 15);
  endfunction

  // Build a TLP with a 3-dword header: memory read, completion without data or memory write
  int unsigned serial = 0;

  function automatic bench_tlp make_tlp(int kind, int payload);
    bench_tlp tlp;
    logic [7:0] format_type;
    logic [9:0] length;
    tlp = new();
    tlp.kind = kind;
    serial++;
    length = 10'(payload);
    case (kind)
      CLASS_P: format_type = 8'h40;
      CLASS_NP: begin
        format_type = 8'h00;
        length = 10'd1;
      end
      default: begin
        format_type = 8'h0A;
        length = 10'd1;
      end
    endcase
    tlp.words.push_back({length[7:0], 6'h00, length[9:8], 8'h00, format_type});
    tlp.words.push_back({8'h0F, serial[7:0], 8'h01, 8'h00});
    tlp.words.push_back(32'h5000_0000 + serial);
    for (int i = 0; i < payload; i++)
      tlp.words.push_back(payload_word(serial, i));
    return tlp;
  endfunction

  // Link packets
  function automatic link_packet dllp_packet(logic [31:0] content);
    link_packet packet;
    logic [15:0] crc;
    packet = new();
    crc = dllp_crc(content);
    packet.words.push_back({1'b0, 4'b0001, content[23:0], SDP});
    packet.words.push_back({1'b0, 4'b1000, END, crc[15:8], crc[7:0], content[31:24]});
    return packet;
  endfunction

  function automatic link_packet tlp_packet(bench_tlp tlp);
    link_packet packet;
    logic [7:0] bytes[$];
    logic [31:0] crc;
    packet = new();
    crc = lcrc(tlp.seq, tlp.words);
    bytes.push_back(STP);
    bytes.push_back({4'h0, tlp.seq[11:8]});
    bytes.push_back(tlp.seq[7:0]);
    foreach (tlp.words[i])
      for (int b = 0; b < 4; b++)
        bytes.push_back(tlp.words[i][8*b +: 8]);
    for (int b = 0; b < 4; b++)
      bytes.push_back(crc[8*b +: 8]);
    bytes.push_back(END);
    for (int i = 0; i < bytes.size(); i += 4) begin
      logic [3:0] k;
      k = 4'b0000;
      if (i == 0)
        k[0] = 1;
      if (i + 4 == bytes.size())
        k[3] = 1;
      packet.words.push_back({1'b1, k, bytes[i+3], bytes[i+2], bytes[i+1], bytes[i]});
    end
    return packet;
  endfunction

  function automatic logic [31:0] ack_content(logic [11:0] seq);
    return {seq[7:0], 4'h0, seq[11:8], 8'h00, 8'h00};
  endfunction

  function automatic logic [31:0] fc_content(logic [7:0] kind, int class_index, logic [7:0] hdr, logic [11:0] data);
    logic [7:0] first;
    first = kind | (8'(class_index) << 4);
    return {data[7:0], hdr[1:0], 2'b00, data[11:8], 2'b00, hdr[7:2], first};
  endfunction

  // Measurement window and counts
  longint lclk_cycle = 0;
  bit generating = 0;
  bit measuring = 0;
  longint window_tx_bytes = 0;
  longint window_tx_tlps = 0;
  longint window_rx_dwords = 0;
  longint window_rx_tlps = 0;
  longint window_fclk_cycles = 0;
  longint window_np_ready_cycles = 0;
  longint window_delivered = 0;

  // Partner: link state
  int dl_state = INACTIVE;
  int train_count = 0;
  int init_timer = 0;
  int init2_sets = 0;
  bit got_init1[3] = '{0, 0, 0};
  bit got_init2 = 0;
  bit got_update = 0;
  logic [31:0] init_queue[$];

  // Partner: the block's credits, with UpdateFC applied fc_delay cycles after its END at pipe_tx
  logic [7:0] hdr_limit[3];
  logic [11:0] data_limit[3];
  logic [7:0] hdr_used[3];
  logic [11:0] data_used[3];
  longint update_due[$];
  int update_class[$];
  logic [7:0] update_hdr[$];
  logic [11:0] update_data[$];
  int updates_seen = 0;

  // Partner: transmit towards pipe_rx
  bench_tlp waiting[$];
  bench_tlp unacked[$];
  bench_tlp replay_queue[$];
  link_word_t current[$];
  logic [11:0] next_transmit_seq = 0;
  int pattern_step = 0;
  int naks_seen = 0;
  int tlps_sent = 0;

  // Partner: receive from pipe_tx
  int rx_state = 0;
  logic [7:0] rx_bytes[$];
  int rx_need = 0;
  logic [11:0] next_rcv_seq = 0;
  bit ack_due = 0;
  int tlps_received = 0;
  int duplicates = 0;

  // Fabric: reads offered on fab_tx and expected on pipe_tx
  bench_tlp offered = null;
  bench_tlp taken_reads[$];
  int reads_taken = 0;

  // Fabric: TLPs expected on fab_rx, one queue per class
  bench_tlp expect_posted[$];
  bench_tlp expect_nonposted[$];
  bench_tlp expect_completion[$];
  int delivered = 0;
  bit fab_active = 0;
  dword_t fab_words[$];
  int fab_class = 0;
  int fab_need = 0;

  function automatic void expect_push(bench_tlp tlp);
    case (tlp.kind)
      CLASS_P: expect_posted.push_back(tlp);
      CLASS_NP: expect_nonposted.push_back(tlp);
      default: expect_completion.push_back(tlp);
    endcase
  endfunction

  function automatic int expected_count();
    return expect_posted.size() + expect_nonposted.size() + expect_completion.size();
  endfunction

  function automatic bit same_words(dword_t seen[$], dword_t expected[$]);
    if (seen.size() != expected.size())
      return 0;
    foreach (seen[i])
      if (seen[i] !== expected[i])
        return 0;
    return 1;
  endfunction

  // Next TLP of the run's pattern
  function automatic bench_tlp next_in_pattern();
    int kind;
    int payload;
    payload = 0;
    case (traffic)
      "two_classes": kind = (pattern_step % 2 == 0) ? CLASS_NP : CLASS_CPL;
      "three_classes": begin
        kind = pattern_step % 3;
        if (kind == CLASS_P)
          payload = 1;
      end
      default: begin
        kind = CLASS_P;
        payload = 4;
      end
    endcase
    pattern_step++;
    return make_tlp(kind, payload);
  endfunction

  function automatic bit credit_allows(bench_tlp tlp);
    logic [7:0] hdr_left;
    logic [11:0] data_left;
    hdr_left = hdr_limit[tlp.kind] - hdr_used[tlp.kind] - 8'd1;
    data_left = data_limit[tlp.kind] - data_used[tlp.kind] - 12'(data_credits(tlp.words[0]));
    return (hdr_limit[tlp.kind] == 0 || !hdr_left[7]) && (data_limit[tlp.kind] == 0 || !data_left[11]);
  endfunction

  // Partner: the PHY trains once pipe_link_down_req is low
  function automatic void phy_step();
    if (pipe_link_down_req !== 1'b0 || lrst_n !== 1'b1 || frst_n !== 1'b1) begin
      pipe_link_up = 0;
      train_count = 0;
    end else if (!pipe_link_up) begin
      train_count++;
      if (train_count >= TRAIN_CYCLES) begin
        pipe_link_up = 1;
        dl_state = INIT1;
        init_timer = 1000;
        for (int c = 0; c < 3; c++) begin
          hdr_limit[c] = 0;
          data_limit[c] = 0;
          hdr_used[c] = 0;
          data_used[c] = 0;
          got_init1[c] = 0;
        end
      end
    end
  endfunction

  // Partner: InitFC exchange, advertising infinite credits of its own
  function automatic void init_step();
    if (dl_state == INIT1 || dl_state == INIT2) begin
      init_timer++;
      if (init_timer >= 32 && init_queue.size() == 0) begin
        init_timer = 0;
        for (int c = 0; c < 3; c++)
          init_queue.push_back(fc_content(dl_state == INIT1 ? 8'h40 : 8'hC0, c, 8'h00, 12'h000));
        if (dl_state == INIT2)
          init2_sets++;
      end
    end
    if (dl_state == INIT1 && got_init1[0] && got_init1[1] && got_init1[2]) begin
      dl_state = INIT2;
      init_timer = 1000;
    end
    if (dl_state == INIT2 && init2_sets > 0 && (got_init2 || got_update))
      dl_state = ACTIVE;
  endfunction

  // Partner: a TLP from the block, checked against the read that the fabric gave
  function automatic void receive_tlp();
    logic [11:0] seq;
    dword_t words[$];
    logic [31:0] crc_seen;
    bench_tlp expected;
    seq = {rx_bytes[0][3:0], rx_bytes[1]};
    for (int i = 2; i + 4 <= rx_bytes.size() - 5; i += 4)
      words.push_back({rx_bytes[i+3], rx_bytes[i+2], rx_bytes[i+1], rx_bytes[i]});
    crc_seen = {rx_bytes[rx_bytes.size()-2], rx_bytes[rx_bytes.size()-3], rx_bytes[rx_bytes.size()-4], rx_bytes[rx_bytes.size()-5]};
    if (crc_seen !== lcrc(seq, words)) begin
      report_error($sformatf("pipe_tx: TLP seq %0d has LCRC %h, expected %h", seq, crc_seen, lcrc(seq, words)));
      return;
    end
    if (seq != next_rcv_seq) begin
      logic [11:0] behind;
      behind = next_rcv_seq - seq;
      if (behind != 0 && behind < 12'd2048) begin
        duplicates++;
        ack_due = 1;
        return;
      end
      report_error($sformatf("pipe_tx: TLP seq %0d, expected %0d", seq, next_rcv_seq));
      return;
    end
    if (taken_reads.size() == 0) begin
      report_error($sformatf("pipe_tx: TLP seq %0d (header %h) that the fabric never gave", seq, words[0]));
      return;
    end
    expected = taken_reads.pop_front();
    if (!same_words(words, expected.words)) begin
      report_error($sformatf("pipe_tx: TLP seq %0d is %p, expected %p", seq, words, expected.words));
      return;
    end
    next_rcv_seq++;
    tlps_received++;
    ack_due = 1;
  endfunction

  // Partner: Ack, Nak, InitFC and UpdateFC from the block
  function automatic void receive_dllp();
    logic [31:0] content;
    logic [15:0] crc;
    logic [7:0] first;
    int class_index;
    logic [7:0] hdr;
    logic [11:0] data;
    content = {rx_bytes[3], rx_bytes[2], rx_bytes[1], rx_bytes[0]};
    crc = {rx_bytes[5], rx_bytes[4]};
    if (crc !== dllp_crc(content)) begin
      report_error($sformatf("pipe_tx: DLLP %h has CRC %h, expected %h", content, crc, dllp_crc(content)));
      return;
    end
    first = content[7:0];

    // purge on Ack and Nak, and replay the rest on Nak
    if (first == 8'h00 || first == 8'h10) begin
      logic [11:0] seq;
      seq = {content[19:16], content[31:24]};
      while (unacked.size() > 0 && 12'(seq - unacked[0].seq) < 12'd2048)
        void'(unacked.pop_front());
      if (first == 8'h10) begin
        naks_seen++;
        replay_queue = unacked;
      end
      return;
    end

    class_index = content[5:4];
    hdr = {content[13:8], content[23:22]};
    data = {content[19:16], content[31:24]};
    if (class_index == 3 || first[3:0] != 0 || first[7:6] == 2'b00) begin
      report_error($sformatf("pipe_tx: DLLP %h of no known type", content));
      return;
    end
    if (first[7:6] != 2'b10) begin
      if (dl_state == INIT1 || dl_state == INIT2) begin
        hdr_limit[class_index] = hdr;
        data_limit[class_index] = data;
        got_init1[class_index] = 1;
        if (first[7:6] == 2'b11)
          got_init2 = 1;
      end
      return;
    end
    if (dl_state == INIT2)
      got_update = 1;
    update_due.push_back(lclk_cycle + fc_delay);
    update_class.push_back(class_index);
    update_hdr.push_back(hdr);
    update_data.push_back(data);
    updates_seen++;
  endfunction

  // Partner: parse the block's lanes byte by byte
  function automatic void receive_block();
    int starts;
    logic [7:0] value;
    logic k;
    starts = 0;
    if ($isunknown({pipe_tx_data, pipe_tx_datak})) begin
      report_error("pipe_tx: unknown bits on the lanes");
      return;
    end
    for (int b = 0; b < 32; b++) begin
      value = pipe_tx_data[32*(b%8) + 8*(b/8) +: 8];
      k = pipe_tx_datak[4*(b%8) + b/8];
      case (rx_state)
        0: begin
          if (k && value == STP) begin
            rx_state = 1;
            rx_need = 0;
            rx_bytes.delete();
            starts++;
            if (measuring) begin
              window_tx_bytes++;
              window_tx_tlps++;
            end
          end else if (k && value == SDP) begin
            rx_state = 2;
            rx_bytes.delete();
            starts++;
          end else if (k || value != 8'h00) begin
            report_error($sformatf("pipe_tx: byte %h (k %b) at byte %0d outside a packet", value, k, b));
            return;
          end
        end
        1: begin
          if (measuring)
            window_tx_bytes++;
          rx_bytes.push_back(value);
          if (rx_bytes.size() == 6)
            rx_need = 2 + 4 * (header_dwords({rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2]})
                               + payload_dwords({rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2]})) + 5;
          if (rx_need != 0 && rx_bytes.size() == rx_need) begin
            if (!k || value != END) begin
              report_error($sformatf("pipe_tx: TLP ends with %h (k %b), expected END", value, k));
              return;
            end
            receive_tlp();
            rx_state = 0;
          end else if (k) begin
            report_error($sformatf("pipe_tx: control symbol %h inside a TLP", value));
            return;
          end
        end
        default: begin
          rx_bytes.push_back(value);
          if (rx_bytes.size() == 7) begin
            if (!k || value != END) begin
              report_error($sformatf("pipe_tx: DLLP ends with %h (k %b), expected END", value, k));
              return;
            end
            receive_dllp();
            rx_state = 0;
          end else if (k) begin
            report_error($sformatf("pipe_tx: control symbol %h inside a DLLP", value));
            return;
          end
        end
      endcase
    end
    if (starts > MAX_STARTS)
      report_error($sformatf("pipe_tx: %0d packet starts in one block, MAX_STARTS is %0d", starts, MAX_STARTS));
  endfunction

  // Partner: apply every UpdateFC whose delay has passed
  function automatic void apply_updates();
    while (update_due.size() > 0 && update_due[0] <= lclk_cycle) begin
      void'(update_due.pop_front());
      hdr_limit[update_class[0]] = update_hdr.pop_front();
      data_limit[update_class[0]] = update_data.pop_front();
      void'(update_class.pop_front());
    end
  endfunction

  // Partner: InitFC, Ack, replay, then new TLPs within credit
  function automatic bit next_packet();
    link_packet packet;
    bench_tlp chosen;
    int parked;
    packet = null;
    if (init_queue.size() > 0) begin
      packet = dllp_packet(init_queue.pop_front());
    end else if (ack_due) begin
      ack_due = 0;
      packet = dllp_packet(ack_content(next_rcv_seq - 12'd1));
    end else if (dl_state == ACTIVE && replay_queue.size() > 0) begin
      packet = tlp_packet(replay_queue.pop_front());
    end else if (dl_state == ACTIVE && unacked.size() < REPLAY_ENTRIES) begin
      while (generating && traffic != "reads" && waiting.size() < 8)
        waiting.push_back(next_in_pattern());

      // a non-posted TLP without credit waits in a park of 4 while later TLPs pass it, as in this block
      chosen = null;
      parked = 0;
      for (int i = 0; i < waiting.size(); i++) begin
        if (credit_allows(waiting[i])) begin
          chosen = waiting[i];
          waiting.delete(i);
          break;
        end
        if (waiting[i].kind != CLASS_NP || parked == 4)
          break;
        parked++;
      end
      if (chosen != null) begin
        chosen.seq = next_transmit_seq;
        next_transmit_seq++;
        hdr_used[chosen.kind] += 1;
        data_used[chosen.kind] += 12'(data_credits(chosen.words[0]));
        unacked.push_back(chosen);
        expect_push(chosen);
        packet = tlp_packet(chosen);
        tlps_sent++;
        if (measuring)
          window_rx_tlps++;
      end
    end
    if (packet == null)
      return 0;
    current = packet.words;
    return 1;
  endfunction

  // Partner: fill one block with up to MAX_STARTS packet starts, striped over the lanes
  function automatic void transmit_block();
    logic [255:0] block;
    logic [31:0] block_k;
    int starts;
    link_word_t word;
    block = '0;
    block_k = '0;
    starts = 0;
    if (pipe_link_up) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (current.size() == 0) begin
          if (starts == MAX_STARTS || !next_packet())
            break;
          starts++;
        end
        word = current.pop_front();
        block[32*slot +: 32] = word[31:0];
        block_k[4*slot +: 4] = word[35:32];
        if (measuring && word[36])
          window_rx_dwords++;
      end
    end
    for (int b = 0; b < 32; b++) begin
      pipe_rx_data[32*(b%8) + 8*(b/8) +: 8] = block[8*b +: 8];
      pipe_rx_datak[4*(b%8) + b/8] = block_k[b];
    end
    pipe_rx_valid = pipe_link_up ? 8'hFF : 8'h00;
  endfunction

  always @(negedge lclk) begin
    lclk_cycle++;
    phy_step();
    if (pipe_link_up && !ending)
      receive_block();
    else
      rx_state = 0;
    if (dl_state != INACTIVE)
      init_step();
    apply_updates();
    transmit_block();
  end

  // Fabric: one minimum read in every beat in which fab_tx_np_ready is high
  always @(negedge fclk) begin
    if (measuring) begin
      window_fclk_cycles++;
      if (fab_tx_np_ready === 1'b1)
        window_np_ready_cycles++;
    end
    fab_tx_valid = 0;
    fab_tx_sop = 2'b00;
    fab_tx_eop = 2'b00;
    if (traffic == "reads" && (generating || offered != null) && fab_tx_np_ready === 1'b1) begin
      if (offered == null)
        offered = make_tlp(CLASS_NP, 0);
      fab_tx_valid = 1;
      fab_tx_data = '0;
      for (int i = 0; i < 3; i++)
        fab_tx_data[32*i +: 32] = offered.words[i];
      fab_tx_sop = 2'b01;
      fab_tx_sop_dw = 4'd0;
      fab_tx_eop = 2'b01;
      fab_tx_eop_dw = 6'd2;

      // the ready seen now is the registered value that the next edge samples
      if (fab_tx_ready === 1'b1) begin
        taken_reads.push_back(offered);
        reads_taken++;
        offered = null;
      end
    end
  end

  // Fabric: take every receive beat and check each TLP against the oldest of its class
  function automatic void deliver();
    bench_tlp expected;
    case (fab_class)
      CLASS_P: expected = (expect_posted.size() > 0) ? expect_posted.pop_front() : null;
      CLASS_NP: expected = (expect_nonposted.size() > 0) ? expect_nonposted.pop_front() : null;
      default: expected = (expect_completion.size() > 0) ? expect_completion.pop_front() : null;
    endcase
    if (expected == null) begin
      report_error($sformatf("fab_rx: TLP %h of class %0d that the partner never sent", fab_words[0], fab_class));
      return;
    end
    if (!same_words(fab_words, expected.words)) begin
      report_error($sformatf("fab_rx: TLP of class %0d is %p, expected %p", fab_class, fab_words, expected.words));
      return;
    end
    fab_active = 0;
    delivered++;
    if (measuring)
      window_delivered++;
  endfunction

  function automatic void take_segment(int segment);
    logic start;
    logic stop;
    int stop_dword;
    start = fab_rx_sop[segment];
    stop = fab_rx_eop[segment];
    stop_dword = fab_rx_eop_dw[2*segment +: 2];
    if (start) begin
      logic [127:0] header;
      if (fab_active) begin
        report_error($sformatf("fab_rx: a start in segment %0d inside a TLP", segment));
        return;
      end
      header = fab_rx_hdr[128*segment +: 128];
      fab_class = fab_rx_class[2*segment +: 2];
      fab_words.delete();
      for (int i = 0; i < header_dwords(header[31:0]); i++)
        fab_words.push_back(header[32*i +: 32]);
      fab_need = fab_words.size() + payload_dwords(header[31:0]);
      fab_active = 1;
      if (fab_need == fab_words.size()) begin
        if (!stop || stop_dword != 0)
          report_error($sformatf("fab_rx: TLP %h without payload lacks its end in segment %0d", header[31:0], segment));
        deliver();
        return;
      end
    end else if (!fab_active) begin
      if (stop)
        report_error($sformatf("fab_rx: an end in segment %0d outside a TLP", segment));
      return;
    end
    for (int d = 0; d < 4; d++) begin
      fab_words.push_back(fab_rx_data[32*(4*segment + d) +: 32]);
      if (fab_words.size() == fab_need) begin
        if (!stop || stop_dword != d)
          report_error($sformatf("fab_rx: TLP %h ends at dword %0d of segment %0d, but the end marker says %b/%0d",
                                 fab_words[0], d, segment, stop, stop_dword));
        deliver();
        return;
      end
    end
  endfunction

  always @(negedge fclk) begin
    if (fab_rx_valid === 1'b1 && !ending) begin
      if ($isunknown({fab_rx_sop, fab_rx_eop, fab_rx_eop_dw, fab_rx_class}))
        report_error("fab_rx: unknown sop, eop or class with fab_rx_valid high");
      else begin
        take_segment(0);
        take_segment(1);
      end
    end
  end

  // Run: reset, link, warm-up, window, drain, figures
  task automatic wait_lclk(int cycles);
    repeat (cycles) @(negedge lclk);
  endtask

  function automatic string verdict(real value);
    // a figure meets its target when it reaches it at the target's precision of one decimal
    return (value >= target - 0.05) ? "PASS" : "MISS";
  endfunction

  task automatic report_figures();
    real dwords;
    real tlps;
    real share;
    real main;
    if (traffic == "reads") begin
      dwords = real'(window_tx_bytes) / 4.0 / real'(window_cycles);
      tlps = real'(window_tx_tlps) / real'(window_cycles);
      share = real'(window_np_ready_cycles) / real'(window_fclk_cycles);
      $display("rates: %0d reads framed on pipe_tx in %0d lclk cycles, fab_tx_np_ready high in %0d of %0d fclk cycles",
               window_tx_tlps, window_cycles, window_np_ready_cycles, window_fclk_cycles);
      $display("FIGURE %s_reads_per_cycle %0.3f", figure, tlps);
      $display("FIGURE %s_np_ready_share %0.3f", figure, share);
      $display("FIGURE %s_dwords_per_cycle %0.3f", figure, dwords);
      main = dwords;
    end else begin
      dwords = real'(window_rx_dwords) / real'(window_cycles);
      tlps = real'(window_rx_tlps) / real'(window_cycles);
      $display("rates: %0d TLPs framed on pipe_rx and %0d delivered on fab_rx in %0d lclk cycles, %0d Naks, %0d UpdateFCs",
               window_rx_tlps, window_delivered, window_cycles, naks_seen, updates_seen);
      $display("FIGURE %s_tlps_per_cycle %0.3f", figure, tlps);
      $display("FIGURE %s_naks %0d", figure, naks_seen);
      $display("FIGURE %s_dwords_per_cycle %0.3f", figure, dwords);
      main = dwords;
    end
    $display("RATES %s %s_dwords_per_cycle target %0.1f measured %0.3f", verdict(main), figure, target, main);
  endtask

  task automatic run();
    int waited;
    void'($value$plusargs("traffic=%s", traffic));
    void'($value$plusargs("figure=%s", figure));
    void'($value$plusargs("fc_delay=%d", fc_delay));
    void'($value$plusargs("warmup=%d", warmup_cycles));
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("target=%f", target));
    if (traffic != "reads" && traffic != "two_classes" && traffic != "three_classes" && traffic != "posted_writes") begin
      report_error($sformatf("unknown traffic %s", traffic));
      return;
    end
    $display("rates: %s, traffic %s, MAX_STARTS %0d, UpdateFC used %0d lclk cycles after its END, %0d warm-up and %0d measured cycles",
             figure, traffic, MAX_STARTS, fc_delay, warmup_cycles, window_cycles);

    // reset both domains
    lrst_n = 0;
    frst_n = 0;
    wait_lclk(RESET_CYCLES);
    lrst_n = 1;
    frst_n = 1;

    // bring the link up
    waited = 0;
    while (!(dl_state == ACTIVE && fab_dl_up === 1'b1)) begin
      wait_lclk(1);
      waited++;
      if (waited > LINK_LIMIT) begin
        report_error($sformatf("link not in DL_Active after %0d lclk cycles (partner state %0d)", LINK_LIMIT, dl_state));
        return;
      end
    end
    $display("rates: link up at lclk cycle %0d", lclk_cycle);

    // warm up, then measure
    generating = 1;
    wait_lclk(warmup_cycles);
    measuring = 1;
    wait_lclk(window_cycles);
    measuring = 0;
    generating = 0;
    $display("rates: window ends at lclk cycle %0d", lclk_cycle);

    // drain and check that every TLP arrived once
    waited = 0;
    while (waiting.size() > 0 || offered != null || taken_reads.size() > 0 || expected_count() > 0 || unacked.size() > 0 || current.size() > 0) begin
      wait_lclk(16);
      waited += 16;
      if (waited > DRAIN_LIMIT) begin
        report_error($sformatf("traffic not drained after %0d lclk cycles: %0d reads not seen on pipe_tx, %0d TLPs not delivered on fab_rx, %0d unacknowledged",
                              DRAIN_LIMIT, taken_reads.size(), expected_count(), unacked.size()));
        return;
      end
    end
    if (traffic == "reads")
      $display("rates: drained, %0d reads taken and %0d seen on pipe_tx, %0d duplicates", reads_taken, tlps_received, duplicates);
    else
      $display("rates: drained, %0d TLPs sent and %0d delivered", tlps_sent, delivered);
    if (ending)
      return;
    report_figures();
    ending = 1;
    $finish;
  endtask

  initial
    run();

endmodule
