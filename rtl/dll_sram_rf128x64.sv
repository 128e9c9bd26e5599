// 128x64 register file
module dll_sram_rf128x64 (
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // write mask tied high: whole words only
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
