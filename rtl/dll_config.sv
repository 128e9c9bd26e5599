// Configuration registers
module dll_config
  import dll_pkg::*;
#(
  parameter int MAX_STARTS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   link_state,
  input  logic         replay_active,
  input  logic [1:0]   replay_num,
  input  logic         cfg_msg_valid,
  output logic         cfg_msg_ready,
  // Only the message's routing, vendor and register fields are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cfg_msg_hdr,
  input  logic [31:0]  cfg_msg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_reply_valid,
  output logic [159:0] cfg_reply_tlp,
  input  logic         cfg_reply_taken,
  output logic         cfg_credit_return,
  output logic         cfg_credit_data,
  output logic [9:0]   cfg_ack_timer,
  output logic [11:0]  cfg_replay_timer,
  input  logic         err_lcrc,
  input  logic         err_seq,
  input  logic         err_overflow,
  input  logic         err_framing,
  input  logic         err_dllp_crc,
  input  logic         evt_replay,
  input  logic         evt_rollover
);

  localparam int COUNTERS = 7;

  // take a message only while the reply buffer is free
  logic request_valid;
  logic [7:0] request_type;
  logic [111:32] request_hdr;
  logic [11:0] request_data;
  logic message_taken;

  assign cfg_msg_ready = !cfg_reply_valid && !request_valid;
  assign message_taken = cfg_msg_valid && cfg_msg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= message_taken;
    end
  end

  logic request_clk;

  dll_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (message_taken),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_type <= cfg_msg_hdr[7:0];
    request_hdr <= cfg_msg_hdr[111:32];
    request_data <= cfg_msg_data[11:0];
  end

  // return the message's posted credits as it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_credit_return <= 1'b0;
      cfg_credit_data <= 1'b0;
    end else begin
      cfg_credit_return <= message_taken;
      cfg_credit_data <= message_taken && cfg_msg_hdr[6];
    end
  end

  // decode the request
  logic [7:0] format_type;
  logic [7:0] message_code;
  logic [15:0] vendor_id;
  logic [7:0] opcode;
  logic [7:0] register_address;
  logic well_formed;
  logic is_read;
  logic is_write;

  assign format_type = request_type;
  assign message_code = request_hdr[63:56];
  assign vendor_id = {request_hdr[87:80], request_hdr[95:88]};
  assign opcode = request_hdr[103:96];
  assign register_address = request_hdr[111:104];
  assign well_formed = (format_type == 8'h72 || format_type == 8'h32) && message_code == CFG_MSG_CODE
                       && vendor_id == VENDOR_ID;
  assign is_read = well_formed && opcode == CFG_OP_READ;
  assign is_write = well_formed && opcode == CFG_OP_WRITE && format_type == 8'h72;

  // timer registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_timer <= 10'd32;
      cfg_replay_timer <= 12'd1024;
    end else if (request_valid && is_write) begin
      if (register_address == 8'h02) begin
        cfg_ack_timer <= request_data[9:0];
      end
      if (register_address == 8'h03) begin
        cfg_replay_timer <= request_data[11:0];
      end
    end
  end

  // error and event counters, saturating
  logic [COUNTERS-1:0] event_pulse;
  logic [15:0] counter [COUNTERS];

  assign event_pulse = {evt_rollover, err_dllp_crc, err_framing, evt_replay, err_overflow, err_seq, err_lcrc};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counter[index] <= '0;
      end else if (event_pulse[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (register_address)
      8'h00: read_value = {VENDOR_ID, 12'd0, 4'(MAX_STARTS)};
      8'h01: read_value = {27'd0, replay_num, replay_active, link_state};
      8'h02: read_value = {22'd0, cfg_ack_timer};
      8'h03: read_value = {20'd0, cfg_replay_timer};
      8'h04: read_value = {16'd0, counter[0]};
      8'h05: read_value = {16'd0, counter[1]};
      8'h06: read_value = {16'd0, counter[2]};
      8'h07: read_value = {16'd0, counter[3]};
      8'h08: read_value = {16'd0, counter[4]};
      8'h09: read_value = {16'd0, counter[5]};
      8'h0A: read_value = {16'd0, counter[6]};
      default: read_value = '0;
    endcase
  end

  // build the reply with requester and target swapped
  logic [159:0] reply;

  always_comb begin
    reply = '0;
    reply[7:0] = 8'h72;
    reply[31:24] = 8'h01;
    reply[47:32] = request_hdr[79:64];
    reply[55:48] = request_hdr[55:48];
    reply[63:56] = CFG_MSG_CODE;
    reply[79:64] = request_hdr[47:32];
    reply[87:80] = VENDOR_ID[15:8];
    reply[95:88] = VENDOR_ID[7:0];
    reply[103:96] = is_read ? CFG_OP_READ_DATA : CFG_OP_WRITE_DONE;
    reply[111:104] = register_address;
    reply[159:128] = is_read ? read_value : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_reply_valid <= 1'b0;
    end else if (request_valid && (is_read || is_write)) begin
      cfg_reply_valid <= 1'b1;
    end else if (cfg_reply_taken || link_state == LINK_INACTIVE) begin
      cfg_reply_valid <= 1'b0;
    end
  end

  logic reply_clk;

  dll_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    cfg_reply_tlp <= reply;
  end

endmodule
