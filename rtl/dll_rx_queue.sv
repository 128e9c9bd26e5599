// Receive header and data queues
module dll_rx_queue #(
  parameter int UNITS = 6,
  parameter int SKID_DEPTH = 4,
  parameter int STAGING_ENTRIES = 32
) (
  input  logic                    lclk,
  input  logic                    lclk_rst,
  input  logic                    fclk,
  input  logic                    fclk_rst,

  input  logic [2:0]              hdr_write,
  input  logic [2:0][127:0]       hdr_write_data,
  input  logic [2:0][8:0]         hdr_write_stamp,
  output logic [2:0][6:0]         hdr_count,

  input  logic [UNITS-1:0]        unit_valid,
  input  logic [UNITS-1:0][1:0]   unit_region,
  input  logic [UNITS-1:0]        unit_half,
  input  logic [UNITS-1:0][6:0]   unit_address,
  input  logic [UNITS-1:0][127:0] unit_data,
  input  logic [2:0][7:0]         commit_units,

  output logic                    queues_empty,
  input  logic                    staging_empty,
  output logic [23:0]             rx_hdr_freed,
  output logic [35:0]             rx_data_freed,
  output logic [2:0][1:0][6:0]    data_read_seen,

  output logic [2:0]              hdr_available,
  input  logic [2:0]              hdr_read,
  output logic [2:0]              hdr_read_valid,
  output logic [2:0][127:0]       hdr_read_data,
  output logic [2:0][6:0]         hdr_write_count,
  input  logic [1:0][5:0]         stamp_index,
  output logic [1:0][8:0]         stamp,

  output logic [2:0][1:0]         data_available,
  output logic [2:0][7:0]         data_unread,
  input  logic [1:0]              data_read,
  input  logic [1:0][1:0]         data_read_region,
  output logic [1:0]              data_out_valid,
  output logic [1:0][1:0]         data_out_region,
  output logic [1:0][127:0]       data_out
);

  import dll_pkg::CLASS_P;
  import dll_pkg::CLASS_NP;
  import dll_pkg::HDR_CREDITS;

  // The posted half regions count 96 states, taken from the middle of a 7-bit Gray code (16 to 111)
  // so that the wrap changes one bit. Two bits are inverted so that pointer 0 is code 0, the reset value.
  localparam logic [6:0] POSTED_OFFSET = 7'd16;
  localparam logic [6:0] POSTED_MASK = 7'b0011000;

  function automatic logic [6:0] to_gray(input logic [1:0] region, input logic [6:0] value);
    logic [6:0] shifted;
    shifted = (region == CLASS_P) ? value + POSTED_OFFSET : value;
    return (shifted ^ (shifted >> 1)) ^ ((region == CLASS_P) ? POSTED_MASK : 7'd0);
  endfunction

  function automatic logic [6:0] from_gray(input logic [1:0] region, input logic [6:0] gray);
    logic [6:0] code;
    logic [6:0] value;
    code = gray ^ ((region == CLASS_P) ? POSTED_MASK : 7'd0);
    value[6] = code[6];
    for (int i = 5; i >= 0; i--) value[i] = value[i+1] ^ code[i];
    return (region == CLASS_P) ? value - POSTED_OFFSET : value;
  endfunction

  // half pointers count modulo twice the half region
  function automatic logic [6:0] half_step(input logic [1:0] region, input logic [6:0] value);
    case (region)
      CLASS_P: return (value == 7'd95) ? 7'd0 : value + 7'd1;
      CLASS_NP: return {2'd0, value[4:0] + 5'd1};
      default: return value + 7'd1;
    endcase
  endfunction

  function automatic logic [6:0] half_difference(input logic [1:0] region, input logic [6:0] later,
                                                 input logic [6:0] earlier);
    logic [6:0] difference;
    difference = later - earlier;
    case (region)
      CLASS_P: return (later >= earlier) ? difference : difference + 7'd96;
      CLASS_NP: return {2'd0, difference[4:0]};
      default: return difference;
    endcase
  endfunction

  function automatic logic [6:0] half_base(input logic [1:0] region, input logic [6:0] value);
    case (region)
      CLASS_P: return (value >= 7'd48) ? value - 7'd48 : value;
      CLASS_NP: return 7'd48 + {3'd0, value[3:0]};
      default: return 7'd64 + {1'b0, value[5:0]};
    endcase
  endfunction

  // header queues: write pointers in lclk
  logic [2:0][6:0] hdr_write_pointer;
  logic [2:0][6:0] hdr_write_gray;
  logic [2:0][6:0] hdr_read_gray_sync;
  logic [2:0][6:0] hdr_read_seen;
  logic [2:0][6:0] hdr_read_seen_last;

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      hdr_write_pointer <= '0;
      hdr_write_gray <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (hdr_write[c]) begin
          hdr_write_pointer[c] <= hdr_write_pointer[c] + 7'd1;
          hdr_write_gray[c] <= to_gray(CLASS_NP, hdr_write_pointer[c] + 7'd1);
        end
      end
    end
  end

  // decode the synchronized pointers into registers
  // A decoded pointer lags by a cycle, which only holds back writes and credits.
  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      hdr_read_seen <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        hdr_read_seen[c] <= from_gray(CLASS_NP, hdr_read_gray_sync[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      hdr_count[c] = hdr_write_pointer[c] - hdr_read_seen[c];
    end
  end

  // ordering stamps ride beside the non-posted and completion headers
  logic [1:0][63:0][8:0] stamp_memory;

  always_ff @(posedge lclk) begin
    for (int c = 1; c < 3; c++) begin
      if (hdr_write[c]) stamp_memory[c-1][hdr_write_pointer[c][5:0]] <= hdr_write_stamp[c];
    end
  end

  assign stamp[0] = stamp_memory[0][stamp_index[0]];
  assign stamp[1] = stamp_memory[1][stamp_index[1]];

  // header queues: read pointers in fclk
  logic [2:0][6:0] hdr_read_pointer;
  logic [2:0][6:0] hdr_read_gray;
  logic [2:0][6:0] hdr_write_gray_sync;
  logic [2:0] hdr_read_pending;
  logic [2:0][1:0][63:0] hdr_macro_data;

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      hdr_read_pointer <= '0;
      hdr_read_gray <= '0;
      hdr_read_pending <= '0;
      hdr_read_valid <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (hdr_read[c]) begin
          hdr_read_pointer[c] <= hdr_read_pointer[c] + 7'd1;
          hdr_read_gray[c] <= to_gray(CLASS_NP, hdr_read_pointer[c] + 7'd1);
        end
      end
      hdr_read_pending <= hdr_read;
      hdr_read_valid <= hdr_read_pending;
    end
  end

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      hdr_write_count <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        hdr_write_count[c] <= from_gray(CLASS_NP, hdr_write_gray_sync[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      hdr_available[c] = hdr_read_pointer[c] != hdr_write_count[c];
    end
  end

  // register every macro output beside the macro
  always_ff @(posedge fclk) begin
    for (int c = 0; c < 3; c++) begin
      if (hdr_read_pending[c]) hdr_read_data[c] <= {hdr_macro_data[c][1], hdr_macro_data[c][0]};
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_hdr
    for (genvar m = 0; m < 2; m++) begin : g_macro
      dll_sram_rf64x64 u_sram (
        .wclk          (lclk),
        .write         (hdr_write[c]),
        .write_address (hdr_write_pointer[c][5:0]),
        .write_data    (hdr_write_data[c][64*m +: 64]),
        .rclk          (fclk),
        .read          (hdr_read[c]),
        .read_address  (hdr_read_pointer[c][5:0]),
        .read_data     (hdr_macro_data[c][m])
      );
    end

    dll_sync #(
      .WIDTH (7)
    ) u_write_sync (
      .clk (fclk),
      .rst (fclk_rst),
      .d   (hdr_write_gray[c]),
      .q   (hdr_write_gray_sync[c])
    );

    dll_sync #(
      .WIDTH (7)
    ) u_read_sync (
      .clk (lclk),
      .rst (lclk_rst),
      .d   (hdr_read_gray[c]),
      .q   (hdr_read_gray_sync[c])
    );
  end

  // register the units as they arrive from the store
  logic [UNITS-1:0] lane_valid;
  logic [UNITS-1:0][1:0] lane_region;
  logic [UNITS-1:0] lane_half;
  logic [UNITS-1:0][6:0] lane_address;
  logic [UNITS-1:0][127:0] lane_data;

  always_ff @(posedge lclk) begin
    lane_region <= unit_region;
    lane_half <= unit_half;
    lane_address <= unit_address;
    lane_data <= unit_data;
  end

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= unit_valid;
    end
  end

  // skid in front of each data half
  logic [1:0][SKID_DEPTH-1:0][1:0] skid_region;
  logic [1:0][SKID_DEPTH-1:0][6:0] skid_address;
  logic [1:0][SKID_DEPTH-1:0][127:0] skid_data;
  logic [1:0][SKID_DEPTH-1:0] skid_full;
  logic [1:0][$clog2(SKID_DEPTH)-1:0] skid_head;
  logic [1:0][$clog2(SKID_DEPTH)-1:0] skid_tail;
  logic [1:0] skid_pop;

  assign skid_pop[0] = skid_full[0][skid_head[0]];
  assign skid_pop[1] = skid_full[1][skid_head[1]];

  always_ff @(posedge lclk) begin
    for (int h = 0; h < 2; h++) begin
      logic [$clog2(SKID_DEPTH)-1:0] position;
      position = skid_tail[h];
      for (int u = 0; u < UNITS; u++) begin
        if (lane_valid[u] && lane_half[u] == 1'(h)) begin
          skid_region[h][position] <= lane_region[u];
          skid_address[h][position] <= lane_address[u];
          skid_data[h][position] <= lane_data[u];
          position = position + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      skid_full <= '0;
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        logic [$clog2(SKID_DEPTH)-1:0] position;
        logic [SKID_DEPTH-1:0] full;
        full = skid_full[h];
        if (skid_pop[h]) full[skid_head[h]] = 1'b0;
        position = skid_tail[h];
        for (int u = 0; u < UNITS; u++) begin
          if (lane_valid[u] && lane_half[u] == 1'(h)) begin
            full[position] = 1'b1;
            position = position + 1'b1;
          end
        end
        skid_full[h] <= full;
        skid_tail[h] <= position;
        skid_head[h] <= skid_head[h] + {{($clog2(SKID_DEPTH)-1){1'b0}}, skid_pop[h]};
      end
    end
  end

  // publish committed units one per cycle per half
  // A unit is published only once its write has left the input register and the skid, so a read
  // never passes a write.
  logic [2:0][1:0][6:0] commit_half;
  logic [2:0][1:0][6:0] publish_pointer;
  logic [2:0][1:0][6:0] publish_gray;
  logic [2:0][1:0] skid_holds;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      commit_half[r][0] = commit_units[r][7:1] + 7'(commit_units[r][0]);
      commit_half[r][1] = commit_units[r][7:1];
      if (r == 0 && commit_half[r][0] == 7'd96) commit_half[r][0] = 7'd0;
      if (r == 1) begin
        commit_half[r][0] = {2'd0, commit_half[r][0][4:0]};
        commit_half[r][1] = {2'd0, commit_half[r][1][4:0]};
      end
      for (int h = 0; h < 2; h++) begin
        logic [6:0] address;
        address = half_base(2'(r), publish_pointer[r][h]);
        skid_holds[r][h] = 1'b0;
        for (int e = 0; e < SKID_DEPTH; e++) begin
          if (skid_full[h][e] && skid_region[h][e] == 2'(r) && skid_address[h][e] == address) skid_holds[r][h] = 1'b1;
        end
        for (int u = 0; u < UNITS; u++) begin
          if (lane_valid[u] && lane_half[u] == 1'(h) && lane_region[u] == 2'(r) && lane_address[u] == address) skid_holds[r][h] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      publish_pointer <= '0;
      publish_gray <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int h = 0; h < 2; h++) begin
          if (publish_pointer[r][h] != commit_half[r][h] && !skid_holds[r][h]) begin
            publish_pointer[r][h] <= half_step(2'(r), publish_pointer[r][h]);
            publish_gray[r][h] <= to_gray(2'(r), half_step(2'(r), publish_pointer[r][h]));
          end
        end
      end
    end
  end

  // data read pointers in fclk
  logic [2:0][1:0][6:0] data_read_pointer;
  logic [2:0][1:0][6:0] data_read_gray;
  logic [2:0][1:0][6:0] data_write_gray_sync;
  logic [2:0][1:0][6:0] data_write_seen;
  logic [2:0][1:0][6:0] data_read_gray_sync;
  logic [1:0][6:0] data_read_address;
  logic [1:0] data_read_pending;
  logic [1:0][1:0] data_region_pending;
  logic [1:0][1:0][63:0] data_macro_data;

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      data_write_seen <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int h = 0; h < 2; h++) begin
          data_write_seen[r][h] <= from_gray(2'(r), data_write_gray_sync[r][h]);
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int h = 0; h < 2; h++) begin
        data_available[r][h] = data_read_pointer[r][h] != data_write_seen[r][h];
      end
    end
    for (int h = 0; h < 2; h++) begin
      data_read_address[h] = '0;
      for (int r = 0; r < 3; r++) begin
        if (data_read_region[h] == 2'(r)) data_read_address[h] = half_base(2'(r), data_read_pointer[r][h]);
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      data_read_pointer <= '0;
      data_read_gray <= '0;
      data_read_pending <= '0;
      data_out_valid <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int h = 0; h < 2; h++) begin
          if (data_read[h] && data_read_region[h] == 2'(r)) begin
            data_read_pointer[r][h] <= half_step(2'(r), data_read_pointer[r][h]);
            data_read_gray[r][h] <= to_gray(2'(r), half_step(2'(r), data_read_pointer[r][h]));
          end
        end
      end
      data_read_pending <= data_read;
      data_out_valid <= data_read_pending;
    end
  end

  // published units not yet read, one cycle old
  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      data_unread <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        data_unread[r] <= {1'b0, half_difference(2'(r), data_write_seen[r][0], data_read_pointer[r][0])}
                          + {1'b0, half_difference(2'(r), data_write_seen[r][1], data_read_pointer[r][1])};
      end
    end
  end

  always_ff @(posedge fclk) begin
    data_region_pending <= data_read_region;
    data_out_region <= data_region_pending;
    for (int h = 0; h < 2; h++) begin
      if (data_read_pending[h]) data_out[h] <= {data_macro_data[h][1], data_macro_data[h][0]};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < 2; m++) begin : g_macro
      dll_sram_rf128x64 u_sram (
        .wclk          (lclk),
        .write         (skid_pop[h]),
        .write_address (skid_address[h][skid_head[h]]),
        .write_data    (skid_data[h][skid_head[h]][64*m +: 64]),
        .rclk          (fclk),
        .read          (data_read[h]),
        .read_address  (data_read_address[h]),
        .read_data     (data_macro_data[h][m])
      );
    end

    for (genvar r = 0; r < 3; r++) begin : g_region
      dll_sync #(
        .WIDTH (7)
      ) u_write_sync (
        .clk (fclk),
        .rst (fclk_rst),
        .d   (publish_gray[r][h]),
        .q   (data_write_gray_sync[r][h])
      );

      dll_sync #(
        .WIDTH (7)
      ) u_read_sync (
        .clk (lclk),
        .rst (lclk_rst),
        .d   (data_read_gray[r][h]),
        .q   (data_read_gray_sync[r][h])
      );
    end
  end

  // freed headers and data credits as seen through the read pointers
  logic [2:0][1:0][6:0] data_read_seen_last;
  logic [2:0][7:0] hdr_freed;
  logic [2:0][11:0] data_freed;

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      data_read_seen <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int h = 0; h < 2; h++) begin
          data_read_seen[r][h] <= from_gray(2'(r), data_read_gray_sync[r][h]);
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      hdr_read_seen_last <= '0;
      data_read_seen_last <= '0;
      hdr_freed <= '0;
      data_freed <= '0;
    end else begin
      hdr_read_seen_last <= hdr_read_seen;
      data_read_seen_last <= data_read_seen;
      for (int r = 0; r < 3; r++) begin
        hdr_freed[r] <= hdr_freed[r] + {1'b0, hdr_read_seen[r] - hdr_read_seen_last[r]};
        data_freed[r] <= data_freed[r]
                         + {5'd0, half_difference(2'(r), data_read_seen[r][0], data_read_seen_last[r][0])}
                         + {5'd0, half_difference(2'(r), data_read_seen[r][1], data_read_seen_last[r][1])};
      end
    end
  end

  // hold back freed header credits
  // A class gets a freed header credit back only while it has at most STAGING_ENTRIES credits
  // beyond the headers in its queue, so a sustained stream of one class cannot overrun the shared
  // staging pool. The held credits are all returned once the pool is empty.
  localparam logic [6:0] HELD_LIMIT = 7'(HDR_CREDITS - STAGING_ENTRIES);

  logic [2:0][6:0] hdr_held;

  always_ff @(posedge lclk) begin
    if (lclk_rst || staging_empty) begin
      hdr_held <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        logic [6:0] occupancy;
        logic [6:0] needed;
        logic [6:0] candidate;
        occupancy = hdr_write_pointer[r] + 7'(hdr_write[r]) - hdr_read_seen[r];
        needed = (occupancy < HELD_LIMIT) ? HELD_LIMIT - occupancy : 7'd0;
        candidate = hdr_held[r] + (hdr_read_seen[r] - hdr_read_seen_last[r]);
        hdr_held[r] <= (candidate < needed) ? candidate : needed;
      end
    end
  end

  assign rx_hdr_freed = {hdr_freed[2] - 8'(hdr_held[2]), hdr_freed[1] - 8'(hdr_held[1]),
                         hdr_freed[0] - 8'(hdr_held[0])};
  assign rx_data_freed = {data_freed[2], data_freed[1], data_freed[0]};

  // nothing left between the domains
  always_comb begin
    queues_empty = skid_full == '0 && lane_valid == '0;
    for (int r = 0; r < 3; r++) begin
      if (hdr_write_pointer[r] != hdr_read_seen[r]) queues_empty = 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (commit_half[r][h] != data_read_seen[r][h]) queues_empty = 1'b0;
      end
    end
  end

endmodule
