// Reset synchronizers
module dll_reset (
  input  logic lclk,
  input  logic fclk,
  input  logic lrst_n,
  input  logic frst_n,
  output logic lclk_rst,
  output logic fclk_rst
);

  logic lclk_own_reset;
  logic fclk_own_reset;
  logic lclk_reset_in_fclk;
  logic fclk_reset_in_lclk;
  logic lclk_reset_returned;

  // pin resets into their own domains
  dll_sync #(
    .WIDTH (1)
  ) u_lrst_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (!lrst_n),
    .q   (lclk_own_reset)
  );

  dll_sync #(
    .WIDTH (1)
  ) u_frst_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (!frst_n),
    .q   (fclk_own_reset)
  );

  // each domain's reset into the other
  dll_sync #(
    .WIDTH (1)
  ) u_lrst_to_fclk (
    .clk (fclk),
    .rst (1'b0),
    .d   (lclk_own_reset),
    .q   (lclk_reset_in_fclk)
  );

  dll_sync #(
    .WIDTH (1)
  ) u_frst_to_lclk (
    .clk (lclk),
    .rst (1'b0),
    .d   (fclk_own_reset),
    .q   (fclk_reset_in_lclk)
  );

  // The lclk side takes its own reset only after fclk has seen it, so that
  // fab_tx_ready is low before the read side of the transmit queue resets.
  dll_sync #(
    .WIDTH (1)
  ) u_lrst_return (
    .clk (lclk),
    .rst (1'b0),
    .d   (lclk_reset_in_fclk),
    .q   (lclk_reset_returned)
  );

  // register the combined resets before their trees
  always_ff @(posedge lclk) begin
    lclk_rst <= lclk_reset_returned || fclk_reset_in_lclk;
  end

  always_ff @(posedge fclk) begin
    fclk_rst <= fclk_own_reset || lclk_reset_in_fclk;
  end

endmodule
