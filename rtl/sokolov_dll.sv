// Sokolov-DLL top
module sokolov_dll #(
  parameter int MAX_STARTS = 2
) (
  // clocks and resets
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         fclk,
  input  logic         frst_n,

  // PIPE transmit and receive
  output logic [255:0] pipe_tx_data,
  output logic [31:0]  pipe_tx_datak,
  input  logic [255:0] pipe_rx_data,
  input  logic [31:0]  pipe_rx_datak,
  input  logic [7:0]   pipe_rx_valid,

  // PHY control
  input  logic         pipe_link_up,
  output logic         pipe_link_down_req,
  output logic         pipe_retrain_req,

  // TLP transmit stream
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  output logic         fab_tx_np_ready,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_sop,
  input  logic [3:0]   fab_tx_sop_dw,
  input  logic [1:0]   fab_tx_eop,
  input  logic [5:0]   fab_tx_eop_dw,

  // TLP receive stream
  output logic         fab_rx_valid,
  input  logic [2:0]   fab_rx_ready,
  output logic [255:0] fab_rx_data,
  output logic [1:0]   fab_rx_sop,
  output logic [1:0]   fab_rx_eop,
  output logic [3:0]   fab_rx_eop_dw,
  output logic [3:0]   fab_rx_class,
  output logic [255:0] fab_rx_hdr,

  // link status
  output logic         fab_dl_up,

  // test
  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   test_lclk_pulses,
  input  logic [1:0]   test_fclk_pulses,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic lclk_core;
  logic fclk_core;
  logic lclk_rst;
  logic fclk_rst;

  logic [1:0] link_state;
  logic dl_up;
  logic rx_queues_empty;

  logic [1:0] gate_req_valid;
  logic [3:0] gate_req_class;
  logic [9:0] gate_req_data;
  logic [17:0] gate_req_bytes;
  logic [1:0] gate_grant;

  logic ftx_valid;
  logic [255:0] ftx_data;
  logic [1:0] ftx_seg_valid;
  logic [1:0] ftx_seg_first;
  logic [1:0] ftx_seg_last;
  logic [5:0] ftx_seg_low;
  logic [5:0] ftx_seg_high;
  logic [23:0] ftx_seg_seq;
  logic [63:0] ftx_seg_lcrc;

  logic rtx_valid;
  logic rtx_ready;
  logic [255:0] rtx_data;
  logic [1:0] rtx_seg_valid;
  logic [1:0] rtx_seg_first;
  logic [1:0] rtx_seg_last;
  logic [5:0] rtx_seg_low;
  logic [5:0] rtx_seg_high;
  logic [23:0] rtx_seg_seq;
  logic [63:0] rtx_seg_lcrc;
  logic replay_active;

  logic ack_request;
  logic nak_request;
  logic [11:0] ack_seq;

  logic fc_request;
  logic [1:0] fc_type;
  logic [1:0] fc_class;
  logic [7:0] fc_hdr;
  logic [11:0] fc_data;
  logic fc_taken;

  logic [MAX_STARTS-1:0] dllp_found;
  logic [48*MAX_STARTS-1:0] dllp_bytes;

  logic [23:0] rx_hdr_freed;
  logic [35:0] rx_data_freed;

  logic cfg_msg_valid;
  logic cfg_msg_ready;
  logic [127:0] cfg_msg_hdr;
  logic [31:0] cfg_msg_data;
  logic cfg_reply_valid;
  logic [159:0] cfg_reply_tlp;
  logic cfg_reply_taken;
  logic [9:0] cfg_ack_timer;

  logic err_lcrc;
  logic err_seq;
  logic err_overflow;
  logic err_framing;

  // clock controllers beside their clock pins
  dll_occ u_lclk_occ (
    .fast_clk  (lclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (test_lclk_pulses),
    .clk_out   (lclk_core)
  );

  dll_occ u_fclk_occ (
    .fast_clk  (fclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (test_fclk_pulses),
    .clk_out   (fclk_core)
  );

  dll_reset u_reset (
    .lclk     (lclk_core),
    .fclk     (fclk_core),
    .lrst_n   (lrst_n),
    .frst_n   (frst_n),
    .lclk_rst (lclk_rst),
    .fclk_rst (fclk_rst)
  );

  // transmit path
  dll_transmit #(
    .MAX_STARTS (MAX_STARTS)
  ) u_transmit (
    .fclk            (fclk_core),
    .fclk_rst        (fclk_rst),
    .lclk            (lclk_core),
    .lclk_rst        (lclk_rst),
    .scan_en         (scan_en),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_np_ready (fab_tx_np_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_sop      (fab_tx_sop),
    .fab_tx_sop_dw   (fab_tx_sop_dw),
    .fab_tx_eop      (fab_tx_eop),
    .fab_tx_eop_dw   (fab_tx_eop_dw),
    .pipe_tx_data    (pipe_tx_data),
    .pipe_tx_datak   (pipe_tx_datak),
    .link_state      (link_state),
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
    .ack_request     (ack_request),
    .nak_request     (nak_request),
    .ack_seq         (ack_seq),
    .fc_request      (fc_request),
    .fc_type         (fc_type),
    .fc_class        (fc_class),
    .fc_hdr          (fc_hdr),
    .fc_data         (fc_data),
    .fc_taken        (fc_taken),
    .cfg_reply_valid (cfg_reply_valid),
    .cfg_reply_tlp   (cfg_reply_tlp),
    .cfg_reply_taken (cfg_reply_taken)
  );

  // replay, credit, DLLP decode, link state, configuration
  dll_control #(
    .MAX_STARTS (MAX_STARTS)
  ) u_control (
    .clk                (lclk_core),
    .rst                (lclk_rst),
    .scan_en            (scan_en),
    .pipe_link_up       (pipe_link_up),
    .pipe_link_down_req (pipe_link_down_req),
    .pipe_retrain_req   (pipe_retrain_req),
    .link_state         (link_state),
    .dl_up              (dl_up),
    .rx_queues_empty    (rx_queues_empty),
    .dllp_found         (dllp_found),
    .dllp_bytes         (dllp_bytes),
    .gate_req_valid     (gate_req_valid),
    .gate_req_class     (gate_req_class),
    .gate_req_data      (gate_req_data),
    .gate_req_bytes     (gate_req_bytes),
    .gate_grant         (gate_grant),
    .ftx_valid          (ftx_valid),
    .ftx_data           (ftx_data),
    .ftx_seg_valid      (ftx_seg_valid),
    .ftx_seg_first      (ftx_seg_first),
    .ftx_seg_last       (ftx_seg_last),
    .ftx_seg_low        (ftx_seg_low),
    .ftx_seg_high       (ftx_seg_high),
    .ftx_seg_seq        (ftx_seg_seq),
    .ftx_seg_lcrc       (ftx_seg_lcrc),
    .rtx_valid          (rtx_valid),
    .rtx_ready          (rtx_ready),
    .rtx_data           (rtx_data),
    .rtx_seg_valid      (rtx_seg_valid),
    .rtx_seg_first      (rtx_seg_first),
    .rtx_seg_last       (rtx_seg_last),
    .rtx_seg_low        (rtx_seg_low),
    .rtx_seg_high       (rtx_seg_high),
    .rtx_seg_seq        (rtx_seg_seq),
    .rtx_seg_lcrc       (rtx_seg_lcrc),
    .replay_active      (replay_active),
    .fc_request         (fc_request),
    .fc_type            (fc_type),
    .fc_class           (fc_class),
    .fc_hdr             (fc_hdr),
    .fc_data            (fc_data),
    .fc_taken           (fc_taken),
    .rx_hdr_freed       (rx_hdr_freed),
    .rx_data_freed      (rx_data_freed),
    .cfg_msg_valid      (cfg_msg_valid),
    .cfg_msg_ready      (cfg_msg_ready),
    .cfg_msg_hdr        (cfg_msg_hdr),
    .cfg_msg_data       (cfg_msg_data),
    .cfg_reply_valid    (cfg_reply_valid),
    .cfg_reply_tlp      (cfg_reply_tlp),
    .cfg_reply_taken    (cfg_reply_taken),
    .cfg_ack_timer      (cfg_ack_timer),
    .err_lcrc           (err_lcrc),
    .err_seq            (err_seq),
    .err_overflow       (err_overflow),
    .err_framing        (err_framing)
  );

  // receive path
  dll_receive #(
    .MAX_STARTS (MAX_STARTS)
  ) u_receive (
    .lclk            (lclk_core),
    .lclk_rst        (lclk_rst),
    .fclk            (fclk_core),
    .fclk_rst        (fclk_rst),
    .scan_en         (scan_en),
    .pipe_rx_data    (pipe_rx_data),
    .pipe_rx_datak   (pipe_rx_datak),
    .pipe_rx_valid   (pipe_rx_valid),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_sop      (fab_rx_sop),
    .fab_rx_eop      (fab_rx_eop),
    .fab_rx_eop_dw   (fab_rx_eop_dw),
    .fab_rx_class    (fab_rx_class),
    .fab_rx_hdr      (fab_rx_hdr),
    .link_state      (link_state),
    .dllp_found      (dllp_found),
    .dllp_bytes      (dllp_bytes),
    .ack_request     (ack_request),
    .nak_request     (nak_request),
    .ack_seq         (ack_seq),
    .cfg_ack_timer   (cfg_ack_timer),
    .rx_hdr_freed    (rx_hdr_freed),
    .rx_data_freed   (rx_data_freed),
    .cfg_msg_valid   (cfg_msg_valid),
    .cfg_msg_ready   (cfg_msg_ready),
    .cfg_msg_hdr     (cfg_msg_hdr),
    .cfg_msg_data    (cfg_msg_data),
    .rx_queues_empty (rx_queues_empty),
    .err_lcrc        (err_lcrc),
    .err_seq         (err_seq),
    .err_overflow    (err_overflow),
    .err_framing     (err_framing)
  );

  // link status into the fabric clock
  dll_sync #(
    .WIDTH (1)
  ) u_dl_up_sync (
    .clk (fclk_core),
    .rst (fclk_rst),
    .d   (dl_up),
    .q   (fab_dl_up)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
