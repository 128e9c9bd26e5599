// Non-posted park
module dll_tx_np_park (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic         write_first,
  input  logic         write_last,
  input  logic [255:0] write_data,
  input  logic [2:0]   write_low,
  input  logic [2:0]   write_high,
  input  logic [4:0]   write_credits,
  input  logic [8:0]   write_bytes,
  output logic         occupied,
  output logic         occupied_next,
  output logic         head_valid,
  input  logic [1:0]   read_beat,
  output logic [255:0] read_data,
  output logic         read_last,
  output logic [2:0]   read_low,
  output logic [2:0]   read_high,
  output logic [4:0]   read_credits,
  output logic [8:0]   read_bytes,
  input  logic         pop
);

  localparam int ENTRIES = 4;

  logic [255:0] beats [ENTRIES][3];
  logic [1:0]   beat_count [ENTRIES];
  logic [2:0]   low [ENTRIES];
  logic [2:0]   high [ENTRIES];
  logic [4:0]   credits [ENTRIES];
  logic [8:0]   bytes [ENTRIES];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic         open;
  logic [1:0]   write_beat;

  // A TLP of 16 dwords that starts at dword 6 spans three beats.
  assign write_beat = write_first ? 2'd0 : beat_count[tail[1:0]];

  always_ff @(posedge clk) begin
    if (write) begin
      beats[tail[1:0]][write_beat] <= write_data;
      beat_count[tail[1:0]] <= write_beat + 2'd1;
      high[tail[1:0]] <= write_high;
      if (write_first) begin
        low[tail[1:0]] <= write_low;
        credits[tail[1:0]] <= write_credits;
        bytes[tail[1:0]] <= write_bytes;
      end
    end
  end

  // pointers over complete entries
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      open <= 1'b0;
    end else begin
      if (write) begin
        open <= !write_last;
        if (write_last) begin
          tail <= tail + 3'd1;
        end
      end
      if (pop) begin
        head <= head + 3'd1;
      end
    end
  end

  assign occupied = open || head != tail;

  // occupancy after this cycle's write and pop
  always_comb begin
    logic       open_next;
    logic [2:0] head_next;
    logic [2:0] tail_next;
    open_next = write ? !write_last : open;
    tail_next = write && write_last ? tail + 3'd1 : tail;
    head_next = pop ? head + 3'd1 : head;
    occupied_next = open_next || head_next != tail_next;
  end
  assign head_valid = head != tail;

  // The reservation behind fab_tx_np_ready keeps a free entry for every
  // non-posted TLP that can reach the park.
  assert property (@(posedge clk) disable iff (rst) write && write_first |-> 3'(tail - head) < 3'(ENTRIES));

  // head entry, one beat at a time
  assign read_data = beats[head[1:0]][read_beat == 2'd3 ? 2'd2 : read_beat];
  assign read_last = read_beat + 2'd1 == beat_count[head[1:0]];
  assign read_low = read_beat == 2'd0 ? low[head[1:0]] : 3'd0;
  assign read_high = read_last ? high[head[1:0]] : 3'd7;
  assign read_credits = credits[head[1:0]];
  assign read_bytes = bytes[head[1:0]];

endmodule
