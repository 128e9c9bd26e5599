// DLLP build
module dll_tx_dllp (
  input  logic        clk,
  input  logic        rst,
  input  logic        ack_request,
  input  logic        nak_request,
  input  logic [11:0] ack_seq,
  input  logic        fc_request,
  input  logic [1:0]  fc_type,
  input  logic [1:0]  fc_class,
  input  logic [7:0]  fc_hdr,
  input  logic [11:0] fc_data,
  output logic        fc_taken,
  output logic        dllp_valid,
  output logic [31:0] dllp_content,
  output logic [15:0] dllp_crc,
  input  logic        dllp_taken
);

  import dll_pkg::*;

  localparam logic [15:0] CRC_POLY = 16'hD008;

  // CRC-16 of the four content bytes
  function automatic logic [15:0] content_crc(input logic [31:0] content);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < 4; index++) begin
      crc = crc ^ {8'h00, content[8*index +: 8]};
      for (int step = 0; step < 8; step++) begin
        crc = (crc >> 1) ^ (crc[0] ? CRC_POLY : 16'h0000);
      end
    end
    content_crc = ~crc;
  endfunction

  logic        ack_pending;
  logic [11:0] ack_pending_seq;
  logic        nak_pending;
  logic [11:0] nak_pending_seq;
  logic        load;
  logic        load_nak;
  logic        load_ack;
  logic        load_fc;
  logic [31:0] next_content;
  logic [7:0]  fc_code;
  logic [7:0]  class_code;

  // The request is still high in the cycle of fc_taken, so no flow control
  // DLLP is built in that cycle.
  assign load = !dllp_valid || dllp_taken;
  assign load_nak = load && nak_pending;
  assign load_ack = load && !nak_pending && ack_pending;
  assign load_fc = load && !nak_pending && !ack_pending && fc_request && !fc_taken;

  // pending Ack and Nak
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending <= 1'b0;
      nak_pending <= 1'b0;
    end else begin
      if (nak_request) begin
        nak_pending <= 1'b1;
      end else if (load_nak) begin
        nak_pending <= 1'b0;
      end
      if (ack_request) begin
        ack_pending <= 1'b1;
      end else if (nak_request || load_ack) begin
        ack_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nak_request) begin
      nak_pending_seq <= ack_seq;
    end
    if (ack_request) begin
      ack_pending_seq <= ack_seq;
    end
  end

  // flow control type and class
  always_comb begin
    case (fc_type)
      FC_INIT1: fc_code = DLLP_INITFC1;
      FC_INIT2: fc_code = DLLP_INITFC2;
      default:  fc_code = DLLP_UPDATEFC;
    endcase
    case (fc_class)
      CLASS_NP:  class_code = 8'h10;
      CLASS_CPL: class_code = 8'h20;
      default:   class_code = 8'h00;
    endcase
  end

  // content bytes, byte 0 in the low bits
  always_comb begin
    if (nak_pending) begin
      next_content = {nak_pending_seq[7:0], 4'b0000, nak_pending_seq[11:8], 8'h00, DLLP_NAK};
    end else if (ack_pending) begin
      next_content = {ack_pending_seq[7:0], 4'b0000, ack_pending_seq[11:8], 8'h00, DLLP_ACK};
    end else begin
      next_content = {fc_data[7:0], fc_hdr[1:0], 2'b00, fc_data[11:8], 2'b00, fc_hdr[7:2], fc_code | class_code};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dllp_valid <= 1'b0;
      fc_taken <= 1'b0;
    end else begin
      fc_taken <= load_fc;
      if (load) begin
        dllp_valid <= load_nak || load_ack || load_fc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dllp_content <= next_content;
      dllp_crc <= content_crc(next_content);
    end
  end

endmodule
