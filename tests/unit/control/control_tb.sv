// Control group testbench: link state, flow control, credit gate, configuration
module control_tb;
  timeunit 1ns;
  timeprecision 10ps;

  import dll_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  logic pipe_link_up = 1'b0;
  logic pipe_link_down_req;
  logic pipe_retrain_req;
  logic [1:0] link_state;
  logic dl_up;
  logic rx_queues_empty = 1'b1;
  logic [1:0] dllp_found = '0;
  logic [95:0] dllp_bytes = '0;
  logic [1:0] gate_req_valid = '0;
  logic [3:0] gate_req_class = '0;
  logic [9:0] gate_req_data = '0;
  logic [17:0] gate_req_bytes = '0;
  logic [1:0] gate_grant;
  logic rtx_valid;
  logic [255:0] rtx_data;
  logic [1:0] rtx_seg_valid;
  logic [1:0] rtx_seg_first;
  logic [1:0] rtx_seg_last;
  logic [5:0] rtx_seg_low;
  logic [5:0] rtx_seg_high;
  logic [23:0] rtx_seg_seq;
  logic [63:0] rtx_seg_lcrc;
  logic replay_active;
  logic fc_request;
  logic [1:0] fc_type;
  logic [1:0] fc_class;
  logic [7:0] fc_hdr;
  logic [11:0] fc_data;
  logic fc_taken = 1'b0;
  logic [23:0] rx_hdr_freed = '0;
  logic [35:0] rx_data_freed = '0;
  logic cfg_msg_valid = 1'b0;
  logic cfg_msg_ready;
  logic [127:0] cfg_msg_hdr = '0;
  logic [31:0] cfg_msg_data = '0;
  logic cfg_reply_valid;
  logic [159:0] cfg_reply_tlp;
  logic cfg_reply_taken = 1'b0;
  logic [9:0] cfg_ack_timer;

  dll_control #(
    .MAX_STARTS (2)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .pipe_link_up       (pipe_link_up),
    .pipe_link_down_req (pipe_link_down_req),
    .pipe_retrain_req   (pipe_retrain_req),
    .link_state         (link_state),
    .dl_up              (dl_up),
    .rx_queues_empty    (rx_queues_empty),
    .dllp_found         (dllp_found),
    .dllp_bytes         (dllp_bytes),
    .gate_req_valid     (gate_req_valid),
    .gate_req_class     (gate_req_class),
    .gate_req_data      (gate_req_data),
    .gate_req_bytes     (gate_req_bytes),
    .gate_grant         (gate_grant),
    .ftx_valid          (1'b0),
    .ftx_data           ('0),
    .ftx_seg_valid      ('0),
    .ftx_seg_first      ('0),
    .ftx_seg_last       ('0),
    .ftx_seg_low        ('0),
    .ftx_seg_high       ('0),
    .ftx_seg_seq        ('0),
    .ftx_seg_lcrc       ('0),
    .rtx_valid          (rtx_valid),
    .rtx_ready          (1'b1),
    .rtx_data           (rtx_data),
    .rtx_seg_valid      (rtx_seg_valid),
    .rtx_seg_first      (rtx_seg_first),
    .rtx_seg_last       (rtx_seg_last),
    .rtx_seg_low        (rtx_seg_low),
    .rtx_seg_high       (rtx_seg_high),
    .rtx_seg_seq        (rtx_seg_seq),
    .rtx_seg_lcrc       (rtx_seg_lcrc),
    .replay_active      (replay_active),
    .fc_request         (fc_request),
    .fc_type            (fc_type),
    .fc_class           (fc_class),
    .fc_hdr             (fc_hdr),
    .fc_data            (fc_data),
    .fc_taken           (fc_taken),
    .rx_hdr_freed       (rx_hdr_freed),
    .rx_data_freed      (rx_data_freed),
    .cfg_msg_valid      (cfg_msg_valid),
    .cfg_msg_ready      (cfg_msg_ready),
    .cfg_msg_hdr        (cfg_msg_hdr),
    .cfg_msg_data       (cfg_msg_data),
    .cfg_reply_valid    (cfg_reply_valid),
    .cfg_reply_tlp      (cfg_reply_tlp),
    .cfg_reply_taken    (cfg_reply_taken),
    .cfg_ack_timer      (cfg_ack_timer),
    .err_lcrc           (1'b0),
    .err_seq            (1'b0),
    .err_overflow       (1'b0),
    .err_framing        (1'b0)
  );

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // CRC of a DLLP, bit by bit from the first byte's low bit
  function automatic logic [15:0] crc16(logic [31:0] content);
    logic [15:0] value;
    value = 16'hFFFF;
    for (int index = 0; index < 32; index++) begin
      value = (value[0] ^ content[index]) ? ((value >> 1) ^ 16'hD008) : (value >> 1);
    end
    return ~value;
  endfunction

  function automatic logic [47:0] dllp(logic [7:0] kind, logic [7:0] hdr, logic [11:0] data, bit bad_crc);
    logic [31:0] content;
    logic [15:0] crc;
    content = {data[7:0], hdr[1:0], 2'b00, data[11:8], 2'b00, hdr[7:2], kind};
    crc = crc16(content) ^ (bad_crc ? 16'h0001 : 16'h0000);
    return {crc, content};
  endfunction

  task automatic send_dllp(logic [47:0] value);
    dllp_found <= 2'b01;
    dllp_bytes <= {48'd0, value};
    @(negedge clk);
    dllp_found <= 2'b00;
  endtask

  // the DLLP builder: take each request, one every other cycle
  logic [1:0] sent_type [$];
  logic [1:0] sent_class [$];
  logic [7:0] sent_hdr [$];
  logic [11:0] sent_data [$];

  always @(negedge clk) begin
    if (fc_request && !fc_taken) begin
      fc_taken <= 1'b1;
      sent_type.push_back(fc_type);
      sent_class.push_back(fc_class);
      sent_hdr.push_back(fc_hdr);
      sent_data.push_back(fc_data);
    end else begin
      fc_taken <= 1'b0;
    end
  end

  task automatic clear_sent();
    sent_type.delete();
    sent_class.delete();
    sent_hdr.delete();
    sent_data.delete();
  endtask

  // one framer cycle: present requests, read the grant in the same cycle
  task automatic offer(logic [1:0] valid, logic [1:0] class0, logic [1:0] class1, int data0, int data1,
                       int bytes0, int bytes1, output logic [1:0] grant);
    gate_req_valid <= valid;
    gate_req_class <= {class1, class0};
    gate_req_data <= {5'(data1), 5'(data0)};
    gate_req_bytes <= {9'(bytes1), 9'(bytes0)};
    #0.5;
    grant = gate_grant;
    @(negedge clk);
    gate_req_valid <= '0;
  endtask

  function automatic int count_grants(logic [1:0] grant);
    return int'(grant[0]) + int'(grant[1]);
  endfunction

  // configuration message and its reply
  task automatic config_access(logic [7:0] opcode, logic [7:0] address, logic [31:0] value,
                               output logic [31:0] reply_value, output logic [7:0] reply_opcode);
    logic [127:0] header;
    int guard;
    header = '0;
    header[7:0] = opcode == CFG_OP_WRITE ? 8'h72 : 8'h32;
    header[31:24] = opcode == CFG_OP_WRITE ? 8'h01 : 8'h00;
    header[47:32] = 16'h3412;
    header[55:48] = 8'h5A;
    header[63:56] = CFG_MSG_CODE;
    header[79:64] = 16'h7856;
    header[87:80] = VENDOR_ID[15:8];
    header[95:88] = VENDOR_ID[7:0];
    header[103:96] = opcode;
    header[111:104] = address;
    cfg_msg_valid <= 1'b1;
    cfg_msg_hdr <= header;
    cfg_msg_data <= value;
    #0.5;
    while (!cfg_msg_ready) begin
      @(negedge clk);
      #0.5;
    end
    @(negedge clk);
    cfg_msg_valid <= 1'b0;
    guard = 0;
    while (!cfg_reply_valid && guard < 20) begin
      @(negedge clk);
      guard++;
    end
    check(cfg_reply_valid, "no configuration reply");
    reply_value = cfg_reply_tlp[159:128];
    reply_opcode = cfg_reply_tlp[103:96];
    check(cfg_reply_tlp[7:0] == 8'h72 && cfg_reply_tlp[31:24] == 8'h01, "reply is not a one-dword message");
    check(cfg_reply_tlp[55:48] == 8'h5A, "reply tag not copied");
    check(cfg_reply_tlp[47:32] == 16'h7856 && cfg_reply_tlp[79:64] == 16'h3412, "reply IDs not swapped");
    cfg_reply_taken <= 1'b1;
    @(negedge clk);
    cfg_reply_taken <= 1'b0;
    @(negedge clk);
  endtask

  initial begin
    logic [1:0] grant;
    int granted;
    int cycles;
    logic [31:0] value;
    logic [7:0] opcode;

    // reset
    repeat (3) @(negedge clk);
    check(pipe_link_down_req == 1'b1, "link down not requested in reset");
    rst <= 1'b0;
    repeat (3) @(negedge clk);
    check(pipe_link_down_req == 1'b0, "link down still requested after reset");
    check(link_state == LINK_INACTIVE, "not DL_Inactive after reset");
    check((^{pipe_link_down_req, pipe_retrain_req, link_state, dl_up, gate_grant, rtx_valid, replay_active,
             fc_request, fc_type, fc_class, fc_hdr, fc_data, cfg_msg_ready, cfg_reply_valid, cfg_ack_timer}) !== 1'bx,
          "a control output is unknown after reset");
    $display("reset: link down requested while in reset, DL_Inactive after");

    // pipe_link_up must be seen low first; a queue that is not empty holds DL_Inactive
    rx_queues_empty <= 1'b0;
    pipe_link_up <= 1'b1;
    repeat (5) @(negedge clk);
    check(link_state == LINK_INACTIVE, "left DL_Inactive with receive queues not empty");
    // DL_Inactive lasts 32 cycles from the end of reset, 8 of them gone
    rx_queues_empty <= 1'b1;
    cycles = 8;
    while (link_state == LINK_INACTIVE && cycles < 60) begin
      @(negedge clk);
      cycles++;
    end
    check(link_state == LINK_INIT, "not DL_Init after link up");
    check(cycles == 32, $sformatf("DL_Init %0d cycles after reset, expected 32", cycles));
    $display("link up: DL_Init %0d cycles after reset", cycles);

    // InitFC1 until all three InitFC1 arrive
    repeat (12) @(negedge clk);
    check(sent_type.size() >= 3, "no InitFC1 requests");
    for (int index = 0; index < sent_type.size(); index++) begin
      check(sent_type[index] == FC_INIT1, "InitFC2 before the partner's InitFC1");
      check(sent_class[index] == 2'(index % 3), "InitFC1 not in P, NP, Cpl order");
      check(sent_hdr[index] == 8'd64, "InitFC1 header credit not 64");
      check(sent_data[index] == (index % 3 == 0 ? 12'd96 : index % 3 == 1 ? 12'd32 : 12'd128),
            "InitFC1 data credit wrong");
    end
    $display("InitFC1 sent for P, NP, Cpl: %0d requests", sent_type.size());
    send_dllp(dllp(DLLP_INITFC1 | 8'h00, 8'd10, 12'd20, 0));
    send_dllp(dllp(DLLP_INITFC1 | 8'h10, 8'd0, 12'd0, 0));
    send_dllp(dllp(DLLP_INITFC1 | 8'h20, 8'd4, 12'd8, 0));
    clear_sent();
    repeat (20) @(negedge clk);
    check(sent_type.size() >= 3, "no InitFC2 requests");
    begin
      int first_init2;
      first_init2 = -1;
      for (int index = 0; index < sent_type.size(); index++) begin
        if (sent_type[index] == FC_INIT2 && first_init2 < 0) first_init2 = index;
      end
      check(first_init2 >= 0 && sent_class[first_init2] == CLASS_P, "InitFC2 does not start with P");
    end
    check(link_state == LINK_INIT, "left DL_Init without the partner's InitFC2");
    send_dllp(dllp(DLLP_INITFC2 | 8'h00, 8'd10, 12'd20, 0));
    repeat (12) @(negedge clk);
    check(link_state == LINK_ACTIVE && dl_up, "not DL_Active after the partner's InitFC2");
    $display("InitFC2 exchanged: DL_Active");
    clear_sent();

    // posted: 10 headers and 20 data credits, so four TLPs of 5 data credits
    granted = 0;
    for (int step = 0; step < 6; step++) begin
      offer(2'b11, CLASS_P, CLASS_P, 5, 5, 104, 104, grant);
      granted += count_grants(grant);
    end
    check(granted == 4, $sformatf("posted data limit: %0d grants, expected 4", granted));
    $display("posted data credit limit: %0d grants", granted);

    // completions: 4 headers and 8 data credits, header-only TLPs stop at the header limit
    granted = 0;
    for (int step = 0; step < 4; step++) begin
      offer(2'b11, CLASS_CPL, CLASS_CPL, 0, 0, 24, 24, grant);
      granted += count_grants(grant);
    end
    check(granted == 4, $sformatf("completion header limit: %0d grants, expected 4", granted));

    // mixed classes decided together: NP is infinite, P is empty
    offer(2'b11, CLASS_NP, CLASS_P, 0, 1, 24, 32, grant);
    check(grant == 2'b01, $sformatf("NP then P: grant %b, expected 01", grant));
    offer(2'b11, CLASS_P, CLASS_NP, 1, 0, 32, 24, grant);
    check(grant == 2'b00, $sformatf("P then NP: grant %b, expected 00 because order is kept", grant));

    // UpdateFC at cycle 3 opens the gate in cycle 6
    $display("UpdateFC timing");
    gate_req_valid <= 2'b01;
    gate_req_class <= {CLASS_P, CLASS_P};
    gate_req_data <= {5'd0, 5'd4};
    gate_req_bytes <= {9'd0, 9'd88};
    dllp_found <= 2'b01;
    dllp_bytes <= {48'd0, dllp(DLLP_UPDATEFC | 8'h00, 8'd11, 12'd24, 0)};
    cycles = -1;
    for (int cycle = 3; cycle <= 8; cycle++) begin
      #0.5;
      if (gate_grant[0] && cycles < 0) cycles = cycle;
      @(negedge clk);
      dllp_found <= 2'b00;
      if (cycles >= 0) gate_req_valid <= 2'b00;
    end
    check(cycles == 6, $sformatf("UpdateFC reached the gate in cycle %0d, expected 6", cycles));
    $display("UpdateFC found in cycle 3, gate granted in cycle %0d", cycles);

    // Ack and Nak decode: the last of the block is looked up in cycle 3 and registered for cycle 4
    check(crc16({8'd5, 8'd0, 8'd0, DLLP_ACK}) == 16'h1796, "DLLP CRC differs from the reference model");
    dllp_found <= 2'b11;
    dllp_bytes <= {dllp(DLLP_NAK, 8'd0, 12'd7, 0), dllp(DLLP_ACK, 8'd0, 12'd5, 0)};
    #0.5;
    check(dut.ack_lookup_valid && dut.ack_lookup_index == 8'd7, "lookup not taken from the last DLLP");
    @(negedge clk);
    dllp_found <= 2'b00;
    check(dut.ack_valid && dut.ack_is_nak && dut.ack_seq == 12'd7, "Nak 7 not decoded in cycle 4");
    $display("Ack 5 and Nak 7 in one block: Nak 7 looked up in cycle 3, decoded in cycle 4");

    // a DLLP with a bad CRC is dropped and counted
    send_dllp(dllp(DLLP_UPDATEFC | 8'h00, 8'd40, 12'd400, 1));
    repeat (6) @(negedge clk);
    offer(2'b01, CLASS_P, CLASS_P, 1, 0, 32, 0, grant);
    check(grant == 2'b00, "UpdateFC with a bad CRC was used");

    // UpdateFC requests on change only
    clear_sent();
    repeat (10) @(negedge clk);
    check(sent_type.size() == 0, "UpdateFC sent without a change");
    rx_hdr_freed[8 +: 8] <= 8'd1;
    rx_data_freed[12 +: 12] <= 12'd3;
    repeat (10) @(negedge clk);
    check(sent_type.size() == 1 && sent_type[0] == FC_UPDATE && sent_class[0] == CLASS_NP
          && sent_hdr[0] == 8'd65 && sent_data[0] == 12'd35, "NP UpdateFC after a free not as expected");
    $display("UpdateFC NP sent once after a free: hdr %0d data %0d", sent_hdr.size() > 0 ? sent_hdr[0] : 0,
             sent_data.size() > 0 ? sent_data[0] : 0);

    // configuration: identity, timer write and read back, credit return
    clear_sent();
    config_access(CFG_OP_READ, 8'h00, 32'd0, value, opcode);
    check(opcode == CFG_OP_READ_DATA && value == {VENDOR_ID, 16'd2}, $sformatf("identity %h", value));
    config_access(CFG_OP_WRITE, 8'h03, 32'd300, value, opcode);
    check(opcode == CFG_OP_WRITE_DONE, "write not confirmed");
    config_access(CFG_OP_READ, 8'h03, 32'd0, value, opcode);
    check(value == 32'd300, $sformatf("replay timer reads %0d after writing 300", value));
    config_access(CFG_OP_WRITE, 8'h02, 32'd77, value, opcode);
    check(cfg_ack_timer == 10'd77, "Ack timer not written");
    config_access(CFG_OP_READ, 8'h09, 32'd0, value, opcode);
    check(value == 32'd1, $sformatf("DLLP CRC error counter %0d, expected 1", value));
    config_access(CFG_OP_READ, 8'h01, 32'd0, value, opcode);
    check(value[1:0] == LINK_ACTIVE, "link status not DL_Active");
    repeat (10) @(negedge clk);
    begin
      int posted_updates;
      logic [7:0] last_hdr;
      logic [11:0] last_data;
      posted_updates = 0;
      last_hdr = '0;
      last_data = '0;
      foreach (sent_type[index]) begin
        if (sent_class[index] == CLASS_P) begin
          posted_updates++;
          last_hdr = sent_hdr[index];
          last_data = sent_data[index];
        end
      end
      check(posted_updates > 0 && last_hdr == 8'd70 && last_data == 12'd98,
            $sformatf("posted credits after six messages: hdr %0d data %0d, expected 70 and 98", last_hdr,
                      last_data));
      $display("configuration: six messages, posted credits returned to hdr %0d data %0d", last_hdr, last_data);
    end

    // link loss of one cycle: back to DL_Inactive for 32 cycles, counts cleared
    pipe_link_up <= 1'b0;
    @(negedge clk);
    pipe_link_up <= 1'b1;
    @(negedge clk);
    check(link_state == LINK_INACTIVE && !dl_up, "not DL_Inactive after link loss");
    offer(2'b01, CLASS_NP, CLASS_NP, 0, 0, 24, 0, grant);
    check(grant == 2'b00, "gate open in DL_Inactive");
    cycles = 1;
    while (link_state == LINK_INACTIVE && cycles < 60) begin
      @(negedge clk);
      cycles++;
    end
    check(link_state == LINK_INIT, "no new DL_Init after link up");
    check(cycles == 32, $sformatf("DL_Init %0d cycles after the entry to DL_Inactive, expected 32", cycles));
    $display("link loss of one cycle: DL_Inactive for %0d cycles", cycles);
    send_dllp(dllp(DLLP_INITFC1 | 8'h00, 8'd0, 12'd0, 0));
    send_dllp(dllp(DLLP_INITFC1 | 8'h10, 8'd0, 12'd0, 0));
    send_dllp(dllp(DLLP_INITFC1 | 8'h20, 8'd0, 12'd0, 0));
    repeat (10) @(negedge clk);
    send_dllp(dllp(DLLP_UPDATEFC | 8'h20, 8'd0, 12'd0, 0));
    repeat (12) @(negedge clk);
    check(link_state == LINK_ACTIVE, "not DL_Active again");

    // infinite credits: outstanding TLPs stop at 256
    granted = 0;
    for (int step = 0; step < 140; step++) begin
      offer(2'b11, CLASS_NP, CLASS_NP, 0, 0, 24, 24, grant);
      granted += count_grants(grant);
    end
    check(granted == 256, $sformatf("outstanding TLP limit: %0d grants, expected 256", granted));
    $display("outstanding TLP limit: %0d grants", granted);

    // replay space: 16384 bytes
    pipe_link_up <= 1'b0;
    repeat (3) @(negedge clk);
    pipe_link_up <= 1'b1;
    cycles = 0;
    while (link_state != LINK_INIT && cycles < 60) begin
      @(negedge clk);
      cycles++;
    end
    check(link_state == LINK_INIT, "no DL_Init after the second link loss");
    send_dllp(dllp(DLLP_INITFC1 | 8'h00, 8'd0, 12'd0, 0));
    send_dllp(dllp(DLLP_INITFC1 | 8'h10, 8'd0, 12'd0, 0));
    send_dllp(dllp(DLLP_INITFC1 | 8'h20, 8'd0, 12'd0, 0));
    repeat (10) @(negedge clk);
    send_dllp(dllp(DLLP_INITFC2 | 8'h10, 8'd0, 12'd0, 0));
    repeat (12) @(negedge clk);
    granted = 0;
    for (int step = 0; step < 40; step++) begin
      offer(2'b11, CLASS_P, CLASS_P, 16, 16, 280, 280, grant);
      granted += count_grants(grant);
    end
    check(granted == 58, $sformatf("replay space limit: %0d grants of 280 bytes, expected 58", granted));
    $display("replay space limit: %0d grants of 280 bytes", granted);

    // periodic UpdateFC: with nothing freed, every class again after 30,000 to 45,000 cycles
    begin
      longint now;
      longint last_cycle [3];
      int updates [3];
      int interval;
      now = 0;
      for (int index = 0; index < 3; index++) begin
        last_cycle[index] = 0;
        updates[index] = 0;
      end
      $display("periodic UpdateFC: waiting for two of each class with nothing freed");
      while ((updates[0] < 2 || updates[1] < 2 || updates[2] < 2) && now - last_cycle[0] <= 45000
             && now - last_cycle[1] <= 45000 && now - last_cycle[2] <= 45000) begin
        @(negedge clk);
        now++;
        if (fc_request && !fc_taken && fc_type == FC_UPDATE) begin
          check(fc_hdr == 8'd64 && fc_data == (fc_class == CLASS_P ? 12'd96 : fc_class == CLASS_NP ? 12'd32 : 12'd128),
                $sformatf("periodic UpdateFC of class %0d carries hdr %0d data %0d", fc_class, fc_hdr, fc_data));
          if (updates[fc_class] == 0) begin
            check(now <= 45000, $sformatf("first periodic UpdateFC of class %0d after %0d cycles", fc_class, now));
          end else begin
            interval = int'(now - last_cycle[fc_class]);
            check(interval >= 30000 && interval <= 45000,
                  $sformatf("periodic UpdateFCs of class %0d %0d cycles apart", fc_class, interval));
            $display("periodic UpdateFC: class %0d again after %0d cycles", fc_class, interval);
          end
          updates[fc_class]++;
          last_cycle[fc_class] = now;
        end
      end
      check(updates[0] >= 2 && updates[1] >= 2 && updates[2] >= 2,
            $sformatf("periodic UpdateFCs in %0d cycles: %0d posted, %0d non-posted, %0d completion", now,
                      updates[0], updates[1], updates[2]));
      $display("periodic UpdateFC: %0d posted, %0d non-posted, %0d completion in %0d cycles", updates[0],
               updates[1], updates[2], now);
    end

    if (errors == 0) begin
      $display("PASS control_tb");
    end else begin
      $display("FAIL control_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL control_tb: time-out");
    $finish;
  end

endmodule
