// Receive path
module dll_receive #(
  parameter int MAX_STARTS = 2
) (
  input  logic                      lclk,
  input  logic                      lclk_rst,
  input  logic                      fclk,
  input  logic                      fclk_rst,
  input  logic                      scan_en,

  input  logic [255:0]              pipe_rx_data,
  input  logic [31:0]               pipe_rx_datak,
  input  logic [7:0]                pipe_rx_valid,

  output logic                      fab_rx_valid,
  input  logic [2:0]                fab_rx_ready,
  output logic [255:0]              fab_rx_data,
  output logic [1:0]                fab_rx_sop,
  output logic [1:0]                fab_rx_eop,
  output logic [3:0]                fab_rx_eop_dw,
  output logic [3:0]                fab_rx_class,
  output logic [255:0]              fab_rx_hdr,

  input  logic [1:0]                link_state,
  output logic [MAX_STARTS-1:0]     dllp_found,
  output logic [48*MAX_STARTS-1:0]  dllp_bytes,
  output logic                      ack_request,
  output logic                      nak_request,
  output logic [11:0]               ack_seq,
  input  logic [9:0]                cfg_ack_timer,
  output logic [23:0]               rx_hdr_freed,
  output logic [35:0]               rx_data_freed,
  output logic                      cfg_msg_valid,
  input  logic                      cfg_msg_ready,
  output logic [127:0]              cfg_msg_hdr,
  output logic [31:0]               cfg_msg_data,
  output logic                      rx_queues_empty,
  output logic                      err_lcrc,
  output logic                      err_seq,
  output logic                      err_overflow,
  output logic                      err_framing
);

  localparam int SLOTS = MAX_STARTS + 1;
  localparam int UNITS = 3 * SLOTS;
  localparam int STAGING_ENTRIES = 32;

  logic rx_block_valid;
  logic [255:0] rx_block_data;
  logic [31:0] rx_block_k;
  logic [MAX_STARTS-1:0][7:0] rx_dllp_select;

  logic [SLOTS-1:0] tlp_valid;
  logic [SLOTS-1:0] tlp_first;
  logic [SLOTS-1:0] tlp_last;
  logic [SLOTS-1:0][2:0] tlp_low;
  logic [SLOTS-1:0][2:0] tlp_high;
  logic [SLOTS-1:0][11:0] tlp_seq;
  logic [SLOTS-1:0] tlp_lcrc_ok;
  logic [SLOTS-1:0][1:0] tlp_class;
  logic [SLOTS-1:0] tlp_cfg;
  logic [SLOTS-1:0][127:0] tlp_hdr;
  logic [SLOTS-1:0][5:0] tlp_payload_start;
  logic [7:0][31:0] tlp_data;
  logic tlp_abort;
  logic tlp_framing;
  logic [SLOTS-1:0] tlp_accept;
  logic [SLOTS-1:0] tlp_fits;
  logic [SLOTS-1:0] tlp_expected;

  logic [1:0] staging_release;
  logic staging_empty;
  logic cfg_release;

  logic [UNITS-1:0] unit_valid;
  logic [UNITS-1:0][1:0] unit_region;
  logic [UNITS-1:0] unit_half;
  logic [UNITS-1:0][6:0] unit_address;
  logic [UNITS-1:0][127:0] unit_data;
  logic [2:0][7:0] commit_units;
  logic [2:0][1:0][6:0] data_read_seen;

  logic [2:0] hdr_write;
  logic [2:0][127:0] hdr_write_data;
  logic [2:0][8:0] hdr_write_stamp;
  logic [2:0][6:0] hdr_count;
  logic queues_empty;

  logic [2:0] hdr_available;
  logic [2:0] hdr_read;
  logic [2:0] hdr_read_valid;
  logic [2:0][127:0] hdr_read_data;
  logic [2:0][6:0] hdr_write_count;
  logic [1:0][5:0] stamp_index;
  logic [1:0][8:0] stamp;
  logic [2:0][1:0] data_available;
  logic [2:0][7:0] data_unread;
  logic [1:0] data_read;
  logic [1:0][1:0] data_read_region;
  logic [1:0] data_out_valid;
  logic [1:0][1:0] data_out_region;
  logic [1:0][127:0] data_out;

  dll_rx_lanes #(
    .MAX_STARTS (MAX_STARTS)
  ) u_lanes (
    .clk            (lclk),
    .rst            (lclk_rst),
    .pipe_rx_data   (pipe_rx_data),
    .pipe_rx_datak  (pipe_rx_datak),
    .pipe_rx_valid  (pipe_rx_valid),
    .rx_block_valid (rx_block_valid),
    .rx_block_data  (rx_block_data),
    .rx_block_k     (rx_block_k),
    .rx_dllp_select (rx_dllp_select)
  );

  dll_rx_deframer #(
    .MAX_STARTS (MAX_STARTS)
  ) u_deframer (
    .clk               (lclk),
    .rst               (lclk_rst),
    .rx_block_valid    (rx_block_valid),
    .rx_block_data     (rx_block_data),
    .rx_block_k        (rx_block_k),
    .rx_dllp_select    (rx_dllp_select),
    .dllp_found        (dllp_found),
    .dllp_bytes        (dllp_bytes),
    .tlp_valid         (tlp_valid),
    .tlp_first         (tlp_first),
    .tlp_last          (tlp_last),
    .tlp_low           (tlp_low),
    .tlp_high          (tlp_high),
    .tlp_seq           (tlp_seq),
    .tlp_lcrc_ok       (tlp_lcrc_ok),
    .tlp_class         (tlp_class),
    .tlp_cfg           (tlp_cfg),
    .tlp_hdr           (tlp_hdr),
    .tlp_payload_start (tlp_payload_start),
    .tlp_data          (tlp_data),
    .tlp_abort         (tlp_abort),
    .tlp_framing       (tlp_framing),
    .err_framing       (err_framing)
  );

  dll_rx_seq #(
    .MAX_STARTS      (MAX_STARTS),
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_seq (
    .clk             (lclk),
    .rst             (lclk_rst),
    .link_state      (link_state),
    .cfg_ack_timer   (cfg_ack_timer),
    .tlp_valid       (tlp_valid),
    .tlp_last        (tlp_last),
    .tlp_seq         (tlp_seq),
    .tlp_lcrc_ok     (tlp_lcrc_ok),
    .tlp_fits        (tlp_fits),
    .tlp_cfg         (tlp_cfg),
    .tlp_framing     (tlp_framing),
    .staging_release (staging_release),
    .cfg_release     (cfg_release),
    .staging_empty   (staging_empty),
    .tlp_accept      (tlp_accept),
    .tlp_expected    (tlp_expected),
    .ack_request     (ack_request),
    .nak_request     (nak_request),
    .ack_seq         (ack_seq),
    .err_lcrc        (err_lcrc),
    .err_seq         (err_seq),
    .err_overflow    (err_overflow)
  );

  dll_rx_store #(
    .MAX_STARTS      (MAX_STARTS),
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_store (
    .clk               (lclk),
    .rst               (lclk_rst),
    .scan_en           (scan_en),
    .tlp_valid         (tlp_valid),
    .tlp_first         (tlp_first),
    .tlp_last          (tlp_last),
    .tlp_low           (tlp_low),
    .tlp_high          (tlp_high),
    .tlp_class         (tlp_class),
    .tlp_cfg           (tlp_cfg),
    .tlp_hdr           (tlp_hdr),
    .tlp_payload_start (tlp_payload_start),
    .tlp_data          (tlp_data),
    .tlp_abort         (tlp_abort),
    .tlp_accept        (tlp_accept),
    .tlp_expected      (tlp_expected),
    .tlp_fits          (tlp_fits),
    .staging_release   (staging_release),
    .cfg_release       (cfg_release),
    .unit_valid        (unit_valid),
    .unit_region       (unit_region),
    .unit_half         (unit_half),
    .unit_address      (unit_address),
    .unit_data         (unit_data),
    .commit_units      (commit_units),
    .hdr_write         (hdr_write),
    .hdr_write_data    (hdr_write_data),
    .hdr_write_stamp   (hdr_write_stamp),
    .hdr_count         (hdr_count),
    .queues_empty      (queues_empty),
    .data_read_seen    (data_read_seen),
    .cfg_msg_valid     (cfg_msg_valid),
    .cfg_msg_ready     (cfg_msg_ready),
    .cfg_msg_hdr       (cfg_msg_hdr),
    .cfg_msg_data      (cfg_msg_data),
    .rx_queues_empty   (rx_queues_empty)
  );

  dll_rx_queue #(
    .UNITS           (UNITS),
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_queue (
    .lclk             (lclk),
    .lclk_rst         (lclk_rst),
    .fclk             (fclk),
    .fclk_rst         (fclk_rst),
    .hdr_write        (hdr_write),
    .hdr_write_data   (hdr_write_data),
    .hdr_write_stamp  (hdr_write_stamp),
    .hdr_count        (hdr_count),
    .unit_valid       (unit_valid),
    .unit_region      (unit_region),
    .unit_half        (unit_half),
    .unit_address     (unit_address),
    .unit_data        (unit_data),
    .commit_units     (commit_units),
    .queues_empty     (queues_empty),
    .staging_empty    (staging_empty),
    .rx_hdr_freed     (rx_hdr_freed),
    .rx_data_freed    (rx_data_freed),
    .data_read_seen   (data_read_seen),
    .hdr_available    (hdr_available),
    .hdr_read         (hdr_read),
    .hdr_read_valid   (hdr_read_valid),
    .hdr_read_data    (hdr_read_data),
    .hdr_write_count  (hdr_write_count),
    .stamp_index      (stamp_index),
    .stamp            (stamp),
    .data_available   (data_available),
    .data_unread      (data_unread),
    .data_read        (data_read),
    .data_read_region (data_read_region),
    .data_out_valid   (data_out_valid),
    .data_out_region  (data_out_region),
    .data_out         (data_out)
  );

  dll_rx_egress u_egress (
    .clk              (fclk),
    .rst              (fclk_rst),
    .scan_en          (scan_en),
    .fab_rx_valid     (fab_rx_valid),
    .fab_rx_ready     (fab_rx_ready),
    .fab_rx_data      (fab_rx_data),
    .fab_rx_sop       (fab_rx_sop),
    .fab_rx_eop       (fab_rx_eop),
    .fab_rx_eop_dw    (fab_rx_eop_dw),
    .fab_rx_class     (fab_rx_class),
    .fab_rx_hdr       (fab_rx_hdr),
    .hdr_available    (hdr_available),
    .hdr_read         (hdr_read),
    .hdr_read_valid   (hdr_read_valid),
    .hdr_read_data    (hdr_read_data),
    .hdr_write_count  (hdr_write_count),
    .stamp_index      (stamp_index),
    .stamp            (stamp),
    .data_available   (data_available),
    .data_unread      (data_unread),
    .data_read        (data_read),
    .data_read_region (data_read_region),
    .data_out_valid   (data_out_valid),
    .data_out_region  (data_out_region),
    .data_out         (data_out)
  );

endmodule
