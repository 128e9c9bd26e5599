// On-chip clock controller
module dll_occ (
  input  logic       fast_clk,
  input  logic       tclk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] pulses,
  output logic       clk_out
);

  localparam int WAIT_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PULSE
  } state_t;

  logic scan_en_synced;
  logic scan_en_seen;
  state_t state;
  logic [3:0] wait_count;
  logic [1:0] pulses_left;
  logic pulse_enable;
  logic pulse_select;
  logic shift_enable;
  logic shift_clk;
  logic pulse_clk;
  logic test_clk;

  // scan_en into the raw fast clock
  dll_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk (fast_clk),
    .rst (!test_mode),
    .d   (scan_en),
    .q   (scan_en_synced)
  );

  // Capture sequence. The controller counts from the edge after the
  // synchronized fall of scan_en, and the pulse gate's latch adds one cycle,
  // so the enable is set on wait count 6 to make the first pulse rise exactly
  // WAIT_CYCLES raw cycles after the synchronizer output falls.
  always_ff @(posedge fast_clk) begin
    if (!test_mode) begin
      scan_en_seen <= 1'b0;
      state <= IDLE;
      wait_count <= '0;
      pulses_left <= '0;
      pulse_enable <= 1'b0;
      pulse_select <= 1'b0;
    end else begin
      scan_en_seen <= scan_en_synced;
      case (state)
        IDLE: begin
          if (scan_en_seen && !scan_en_synced) begin
            state <= WAIT;
            wait_count <= 4'd1;
          end
        end
        // A rise of scan_en during the wait cancels the capture. scan_en must
        // not rise during the pulses, or the tclk gate opens under them.
        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (scan_en_synced) begin
            state <= IDLE;
          end else if (wait_count == 4'(WAIT_CYCLES - 2)) begin
            state <= PULSE;
            pulses_left <= pulses;
            pulse_enable <= (pulses != 2'd0);
            pulse_select <= 1'b1;
          end
        end
        PULSE: begin
          if (pulse_enable) begin
            pulses_left <= pulses_left - 2'd1;
            pulse_enable <= (pulses_left > 2'd1);
          end else begin
            state <= IDLE;
            pulse_select <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // tclk gate, open in shift
  assign shift_enable = test_mode && scan_en;

  dll_clock_gate u_shift_gate (
    .clk         (tclk),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk)
  );

  // capture pulse gate
  dll_clock_gate u_pulse_gate (
    .clk         (fast_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (pulse_clk)
  );

  // Select the pulse gate only while both gates are closed. The tclk gate
  // closes within half a tclk period of the fall of scan_en, and the select
  // moves at least 8 raw cycles after it.
  dll_clock_mux u_test_mux (
    .clk0    (shift_clk),
    .clk1    (pulse_clk),
    .select  (pulse_select),
    .clk_out (test_clk)
  );

  // functional or test clock
  dll_clock_mux u_mode_mux (
    .clk0    (fast_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
