// LCRC engine testbench
module tb_dll_lcrc;

  parameter int ENGINES = 2;
  parameter string VECTORS = "lcrc_vectors.txt";

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid;
  logic [255:0] in_data;
  logic [ENGINES-1:0] in_seg_valid;
  logic [ENGINES-1:0] in_seg_first;
  logic [ENGINES-1:0] in_seg_last;
  logic [3*ENGINES-1:0] in_seg_low;
  logic [3*ENGINES-1:0] in_seg_high;
  logic [12*ENGINES-1:0] in_seg_seq;
  logic out_valid;
  logic [ENGINES-1:0] out_seg_last;
  logic [32*ENGINES-1:0] out_seg_lcrc;

  dll_lcrc #(
    .ENGINES (ENGINES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_seg_valid (in_seg_valid),
    .in_seg_first (in_seg_first),
    .in_seg_last  (in_seg_last),
    .in_seg_low   (in_seg_low),
    .in_seg_high  (in_seg_high),
    .in_seg_seq   (in_seg_seq),
    .out_valid    (out_valid),
    .out_seg_last (out_seg_last),
    .out_seg_lcrc (out_seg_lcrc)
  );

  always #5 clk = ~clk;

  // expected results, three beats behind the stimulus
  logic [ENGINES-1:0] expect_last [4];
  logic [31:0] expect_lcrc [4][ENGINES];
  logic expect_valid [4];

  int file;
  int beats = 0;
  int checked = 0;
  int errors = 0;

  initial begin
    int valid;
    int fields [6];
    int last_flag;
    int value;
    in_valid = 1'b0;
    in_data = '0;
    in_seg_valid = '0;
    in_seg_first = '0;
    in_seg_last = '0;
    in_seg_low = '0;
    in_seg_high = '0;
    in_seg_seq = '0;
    for (int stage = 0; stage < 4; stage++) begin
      expect_valid[stage] = 1'b0;
    end
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    while (!$feof(file)) begin
      if ($fscanf(file, "%h", valid) != 1) begin
        break;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int field = 0; field < 6; field++) begin
          void'($fscanf(file, "%h", fields[field]));
        end
        in_seg_valid[engine] = fields[0][0];
        in_seg_first[engine] = fields[1][0];
        in_seg_last[engine] = fields[2][0];
        in_seg_low[3*engine +: 3] = fields[3][2:0];
        in_seg_high[3*engine +: 3] = fields[4][2:0];
        in_seg_seq[12*engine +: 12] = fields[5][11:0];
      end
      void'($fscanf(file, "%h", in_data));
      for (int engine = 0; engine < ENGINES; engine++) begin
        void'($fscanf(file, "%h %h", last_flag, value));
        expect_last[0][engine] = last_flag[0];
        expect_lcrc[0][engine] = value;
      end
      in_valid = valid[0];
      expect_valid[0] = valid[0];
      @(posedge clk);
      #1;
      beats++;
    end
    in_valid = 1'b0;
    expect_valid[0] = 1'b0;
    repeat (5) @(posedge clk);
    $display("lcrc: %0d beats, %0d LCRCs checked, %0d errors", beats, checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "lcrc: FAIL");
    end
    $display("lcrc: PASS");
    $finish;
  end

  // shift the expectation along with the pipeline
  always @(posedge clk) begin
    for (int stage = 3; stage > 0; stage--) begin
      expect_valid[stage] <= expect_valid[stage-1];
      expect_last[stage] <= expect_last[stage-1];
      expect_lcrc[stage] <= expect_lcrc[stage-1];
    end
  end

  // compare three cycles later
  always @(negedge clk) begin
    if (!rst && expect_valid[3]) begin
      if (!out_valid) begin
        $display("lcrc: out_valid missing");
        errors++;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (out_seg_last[engine] != expect_last[3][engine]) begin
          $display("lcrc: last mismatch engine %0d", engine);
          errors++;
        end else if (expect_last[3][engine]) begin
          checked++;
          if (out_seg_lcrc[32*engine +: 32] != expect_lcrc[3][engine]) begin
            $display("lcrc: engine %0d got %08x expected %08x", engine,
                     out_seg_lcrc[32*engine +: 32], expect_lcrc[3][engine]);
            errors++;
          end
        end
      end
    end
  end

endmodule
