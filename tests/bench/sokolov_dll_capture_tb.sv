// Sokolov-DLL capture testbench
`timescale 1ns / 1ps

module sokolov_dll_capture_tb;

  localparam real FCLK_LOW_NS = 0.416;
  localparam real FCLK_HIGH_NS = 0.417;
  localparam real FCLK_PERIOD_NS = 0.833;
  localparam real TCLK_HALF_NS = 5.0;
  localparam real WATCHDOG_NS = 60000.0;

  // the first capture pulse comes on this raw clock edge after the fall of scan_en
  localparam int FIRST_PULSE_EDGE = 10;

  // shift edges that cover the minimum reset length in both domains
  localparam int RESET_EDGES = 32;

  // further shift edges after a reset, so that the link's hold of DL_Inactive (32 lclk cycles from
  // the end of the reset) has run out and the first symbol counts from the rise of pipe_link_up alone
  localparam int LINK_HOLD_EDGES = 16;

  // fab_tx_ready falls within 9 fclk cycles after frst_n falls
  localparam int FCLK_RESET_EDGES = 9;

  // kinds of core clock edge
  localparam int SHIFT = 0;
  localparam int FIRST_PULSE = 1;
  localparam int SECOND_PULSE = 2;

  logic lclk = 0;
  logic fclk = 0;
  logic tclk = 0;
  logic lrst_n = 0;
  logic frst_n = 0;
  real lclk_period = 1.0;
  string test_name = "fclk";

  logic [255:0] pipe_tx_data;
  logic [31:0] pipe_tx_datak;
  logic pipe_link_up = 0;
  logic pipe_link_down_req;
  logic pipe_retrain_req;
  logic fab_tx_ready;
  logic fab_tx_np_ready;
  logic fab_rx_valid;
  logic [255:0] fab_rx_data;
  logic [1:0] fab_rx_sop;
  logic [1:0] fab_rx_eop;
  logic [3:0] fab_rx_eop_dw;
  logic [3:0] fab_rx_class;
  logic [255:0] fab_rx_hdr;
  logic fab_dl_up;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] lclk_pulses = 0;
  logic [1:0] fclk_pulses = 0;
  logic [15:0] scan_out;

  int failures = 0;
  string first_failure = "";

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", lclk_period));
    forever begin
      #(lclk_period / 2.0);
      lclk = ~lclk;
    end
  end

  initial begin
    forever begin
      #(FCLK_LOW_NS);
      fclk = 1;
      #(FCLK_HIGH_NS);
      fclk = 0;
    end
  end

  always #(TCLK_HALF_NS) tclk = ~tclk;

  sokolov_dll dut (
    .lclk               (lclk),
    .lrst_n             (lrst_n),
    .fclk               (fclk),
    .frst_n             (frst_n),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_datak      (pipe_tx_datak),
    .pipe_rx_data       (256'h0),
    .pipe_rx_datak      (32'h0),
    .pipe_rx_valid      (8'h00),
    .pipe_link_up       (pipe_link_up),
    .pipe_link_down_req (pipe_link_down_req),
    .pipe_retrain_req   (pipe_retrain_req),
    .fab_tx_valid       (1'b0),
    .fab_tx_ready       (fab_tx_ready),
    .fab_tx_np_ready    (fab_tx_np_ready),
    .fab_tx_data        (256'h0),
    .fab_tx_sop         (2'b00),
    .fab_tx_sop_dw      (4'h0),
    .fab_tx_eop         (2'b00),
    .fab_tx_eop_dw      (6'h00),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (3'b111),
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
    .test_lclk_pulses   (lclk_pulses),
    .test_fclk_pulses   (fclk_pulses),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // record a failure, which ends the run
  function automatic void fail(string message);
    string line;
    line = $sformatf("%0.3f ns: %s", $realtime, message);
    if (failures == 0)
      first_failure = line;
    $display("ERROR %s", line);
    failures++;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL %s", first_failure);
    $finish;
  end

  // Core clock edges that the rules predict
  // A shift edge is a tclk rise with scan_en high, and a capture gives its
  // pulses on raw edges 10 and 11 after the fall of scan_en unless scan_en
  // rose before the first of them.
  realtime lclk_edges[$];
  realtime fclk_edges[$];
  int lclk_kinds[$];
  int fclk_kinds[$];
  int lclk_raw = 0;
  int fclk_raw = 0;
  bit capturing = 0;
  bit cancelled = 0;

  always @(posedge tclk)
    if (scan_en) begin
      lclk_edges.push_back($realtime);
      lclk_kinds.push_back(SHIFT);
      fclk_edges.push_back($realtime);
      fclk_kinds.push_back(SHIFT);
    end

  always @(negedge scan_en) begin
    capturing = 1;
    cancelled = 0;
    lclk_raw = 0;
    fclk_raw = 0;
  end

  always @(posedge scan_en)
    if (capturing)
      cancelled = 1;

  always @(posedge lclk)
    if (capturing && lclk_raw <= FIRST_PULSE_EDGE) begin
      lclk_raw++;
      if (!cancelled && lclk_raw == FIRST_PULSE_EDGE && lclk_pulses >= 2'd1) begin
        lclk_edges.push_back($realtime);
        lclk_kinds.push_back(FIRST_PULSE);
      end
      if (!cancelled && lclk_raw == FIRST_PULSE_EDGE + 1 && lclk_pulses == 2'd2) begin
        lclk_edges.push_back($realtime);
        lclk_kinds.push_back(SECOND_PULSE);
      end
    end

  always @(posedge fclk)
    if (capturing && fclk_raw <= FIRST_PULSE_EDGE) begin
      fclk_raw++;
      if (!cancelled && fclk_raw == FIRST_PULSE_EDGE && fclk_pulses >= 2'd1) begin
        fclk_edges.push_back($realtime);
        fclk_kinds.push_back(FIRST_PULSE);
      end
      if (!cancelled && fclk_raw == FIRST_PULSE_EDGE + 1 && fclk_pulses == 2'd2) begin
        fclk_edges.push_back($realtime);
        fclk_kinds.push_back(SECOND_PULSE);
      end
    end

  // Observed changes: the fall of fab_tx_ready and the first control symbol on the lanes
  realtime ready_fall_time = -1.0;
  realtime symbol_time = -1.0;

  always @(negedge fab_tx_ready)
    if (ready_fall_time < 0.0)
      ready_fall_time = $realtime;

  always @(pipe_tx_datak)
    if (pipe_tx_datak !== 32'h0 && symbol_time < 0.0)
      symbol_time = $realtime;

  // Stimulus. scan_en and the inputs change in the low phase of tclk, away
  // from every raw clock edge, so that no synchronizer sees a change on its edge.
  function automatic real distance_to_edge(real first_rise, real period);
    real phase;
    phase = $realtime - first_rise;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  task automatic clear_of_edges();
    while (distance_to_edge(FCLK_LOW_NS, FCLK_PERIOD_NS) < 0.05 || distance_to_edge(lclk_period / 2.0, lclk_period) < 0.05)
      #0.05;
  endtask

  task automatic tclk_low();
    @(negedge tclk);
    #0.25;
    clear_of_edges();
  endtask

  // shift for some edges, then capture and wait until the pulses are over
  task automatic shift_and_capture(int edges);
    tclk_low();
    scan_en = 1;
    repeat (edges)
      @(posedge tclk);
    tclk_low();
    scan_en = 0;
    repeat (2)
      @(negedge tclk);
    capturing = 0;
  endtask

  // shift with scan_en high throughout
  task automatic shift(int edges);
    tclk_low();
    scan_en = 1;
    repeat (edges)
      @(posedge tclk);
  endtask

  // capture with scan_en rising again on raw fclk edge 5, before the first
  // pulse of either controller, which cancels it
  task automatic cancelled_capture();
    tclk_low();
    scan_en = 0;
    repeat (5)
      @(posedge fclk);
    #0.2;
    clear_of_edges();
    scan_en = 1;
    @(posedge tclk);
    tclk_low();
    scan_en = 0;
    repeat (2)
      @(negedge tclk);
    capturing = 0;
  endtask

  function automatic void forget_edges();
    lclk_edges.delete();
    lclk_kinds.delete();
    fclk_edges.delete();
    fclk_kinds.delete();
  endfunction

  // kind of edge number target for a first window of offset shift edges, then windows of one
  function automatic int landing(int offset, int pulses, int target);
    int position;
    position = 0;
    for (int window = 0; ; window++) begin
      int shifts;
      shifts = (window == 0) ? offset : 1;
      for (int i = 0; i < shifts; i++) begin
        position++;
        if (position == target)
          return SHIFT;
      end
      for (int i = 1; i <= pulses; i++) begin
        position++;
        if (position == target)
          return i;
      end
    end
  endfunction

  function automatic int offset_for(int pulses, int target, int kind);
    for (int offset = 1; offset <= 3; offset++)
      if (landing(offset, pulses, target) == kind)
        return offset;
    return 1;
  endfunction

  // The controllers reset their own registers only while test_mode is low,
  // so start in func for a few cycles before entering shift.
  task automatic enter_shift();
    repeat (20)
      @(posedge lclk);
    tclk_low();
    test_mode = 1;
    scan_en = 1;
  endtask

  // both resets for the minimum length in shift, then idle in shift
  task automatic reset_in_shift();
    shift(2);
    lrst_n = 0;
    frst_n = 0;
    shift(RESET_EDGES);
    tclk_low();
    lrst_n = 1;
    frst_n = 1;
    shift(RESET_EDGES + LINK_HOLD_EDGES);
    if (fab_tx_ready !== 1'b1 || pipe_link_down_req !== 1'b0 || pipe_tx_datak !== 32'h0)
      fail($sformatf("after a reset in shift: fab_tx_ready %b, pipe_link_down_req %b, pipe_tx_datak %h, expected 1, 0 and idle",
                     fab_tx_ready, pipe_link_down_req, pipe_tx_datak));
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      SHIFT: return "shift edge";
      FIRST_PULSE: return "first capture pulse";
      default: return "second capture pulse";
    endcase
  endfunction

  // the change must come exactly on the predicted edge
  function automatic void check_landing(string what, realtime seen, realtime edges[$], int kinds[$], int target);
    if (seen < 0.0) begin
      fail({what, $sformatf(": no change after %0d core clock edges", edges.size())});
      return;
    end
    if (edges.size() < target) begin
      fail({what, $sformatf(": changed at %0.3f ns after only %0d of %0d core clock edges", seen, edges.size(), target)});
      return;
    end
    if (seen < edges[target-1] - 0.001 || seen > edges[target-1] + 0.001)
      fail({what, $sformatf(": changed at %0.3f ns, expected on edge %0d (%s) at %0.3f ns",
                            seen, target, kind_name(kinds[target-1]), edges[target-1])});
    else
      $display({what, $sformatf(": changed on edge %0d (%s) at %0.3f ns", target, kind_name(kinds[target-1]), seen)});
  endfunction

  // fclk: frst_n falls while the clocks stand, and fab_tx_ready falls on edge K
  task automatic fclk_capture(int pulses, int kind, int edges_to_fall, bit cancel);
    int offset;
    string what;
    fclk_pulses = 2'(pulses);
    lclk_pulses = 2'd0;
    shift_and_capture(1);
    offset = offset_for(pulses, edges_to_fall, kind);
    what = $sformatf("fclk, pulse count %0d", pulses);
    if (cancel)
      what = {what, ", first capture cancelled"};
    tclk_low();
    frst_n = 0;
    forget_edges();
    ready_fall_time = -1.0;
    if (cancel) begin
      shift(1);
      cancelled_capture();
    end
    shift_and_capture(offset);
    while (fclk_edges.size() < edges_to_fall + 2)
      shift_and_capture(1);
    check_landing(what, ready_fall_time, fclk_edges, fclk_kinds, edges_to_fall);
    reset_in_shift();
  endtask

  task automatic run_fclk();
    int edges_to_fall;
    reset_in_shift();

    // edges from the fall of frst_n to the fall of fab_tx_ready, counted in shift
    tclk_low();
    frst_n = 0;
    forget_edges();
    ready_fall_time = -1.0;
    for (edges_to_fall = 1; edges_to_fall <= 2 * FCLK_RESET_EDGES; edges_to_fall++) begin
      @(posedge tclk);
      #0.1;
      if (fab_tx_ready === 1'b0)
        break;
    end
    $display("fclk: fab_tx_ready fell on shift edge %0d after frst_n", edges_to_fall);
    if (edges_to_fall > FCLK_RESET_EDGES)
      fail($sformatf("fclk: fab_tx_ready fell %0d fclk edges after frst_n, limit %0d", edges_to_fall, FCLK_RESET_EDGES));
    reset_in_shift();

    fclk_capture(1, FIRST_PULSE, edges_to_fall, 0);
    fclk_capture(2, FIRST_PULSE, edges_to_fall, 0);
    fclk_capture(2, SECOND_PULSE, edges_to_fall, 0);
    fclk_capture(0, SHIFT, edges_to_fall, 0);
    fclk_capture(2, SECOND_PULSE, edges_to_fall, 1);
  endtask

  // lclk: pipe_link_up rises while the clocks stand, and InitFC reaches the lanes on edge K
  task automatic lclk_capture(int pulses, int kind, int edges_to_symbol, bit cancel);
    int offset;
    string what;
    lclk_pulses = 2'(pulses);
    fclk_pulses = 2'd0;
    shift_and_capture(1);
    offset = offset_for(pulses, edges_to_symbol, kind);
    what = $sformatf("lclk, pulse count %0d", pulses);
    if (cancel)
      what = {what, ", first capture cancelled"};
    tclk_low();
    pipe_link_up = 1;
    forget_edges();
    symbol_time = -1.0;
    if (cancel) begin
      shift(1);
      cancelled_capture();
    end
    shift_and_capture(offset);
    while (lclk_edges.size() < edges_to_symbol + 2)
      shift_and_capture(1);
    check_landing(what, symbol_time, lclk_edges, lclk_kinds, edges_to_symbol);
    pipe_link_up = 0;
    reset_in_shift();
  endtask

  task automatic run_lclk();
    int edges_to_symbol;
    reset_in_shift();

    // edges from the rise of pipe_link_up to the first InitFC symbol, counted in shift
    tclk_low();
    pipe_link_up = 1;
    symbol_time = -1.0;
    for (edges_to_symbol = 1; edges_to_symbol <= 40; edges_to_symbol++) begin
      @(posedge tclk);
      #0.1;
      if (pipe_tx_datak !== 32'h0)
        break;
    end
    $display("lclk: first symbol on pipe_tx on shift edge %0d after pipe_link_up", edges_to_symbol);
    if (edges_to_symbol > 40) begin
      fail("lclk: no InitFC on pipe_tx within 40 shift edges of pipe_link_up");
      return;
    end
    pipe_link_up = 0;
    reset_in_shift();

    lclk_capture(1, FIRST_PULSE, edges_to_symbol, 0);
    lclk_capture(2, FIRST_PULSE, edges_to_symbol, 0);
    lclk_capture(2, SECOND_PULSE, edges_to_symbol, 0);
    lclk_capture(0, SHIFT, edges_to_symbol, 0);
    lclk_capture(2, FIRST_PULSE, edges_to_symbol, 1);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("%s: started, lclk period %0.3f ns", test_name, lclk_period);
    enter_shift();
    case (test_name)
      "fclk": run_fclk();
      "lclk": run_lclk();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (failures > 0)
      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
