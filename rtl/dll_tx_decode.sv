// TLP header decode
module dll_tx_decode (
  input  logic [1:0]  format,
  input  logic [4:0]  kind,
  input  logic [6:0]  length,
  output logic [1:0]  tlp_class,
  output logic [6:0]  tlp_dwords,
  output logic [4:0]  data_credits,
  output logic [8:0]  replay_bytes
);

  import dll_pkg::*;

  logic [6:0] payload;
  logic [8:0] framed_bytes;

  // class from format and type
  always_comb begin
    if (kind[4:1] == 4'b0101) begin
      tlp_class = CLASS_CPL;
    end else if (kind[4:3] == 2'b10) begin
      tlp_class = CLASS_P;
    end else if (kind[4:1] == 4'b0000) begin
      tlp_class = format[1] ? CLASS_P : CLASS_NP;
    end else if (kind == 5'b00010 || kind[4:1] == 4'b0010) begin
      tlp_class = CLASS_NP;
    end else if (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110) begin
      tlp_class = CLASS_NP;
    end else begin
      tlp_class = CLASS_P;
    end
  end

  assign payload = format[1] ? length : 7'd0;
  assign tlp_dwords = payload + (format[0] ? 7'd4 : 7'd3);
  assign data_credits = 5'((payload + 7'd3) >> 2);

  // replay bytes, rounded up to 8
  assign framed_bytes = {tlp_dwords, 2'b00} + 9'd6;
  assign replay_bytes = (framed_bytes + 9'd7) & 9'h1F8;

endmodule
