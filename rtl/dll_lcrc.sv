// LCRC engines
module dll_lcrc #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [255:0]            in_data,
  input  logic [ENGINES-1:0]      in_seg_valid,
  input  logic [ENGINES-1:0]      in_seg_first,
  input  logic [ENGINES-1:0]      in_seg_last,
  input  logic [3*ENGINES-1:0]    in_seg_low,
  input  logic [3*ENGINES-1:0]    in_seg_high,
  input  logic [12*ENGINES-1:0]   in_seg_seq,
  output logic                    out_valid,
  output logic [ENGINES-1:0]      out_seg_last,
  output logic [32*ENGINES-1:0]   out_seg_lcrc
);

  localparam int WINDOW_BITS = 272;
  localparam logic [31:0] POLY = 32'hEDB88320;

  // advance the state over one zero bit
  function automatic logic [31:0] zero_step(input logic [31:0] state);
    zero_step = (state >> 1) ^ (state[0] ? POLY : 32'h0);
  endfunction

  // rows of the map from a right-aligned window to the state
  function automatic logic [32*WINDOW_BITS-1:0] window_rows();
    logic [31:0] column;
    column = 32'h1;
    for (int bit_index = WINDOW_BITS - 1; bit_index >= 0; bit_index--) begin
      column = zero_step(column);
      for (int row = 0; row < 32; row++) begin
        window_rows[row*WINDOW_BITS+bit_index] = column[row];
      end
    end
  endfunction

  // rows of the state advance over 1 to 8 zero dwords
  function automatic logic [8*32*32-1:0] advance_rows();
    logic [31:0] column;
    for (int dwords = 1; dwords <= 8; dwords++) begin
      for (int source = 0; source < 32; source++) begin
        column = 32'h1 << source;
        for (int step = 0; step < 32 * dwords; step++) begin
          column = zero_step(column);
        end
        for (int row = 0; row < 32; row++) begin
          advance_rows[((dwords-1)*32+row)*32+source] = column[row];
        end
      end
    end
  endfunction

  localparam logic [32*WINDOW_BITS-1:0] WINDOW_ROWS = window_rows();
  localparam logic [8*32*32-1:0] ADVANCE_ROWS = advance_rows();

  // stage 1: mask, seq field, right alignment
  logic                         stage1_valid;
  logic [ENGINES-1:0]           stage1_seg_valid;
  logic                         stage1_first;
  logic [ENGINES-1:0]           stage1_seg_last;
  logic [2:0]                   stage1_dwords;
  logic [WINDOW_BITS-1:0]       stage1_window [ENGINES];

  // stage 2: window reduced to 32 bits
  logic                         stage2_valid;
  logic [ENGINES-1:0]           stage2_seg_valid;
  logic [ENGINES-1:0]           stage2_seg_last;
  logic [7:0]                   stage2_advance;
  logic [ENGINES:0]             stage2_keep;
  logic [31:0]                  stage2_part [ENGINES];

  // stage 3: running state
  logic [31:0]                  carry;
  logic [31:0]                  raw [ENGINES];
  logic [31:0]                  advanced;
  logic [31:0]                  carry_next;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [2:0] low;
    logic [2:0] high;
    logic [11:0] seq;
    logic [WINDOW_BITS-1:0] placed;
    logic [WINDOW_BITS-1:0] aligned;

    assign low = in_seg_low[3*engine +: 3];
    assign high = in_seg_high[3*engine +: 3];
    assign seq = in_seg_seq[12*engine +: 12];

    // Invert the first four message bytes when the piece starts a TLP, so
    // that a zero initial state gives the same result as zlib's all-ones one.
    // Find the first dword by comparison inside the loop, because the mutant
    // check simulates a part-select write at a variable base wrongly.
    always_comb begin
      placed = '0;
      for (int dword = 0; dword < 8; dword++) begin
        if (3'(dword) >= low && 3'(dword) <= high) begin
          placed[16+32*dword +: 32] = in_data[32*dword +: 32];
        end
        if (in_seg_first[engine] && 3'(dword) == low) begin
          placed[32*dword +: 16] = ~{seq[7:0], 4'b0000, seq[11:8]};
          placed[16+32*dword +: 16] = ~in_data[32*dword +: 16];
        end
      end
      aligned = placed << {~high, 5'b00000};
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        stage1_window[engine] <= aligned;
      end
    end

    // reduce the window
    always_ff @(posedge clk) begin
      if (stage1_valid) begin
        for (int row = 0; row < 32; row++) begin
          stage2_part[engine][row] <= ^(stage1_window[engine] & WINDOW_ROWS[row*WINDOW_BITS +: WINDOW_BITS]);
        end
      end
    end
  end

  // stage 1 control
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_seg_valid <= in_seg_valid;
      stage1_first <= in_seg_first[0];
      stage1_seg_last <= in_seg_last;
      stage1_dwords <= in_seg_high[2:0] - in_seg_low[2:0];
    end
  end

  // stage 2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Decode the fold ahead of stage 3: a one-hot advance length, all zero when
  // piece 0 starts a TLP, and a one-hot pick of the piece that leaves the
  // carried state (the highest valid one, or the carry itself).
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_seg_valid <= stage1_seg_valid;
      stage2_seg_last <= stage1_seg_last;
      for (int length = 0; length < 8; length++) begin
        stage2_advance[length] <= !stage1_first && stage1_dwords == 3'(length);
      end
      stage2_keep <= '0;
      stage2_keep[ENGINES] <= stage1_seg_valid == '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (stage1_seg_valid[engine]) begin
          stage2_keep <= '0;
          stage2_keep[engine] <= 1'b1;
        end
      end
    end
  end

  // advance the carried state over piece 0
  always_comb begin
    advanced = '0;
    for (int length = 0; length < 8; length++) begin
      for (int row = 0; row < 32; row++) begin
        advanced[row] = advanced[row] | (stage2_advance[length] && ^(carry & ADVANCE_ROWS[(32*length+row)*32 +: 32]));
      end
    end
  end

  // fold the state into each piece
  always_comb begin
    carry_next = stage2_keep[ENGINES] ? carry : '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      raw[engine] = engine == 0 ? advanced ^ stage2_part[engine] : stage2_part[engine];
      carry_next = carry_next | (stage2_keep[engine] ? raw[engine] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      carry <= carry_next;
    end
  end

  // stage 3 outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_seg_last <= '0;
    end else begin
      out_valid <= stage2_valid;
      out_seg_last <= stage2_valid ? (stage2_seg_valid & stage2_seg_last) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        out_seg_lcrc[32*engine +: 32] <= ~raw[engine];
      end
    end
  end

endmodule
