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

  // Cycle 3 only forms the CRC syndrome of every candidate and registers it with
  // the candidate, because the located bytes arrive late. The syndrome is tested
  // and the DLLPs are decoded from registers in cycle 4.
  logic [MAX_STARTS-1:0] found_held;
  logic [31:0] content_held [MAX_STARTS];
  logic [15:0] syndrome_held [MAX_STARTS];
  logic link_up_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      found_held <= '0;
      link_up_held <= 1'b0;
    end else begin
      found_held <= dllp_found;
      link_up_held <= link_state != LINK_INACTIVE;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MAX_STARTS; slot++) begin
      content_held[slot] <= dllp_bytes[48*slot +: 32];
      syndrome_held[slot] <= dllp_crc(dllp_bytes[48*slot +: 32]) ^ dllp_bytes[48*slot+32 +: 16];
    end
  end

  // pick the last Ack or Nak of the block for the seq map, ahead of the CRC
  logic [MAX_STARTS-1:0] is_ack_nak;
  logic lookup_found;
  logic [11:0] lookup_seq;
  logic lookup_nak;
  logic [MAX_STARTS-1:0] lookup_slot;

  always_comb begin
    lookup_found = 1'b0;
    lookup_seq = '0;
    lookup_nak = 1'b0;
    lookup_slot = '0;
    for (int slot = 0; slot < MAX_STARTS; slot++) begin
      logic [7:0] type_byte;
      type_byte = dllp_bytes[48*slot +: 8];
      is_ack_nak[slot] = dllp_found[slot] && (type_byte == DLLP_ACK || type_byte == DLLP_NAK);
      if (is_ack_nak[slot]) begin
        lookup_found = 1'b1;
        lookup_seq = {dllp_bytes[48*slot+16 +: 4], dllp_bytes[48*slot+24 +: 8]};
        lookup_nak = type_byte == DLLP_NAK;
        lookup_slot = '0;
        lookup_slot[slot] = 1'b1;
      end
    end
  end

  assign ack_lookup_valid = lookup_found;
  assign ack_lookup_index = lookup_seq[7:0];

  // register the Ack or Nak
  logic ack_found;
  logic [MAX_STARTS-1:0] ack_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_found <= 1'b0;
    end else begin
      ack_found <= lookup_found;
    end
  end

  always_ff @(posedge clk) begin
    ack_slot <= lookup_slot;
    ack_is_nak <= lookup_nak;
    ack_seq <= lookup_seq;
  end

  // test the syndromes
  logic [MAX_STARTS-1:0] crc_ok;

  always_comb begin
    for (int slot = 0; slot < MAX_STARTS; slot++) begin
      crc_ok[slot] = syndrome_held[slot] == 16'd0;
    end
  end

  // drop the Ack or Nak on a bad CRC
  assign ack_valid = ack_found && link_up_held && (ack_slot & ~crc_ok) == '0;

  // keep the last good flow control DLLP of each class
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      fc_rx_valid[class_index] = 1'b0;
      fc_rx_type[2*class_index +: 2] = FC_UPDATE;
      fc_rx_hdr[8*class_index +: 8] = '0;
      fc_rx_data[12*class_index +: 12] = '0;
      for (int slot = 0; slot < MAX_STARTS; slot++) begin
        logic [7:0] type_byte;
        logic is_fc;
        type_byte = content_held[slot][7:0];
        is_fc = type_byte[7:6] != 2'b00 && type_byte[3:0] == 4'h0 && type_byte[5:4] == class_index[1:0];
        if (found_held[slot] && is_fc && crc_ok[slot]) begin
          fc_rx_valid[class_index] = link_up_held;
          fc_rx_hdr[8*class_index +: 8] = {content_held[slot][13:8], content_held[slot][23:22]};
          fc_rx_data[12*class_index +: 12] = {content_held[slot][19:16], content_held[slot][31:24]};
          case (type_byte[7:6])
            2'b01: fc_rx_type[2*class_index +: 2] = FC_INIT1;
            2'b11: fc_rx_type[2*class_index +: 2] = FC_INIT2;
            default: fc_rx_type[2*class_index +: 2] = FC_UPDATE;
          endcase
        end
      end
    end
  end

  // count every found DLLP with a bad CRC
  always_ff @(posedge clk) begin
    if (rst) begin
      err_dllp_crc <= 1'b0;
    end else begin
      err_dllp_crc <= (found_held & ~crc_ok) != '0;
    end
  end

endmodule
