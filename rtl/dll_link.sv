// Link state
module dll_link
  import dll_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       pipe_link_up,
  input  logic       rx_queues_empty,
  input  logic       fc_init_done,
  output logic [1:0] link_state,
  output logic       dl_up,
  output logic       pipe_link_down_req
);

  localparam int DWELL_CYCLES = 32;

  logic link_up;
  logic seen_low;
  logic [4:0] dwell;
  logic dwell_done;
  logic [1:0] next_state;

  // The sample resets high, so that the reset itself never counts as
  // pipe_link_up seen low and only a low level on the pin after reset does.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b1;
    end else begin
      link_up <= pipe_link_up;
    end
  end

  // remember a low level since reset or link loss
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
    end else if (!link_up) begin
      seen_low <= 1'b1;
    end else if (link_state != LINK_INACTIVE) begin
      seen_low <= 1'b0;
    end
  end

  // Hold DL_Inactive for 32 cycles from its entry, however short the low level.
  // The framer flush, the replay clear, the drop of pending Acks and Naks and
  // the receive stages ahead of the store act only in DL_Inactive, and the
  // framer needs up to 21 cycles to drain a TLP of the maximum payload.
  always_ff @(posedge clk) begin
    if (rst || link_state != LINK_INACTIVE) begin
      dwell <= '0;
    end else if (!dwell_done) begin
      dwell <= dwell + 5'd1;
    end
  end

  assign dwell_done = dwell == 5'(DWELL_CYCLES - 1);

  // next state
  always_comb begin
    next_state = link_state;
    case (link_state)
      LINK_INACTIVE: begin
        if (link_up && seen_low && rx_queues_empty && dwell_done) begin
          next_state = LINK_INIT;
        end
      end
      LINK_INIT: begin
        if (!link_up) begin
          next_state = LINK_INACTIVE;
        end else if (fc_init_done) begin
          next_state = LINK_ACTIVE;
        end
      end
      LINK_ACTIVE: begin
        if (!link_up) begin
          next_state = LINK_INACTIVE;
        end
      end
      default: begin
        next_state = LINK_INACTIVE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_state <= LINK_INACTIVE;
      dl_up <= 1'b0;
    end else begin
      link_state <= next_state;
      dl_up <= next_state == LINK_ACTIVE;
    end
  end

  // ask the PHY to drop the link while in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_link_down_req <= 1'b1;
    end else begin
      pipe_link_down_req <= 1'b0;
    end
  end

endmodule
