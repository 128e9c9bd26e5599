// Unknown-state check after reset
`timescale 1ns/100fs

module tb;

  localparam realtime LCLK_PERIOD = 1.000;
  localparam realtime FCLK_PERIOD = 0.833;
  localparam realtime TCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic tclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;

  logic [255:0] pipe_tx_data;
  logic [31:0] pipe_tx_datak;
  logic [255:0] pipe_rx_data = '0;
  logic [31:0] pipe_rx_datak = '0;
  logic [7:0] pipe_rx_valid = '0;
  logic pipe_link_up = 1'b0;
  logic pipe_link_down_req;
  logic pipe_retrain_req;

  logic fab_tx_valid = 1'b0;
  logic fab_tx_ready;
  logic fab_tx_np_ready;
  logic [255:0] fab_tx_data = '0;
  logic [1:0] fab_tx_sop = '0;
  logic [3:0] fab_tx_sop_dw = '0;
  logic [1:0] fab_tx_eop = '0;
  logic [5:0] fab_tx_eop_dw = '0;

  logic fab_rx_valid;
  logic [2:0] fab_rx_ready = 3'b111;
  logic [255:0] fab_rx_data;
  logic [1:0] fab_rx_sop;
  logic [1:0] fab_rx_eop;
  logic [3:0] fab_rx_eop_dw;
  logic [3:0] fab_rx_class;
  logic [255:0] fab_rx_hdr;
  logic fab_dl_up;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] test_lclk_pulses = '0;
  logic [1:0] test_fclk_pulses = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic checking = 1'b0;
  int lclk_checks = 0;
  int fclk_checks = 0;
  int errors = 0;

  // free-running clocks
  initial begin
    #0.37;
    forever #(LCLK_PERIOD / 2) lclk = ~lclk;
  end

  initial begin
    #0.21;
    forever #(FCLK_PERIOD / 2) fclk = ~fclk;
  end

  initial begin
    #3.05;
    forever #(TCLK_PERIOD / 2) tclk = ~tclk;
  end

  sokolov_dll dut (
    .lclk               (lclk),
    .lrst_n             (lrst_n),
    .fclk               (fclk),
    .frst_n             (frst_n),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_datak      (pipe_tx_datak),
    .pipe_rx_data       (pipe_rx_data),
    .pipe_rx_datak      (pipe_rx_datak),
    .pipe_rx_valid      (pipe_rx_valid),
    .pipe_link_up       (pipe_link_up),
    .pipe_link_down_req (pipe_link_down_req),
    .pipe_retrain_req   (pipe_retrain_req),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_ready       (fab_tx_ready),
    .fab_tx_np_ready    (fab_tx_np_ready),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_sop         (fab_tx_sop),
    .fab_tx_sop_dw      (fab_tx_sop_dw),
    .fab_tx_eop         (fab_tx_eop),
    .fab_tx_eop_dw      (fab_tx_eop_dw),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (fab_rx_ready),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_sop         (fab_rx_sop),
    .fab_rx_eop         (fab_rx_eop),
    .fab_rx_eop_dw      (fab_rx_eop_dw),
    .fab_rx_class       (fab_rx_class),
    .fab_rx_hdr         (fab_rx_hdr),
    .fab_dl_up          (fab_dl_up),
    .tclk               (tclk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .test_lclk_pulses   (test_lclk_pulses),
    .test_fclk_pulses   (test_fclk_pulses),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // sample the lclk outputs mid-cycle
  always @(negedge lclk) begin
    if (checking) begin
      lclk_checks++;
      if ($isunknown({pipe_link_down_req, pipe_retrain_req, pipe_tx_datak})) begin
        errors++;
        if (errors <= 10) begin
          $error("%0t: unknown lclk output: link_down_req %b retrain_req %b tx_datak %h",
                 $realtime, pipe_link_down_req, pipe_retrain_req, pipe_tx_datak);
        end
      end
    end
  end

  // sample the fclk outputs mid-cycle
  always @(negedge fclk) begin
    if (checking) begin
      fclk_checks++;
      if ($isunknown({fab_tx_ready, fab_tx_np_ready, fab_rx_valid, fab_rx_sop, fab_rx_eop, fab_dl_up})) begin
        errors++;
        if (errors <= 10) begin
          $error("%0t: unknown fclk output: tx_ready %b tx_np_ready %b rx_valid %b rx_sop %b rx_eop %b dl_up %b",
                 $realtime, fab_tx_ready, fab_tx_np_ready, fab_rx_valid, fab_rx_sop, fab_rx_eop, fab_dl_up);
        end
      end
    end
  end

  initial begin
    $display("reset both domains for %0d lclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge lclk);

    // check from the end of reset on
    checking = 1'b1;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    $display("resets released, checking control outputs");
    repeat (20) @(posedge lclk);

    $display("link up, idle blocks on the lanes");
    pipe_link_up = 1'b1;
    pipe_rx_valid = 8'hFF;
    repeat (RUN_CYCLES) @(posedge lclk);

    $display("fclk domain reset alone");
    frst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fclk);
    frst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge lclk);

    $display("lclk domain reset alone");
    lrst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge lclk);
    lrst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge lclk);
    checking = 1'b0;

    $display("%0d lclk and %0d fclk samples", lclk_checks, fclk_checks);
    if (errors == 0 && lclk_checks > 0 && fclk_checks > 0) begin
      $display("XPROP SIM PASS");
      $finish;
    end else begin
      $fatal(1, "XPROP SIM FAIL: %0d unknown samples", errors);
    end
  end

  // watchdog
  initial begin
    #(5000.0);
    $fatal(1, "XPROP SIM FAIL: watchdog expired");
  end

endmodule
