// Transmit group
module dll_transmit #(
  parameter int MAX_STARTS = 2
) (
  input  logic         fclk,
  input  logic         fclk_rst,
  input  logic         lclk,
  input  logic         lclk_rst,
  input  logic         scan_en,

  // TLP transmit stream
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  output logic         fab_tx_np_ready,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_sop,
  input  logic [3:0]   fab_tx_sop_dw,
  input  logic [1:0]   fab_tx_eop,
  input  logic [5:0]   fab_tx_eop_dw,

  // PIPE transmit
  output logic [255:0] pipe_tx_data,
  output logic [31:0]  pipe_tx_datak,

  // link control
  input  logic [1:0]   link_state,
  output logic [1:0]   gate_req_valid,
  output logic [3:0]   gate_req_class,
  output logic [9:0]   gate_req_data,
  output logic [17:0]  gate_req_bytes,
  input  logic [1:0]   gate_grant,

  // framed stream
  output logic         ftx_valid,
  output logic [255:0] ftx_data,
  output logic [1:0]   ftx_seg_valid,
  output logic [1:0]   ftx_seg_first,
  output logic [1:0]   ftx_seg_last,
  output logic [5:0]   ftx_seg_low,
  output logic [5:0]   ftx_seg_high,
  output logic [23:0]  ftx_seg_seq,
  output logic [63:0]  ftx_seg_lcrc,

  // replay stream
  input  logic         rtx_valid,
  output logic         rtx_ready,
  input  logic [255:0] rtx_data,
  input  logic [1:0]   rtx_seg_valid,
  input  logic [1:0]   rtx_seg_first,
  input  logic [1:0]   rtx_seg_last,
  input  logic [5:0]   rtx_seg_low,
  input  logic [5:0]   rtx_seg_high,
  input  logic [23:0]  rtx_seg_seq,
  input  logic [63:0]  rtx_seg_lcrc,
  input  logic         replay_active,

  // DLLP requests
  input  logic         ack_request,
  input  logic         nak_request,
  input  logic [11:0]  ack_seq,
  input  logic         fc_request,
  input  logic [1:0]   fc_type,
  input  logic [1:0]   fc_class,
  input  logic [7:0]   fc_hdr,
  input  logic [11:0]  fc_data,
  output logic         fc_taken,

  // configuration reply
  input  logic         cfg_reply_valid,
  input  logic [159:0] cfg_reply_tlp,
  output logic         cfg_reply_taken
);

  logic         queue_write;
  logic [255:0] queue_write_data;
  logic [1:0]   queue_write_sop;
  logic [3:0]   queue_write_sop_dw;
  logic [1:0]   queue_write_eop;
  logic [5:0]   queue_write_eop_dw;
  logic [6:0]   queue_used;
  logic [2:0]   np_released;
  logic [6:0]   queue_written;
  logic         queue_read;
  logic [255:0] queue_read_data;
  logic [1:0]   queue_read_sop;
  logic [3:0]   queue_read_sop_dw;
  logic [1:0]   queue_read_eop;
  logic [5:0]   queue_read_eop_dw;
  logic [1:0]   np_release;
  logic         dllp_valid;
  logic [31:0]  dllp_content;
  logic [15:0]  dllp_crc;
  logic         dllp_taken;
  logic [255:0] block_data;
  logic [31:0]  block_k;

  dll_tx_ingress u_ingress (
    .clk             (fclk),
    .rst             (fclk_rst),
    .scan_en         (scan_en),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_np_ready (fab_tx_np_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_sop      (fab_tx_sop),
    .fab_tx_sop_dw   (fab_tx_sop_dw),
    .fab_tx_eop      (fab_tx_eop),
    .fab_tx_eop_dw   (fab_tx_eop_dw),
    .queue_write     (queue_write),
    .queue_data      (queue_write_data),
    .queue_sop       (queue_write_sop),
    .queue_sop_dw    (queue_write_sop_dw),
    .queue_eop       (queue_write_eop),
    .queue_eop_dw    (queue_write_eop_dw),
    .queue_used      (queue_used),
    .np_released     (np_released)
  );

  dll_tx_queue u_queue (
    .fclk          (fclk),
    .fclk_rst      (fclk_rst),
    .write         (queue_write),
    .write_data    (queue_write_data),
    .write_sop     (queue_write_sop),
    .write_sop_dw  (queue_write_sop_dw),
    .write_eop     (queue_write_eop),
    .write_eop_dw  (queue_write_eop_dw),
    .used          (queue_used),
    .np_released   (np_released),
    .lclk          (lclk),
    .lclk_rst      (lclk_rst),
    .scan_en       (scan_en),
    .written       (queue_written),
    .read          (queue_read),
    .read_data     (queue_read_data),
    .read_sop      (queue_read_sop),
    .read_sop_dw   (queue_read_sop_dw),
    .read_eop      (queue_read_eop),
    .read_eop_dw   (queue_read_eop_dw),
    .np_release    (np_release)
  );

  dll_tx_framer #(
    .MAX_STARTS (MAX_STARTS)
  ) u_framer (
    .clk             (lclk),
    .rst             (lclk_rst),
    .scan_en         (scan_en),
    .link_state      (link_state),
    .queue_written   (queue_written),
    .queue_read      (queue_read),
    .queue_data      (queue_read_data),
    .queue_sop       (queue_read_sop),
    .queue_sop_dw    (queue_read_sop_dw),
    .queue_eop       (queue_read_eop),
    .queue_eop_dw    (queue_read_eop_dw),
    .np_release      (np_release),
    .gate_req_valid  (gate_req_valid),
    .gate_req_class  (gate_req_class),
    .gate_req_data   (gate_req_data),
    .gate_req_bytes  (gate_req_bytes),
    .gate_grant      (gate_grant),
    .ftx_valid       (ftx_valid),
    .ftx_data        (ftx_data),
    .ftx_seg_valid   (ftx_seg_valid),
    .ftx_seg_first   (ftx_seg_first),
    .ftx_seg_last    (ftx_seg_last),
    .ftx_seg_low     (ftx_seg_low),
    .ftx_seg_high    (ftx_seg_high),
    .ftx_seg_seq     (ftx_seg_seq),
    .ftx_seg_lcrc    (ftx_seg_lcrc),
    .rtx_valid       (rtx_valid),
    .rtx_ready       (rtx_ready),
    .rtx_data        (rtx_data),
    .rtx_seg_valid   (rtx_seg_valid),
    .rtx_seg_first   (rtx_seg_first),
    .rtx_seg_last    (rtx_seg_last),
    .rtx_seg_low     (rtx_seg_low),
    .rtx_seg_high    (rtx_seg_high),
    .rtx_seg_seq     (rtx_seg_seq),
    .rtx_seg_lcrc    (rtx_seg_lcrc),
    .replay_active   (replay_active),
    .dllp_valid      (dllp_valid),
    .dllp_content    (dllp_content),
    .dllp_crc        (dllp_crc),
    .dllp_taken      (dllp_taken),
    .cfg_reply_valid (cfg_reply_valid),
    .cfg_reply_tlp   (cfg_reply_tlp),
    .cfg_reply_taken (cfg_reply_taken),
    .block_data      (block_data),
    .block_k         (block_k)
  );

  dll_tx_dllp u_dllp (
    .clk          (lclk),
    .rst          (lclk_rst),
    .ack_request  (ack_request),
    .nak_request  (nak_request),
    .ack_seq      (ack_seq),
    .fc_request   (fc_request),
    .fc_type      (fc_type),
    .fc_class     (fc_class),
    .fc_hdr       (fc_hdr),
    .fc_data      (fc_data),
    .fc_taken     (fc_taken),
    .dllp_valid   (dllp_valid),
    .dllp_content (dllp_content),
    .dllp_crc     (dllp_crc),
    .dllp_taken   (dllp_taken)
  );

  dll_tx_lanes u_lanes (
    .clk           (lclk),
    .rst           (lclk_rst),
    .block_data    (block_data),
    .block_k       (block_k),
    .pipe_tx_data  (pipe_tx_data),
    .pipe_tx_datak (pipe_tx_datak)
  );

endmodule
