// DLLP check and decode
module dll_rx_dllp
  import dll_pkg::*;
#(
  parameter int MAX_STARTS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              link_state,
  input  logic [MAX_STARTS-1:0]   dllp_found,
  input  logic [48*MAX_STARTS-1:0] dllp_bytes,
  output logic                    ack_lookup_valid,
  output logic [7:0]              ack_lookup_index,
  output logic                    ack_valid,
  output logic                    ack_is_nak,
  output logic [11:0]             ack_seq,
  output logic [2:0]              fc_rx_valid,
  output logic [5:0]              fc_rx_type,
  output logic [23:0]             fc_rx_hdr,
  output logic [35:0]             fc_rx_data,
  output logic                    err_dllp_crc
);

  // CRC-16 of the four content bytes, poly 0x100B reflected
  function automatic logic [15:0] dllp_crc(input logic [31:0] content);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (crc[0] ^ content[bit_index]) begin
        crc = (crc >> 1) ^ 16'hD008;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  logic [MAX_STARTS-1:0] crc_ok;
  logic [MAX_STARTS-1:0] is_ack;
  logic [MAX_STARTS-1:0] is_nak;
  logic [MAX_STARTS-1:0] is_fc;
  logic [7:0] type_byte [MAX_STARTS];
  logic [11:0] dllp_seq [MAX_STARTS];
  logic [7:0] dllp_hdr [MAX_STARTS];
  logic [11:0] dllp_data [MAX_STARTS];

  // check and classify every candidate
  always_comb begin
    for (int slot = 0; slot < MAX_STARTS; slot++) begin
      type_byte[slot] = dllp_bytes[48*slot +: 8];
      crc_ok[slot] = dllp_crc(dllp_bytes[48*slot +: 32]) == dllp_bytes[48*slot+32 +: 16];
      is_ack[slot] = dllp_found[slot] && type_byte[slot] == DLLP_ACK;
      is_nak[slot] = dllp_found[slot] && type_byte[slot] == DLLP_NAK;
      is_fc[slot] = dllp_found[slot] && type_byte[slot][7:6] != 2'b00 && type_byte[slot][3:0] == 4'h0
                    && type_byte[slot][5:4] != 2'b11;
      dllp_seq[slot] = {dllp_bytes[48*slot+16 +: 4], dllp_bytes[48*slot+24 +: 8]};
      dllp_hdr[slot] = {dllp_bytes[48*slot+8 +: 6], dllp_bytes[48*slot+22 +: 2]};
      dllp_data[slot] = {dllp_bytes[48*slot+16 +: 4], dllp_bytes[48*slot+24 +: 8]};
    end
  end

  // pick the last Ack or Nak of the block for the seq map, ahead of the CRC result
  logic lookup_found;
  logic [11:0] lookup_seq;
  logic lookup_nak;
  logic lookup_crc_ok;

  always_comb begin
    lookup_found = 1'b0;
    lookup_seq = '0;
    lookup_nak = 1'b0;
    lookup_crc_ok = 1'b0;
    for (int slot = 0; slot < MAX_STARTS; slot++) begin
      if (is_ack[slot] || is_nak[slot]) begin
        lookup_found = 1'b1;
        lookup_seq = dllp_seq[slot];
        lookup_nak = is_nak[slot];
        lookup_crc_ok = crc_ok[slot];
      end
    end
  end

  assign ack_lookup_valid = lookup_found;
  assign ack_lookup_index = lookup_seq[7:0];

  // register the Ack or Nak, dropped on a bad CRC
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      ack_is_nak <= 1'b0;
      ack_seq <= '0;
    end else begin
      ack_valid <= lookup_found && lookup_crc_ok && link_state != LINK_INACTIVE;
      ack_is_nak <= lookup_nak;
      ack_seq <= lookup_seq;
    end
  end

  // keep the last good flow control DLLP of each class
  logic [2:0] fc_found;
  logic [1:0] fc_kind [3];
  logic [7:0] fc_hdr_value [3];
  logic [11:0] fc_data_value [3];

  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      fc_found[class_index] = 1'b0;
      fc_kind[class_index] = FC_UPDATE;
      fc_hdr_value[class_index] = '0;
      fc_data_value[class_index] = '0;
      for (int slot = 0; slot < MAX_STARTS; slot++) begin
        if (is_fc[slot] && crc_ok[slot] && type_byte[slot][5:4] == class_index[1:0]) begin
          fc_found[class_index] = 1'b1;
          fc_hdr_value[class_index] = dllp_hdr[slot];
          fc_data_value[class_index] = dllp_data[slot];
          case (type_byte[slot][7:6])
            2'b01: fc_kind[class_index] = FC_INIT1;
            2'b11: fc_kind[class_index] = FC_INIT2;
            default: fc_kind[class_index] = FC_UPDATE;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fc_rx_valid <= '0;
    end else begin
      fc_rx_valid <= link_state != LINK_INACTIVE ? fc_found : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      fc_rx_type[2*class_index +: 2] <= fc_kind[class_index];
      fc_rx_hdr[8*class_index +: 8] <= fc_hdr_value[class_index];
      fc_rx_data[12*class_index +: 12] <= fc_data_value[class_index];
    end
  end

  // count every found DLLP with a bad CRC
  logic crc_error;

  always_comb begin
    crc_error = 1'b0;
    for (int slot = 0; slot < MAX_STARTS; slot++) begin
      if (dllp_found[slot] && !crc_ok[slot]) begin
        crc_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_dllp_crc <= 1'b0;
    end else begin
      err_dllp_crc <= crc_error;
    end
  end

endmodule
