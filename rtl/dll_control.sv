// Control group
module dll_control #(
  parameter int MAX_STARTS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // PHY control and link state
  input  logic                     pipe_link_up,
  output logic                     pipe_link_down_req,
  output logic                     pipe_retrain_req,
  output logic [1:0]               link_state,
  output logic                     dl_up,
  input  logic                     rx_queues_empty,

  // received DLLPs
  input  logic [MAX_STARTS-1:0]    dllp_found,
  input  logic [48*MAX_STARTS-1:0] dllp_bytes,

  // credit gate
  input  logic [1:0]               gate_req_valid,
  input  logic [3:0]               gate_req_class,
  input  logic [9:0]               gate_req_data,
  input  logic [17:0]              gate_req_bytes,
  output logic [1:0]               gate_grant,

  // framed TLPs as sent
  input  logic                     ftx_valid,
  input  logic [255:0]             ftx_data,
  input  logic [1:0]               ftx_seg_valid,
  input  logic [1:0]               ftx_seg_first,
  input  logic [1:0]               ftx_seg_last,
  input  logic [5:0]               ftx_seg_low,
  input  logic [5:0]               ftx_seg_high,
  input  logic [23:0]              ftx_seg_seq,
  input  logic [63:0]              ftx_seg_lcrc,

  // replay stream
  output logic                     rtx_valid,
  input  logic                     rtx_ready,
  output logic [255:0]             rtx_data,
  output logic [1:0]               rtx_seg_valid,
  output logic [1:0]               rtx_seg_first,
  output logic [1:0]               rtx_seg_last,
  output logic [5:0]               rtx_seg_low,
  output logic [5:0]               rtx_seg_high,
  output logic [23:0]              rtx_seg_seq,
  output logic [63:0]              rtx_seg_lcrc,
  output logic                     replay_active,

  // flow control DLLP requests
  output logic                     fc_request,
  output logic [1:0]               fc_type,
  output logic [1:0]               fc_class,
  output logic [7:0]               fc_hdr,
  output logic [11:0]              fc_data,
  input  logic                     fc_taken,

  // receive buffer credits
  input  logic [23:0]              rx_hdr_freed,
  input  logic [35:0]              rx_data_freed,

  // configuration messages
  input  logic                     cfg_msg_valid,
  output logic                     cfg_msg_ready,
  input  logic [127:0]             cfg_msg_hdr,
  input  logic [31:0]              cfg_msg_data,
  output logic                     cfg_reply_valid,
  output logic [159:0]             cfg_reply_tlp,
  input  logic                     cfg_reply_taken,
  output logic [9:0]               cfg_ack_timer,

  // receive errors
  input  logic                     err_lcrc,
  input  logic                     err_seq,
  input  logic                     err_overflow,
  input  logic                     err_framing
);

  logic fc_init_done;
  logic ack_lookup_valid;
  logic [7:0] ack_lookup_index;
  logic ack_valid;
  logic ack_is_nak;
  logic [11:0] ack_seq;
  logic [2:0] fc_rx_valid;
  logic [5:0] fc_rx_type;
  logic [23:0] fc_rx_hdr;
  logic [35:0] fc_rx_data;
  logic err_dllp_crc;
  logic [14:0] replay_free_next;
  logic [11:0] replay_acked_next;
  logic [11:0] granted_seq;
  logic [1:0] replay_num;
  logic evt_replay;
  logic evt_rollover;
  logic cfg_credit_return;
  logic cfg_credit_data;
  logic [11:0] cfg_replay_timer;

  dll_link u_link (
    .clk                (clk),
    .rst                (rst),
    .pipe_link_up       (pipe_link_up),
    .rx_queues_empty    (rx_queues_empty),
    .fc_init_done       (fc_init_done),
    .link_state         (link_state),
    .dl_up              (dl_up),
    .pipe_link_down_req (pipe_link_down_req)
  );

  dll_rx_dllp #(
    .MAX_STARTS (MAX_STARTS)
  ) u_rx_dllp (
    .clk              (clk),
    .rst              (rst),
    .link_state       (link_state),
    .dllp_found       (dllp_found),
    .dllp_bytes       (dllp_bytes),
    .ack_lookup_valid (ack_lookup_valid),
    .ack_lookup_index (ack_lookup_index),
    .ack_valid        (ack_valid),
    .ack_is_nak       (ack_is_nak),
    .ack_seq          (ack_seq),
    .fc_rx_valid      (fc_rx_valid),
    .fc_rx_type       (fc_rx_type),
    .fc_rx_hdr        (fc_rx_hdr),
    .fc_rx_data       (fc_rx_data),
    .err_dllp_crc     (err_dllp_crc)
  );

  dll_replay u_replay (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .link_state       (link_state),
    .cfg_replay_timer (cfg_replay_timer),
    .ftx_valid        (ftx_valid),
    .ftx_data         (ftx_data),
    .ftx_seg_valid    (ftx_seg_valid),
    .ftx_seg_first    (ftx_seg_first),
    .ftx_seg_last     (ftx_seg_last),
    .ftx_seg_low      (ftx_seg_low),
    .ftx_seg_high     (ftx_seg_high),
    .ftx_seg_seq      (ftx_seg_seq),
    .ftx_seg_lcrc     (ftx_seg_lcrc),
    .rtx_valid        (rtx_valid),
    .rtx_ready        (rtx_ready),
    .rtx_data         (rtx_data),
    .rtx_seg_valid    (rtx_seg_valid),
    .rtx_seg_first    (rtx_seg_first),
    .rtx_seg_last     (rtx_seg_last),
    .rtx_seg_low      (rtx_seg_low),
    .rtx_seg_high     (rtx_seg_high),
    .rtx_seg_seq      (rtx_seg_seq),
    .rtx_seg_lcrc     (rtx_seg_lcrc),
    .ack_lookup_valid (ack_lookup_valid),
    .ack_lookup_index (ack_lookup_index),
    .ack_valid        (ack_valid),
    .ack_is_nak       (ack_is_nak),
    .ack_seq          (ack_seq),
    .granted_seq      (granted_seq),
    .replay_free_next (replay_free_next),
    .replay_acked_next (replay_acked_next),
    .replay_active    (replay_active),
    .replay_num       (replay_num),
    .pipe_retrain_req (pipe_retrain_req),
    .evt_replay       (evt_replay),
    .evt_rollover     (evt_rollover)
  );

  dll_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .link_state        (link_state),
    .gate_req_valid    (gate_req_valid),
    .gate_req_class    (gate_req_class),
    .gate_req_data     (gate_req_data),
    .gate_req_bytes    (gate_req_bytes),
    .gate_grant        (gate_grant),
    .replay_free_next  (replay_free_next),
    .replay_acked_next (replay_acked_next),
    .replay_active     (replay_active),
    .granted_seq       (granted_seq),
    .fc_rx_valid       (fc_rx_valid),
    .fc_rx_type        (fc_rx_type),
    .fc_rx_hdr         (fc_rx_hdr),
    .fc_rx_data        (fc_rx_data),
    .rx_hdr_freed      (rx_hdr_freed),
    .rx_data_freed     (rx_data_freed),
    .cfg_credit_return (cfg_credit_return),
    .cfg_credit_data   (cfg_credit_data),
    .fc_request        (fc_request),
    .fc_type           (fc_type),
    .fc_class          (fc_class),
    .fc_hdr            (fc_hdr),
    .fc_data           (fc_data),
    .fc_taken          (fc_taken),
    .fc_init_done      (fc_init_done)
  );

  dll_config #(
    .MAX_STARTS (MAX_STARTS)
  ) u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_state        (link_state),
    .replay_active     (replay_active),
    .replay_num        (replay_num),
    .cfg_msg_valid     (cfg_msg_valid),
    .cfg_msg_ready     (cfg_msg_ready),
    .cfg_msg_hdr       (cfg_msg_hdr),
    .cfg_msg_data      (cfg_msg_data),
    .cfg_reply_valid   (cfg_reply_valid),
    .cfg_reply_tlp     (cfg_reply_tlp),
    .cfg_reply_taken   (cfg_reply_taken),
    .cfg_credit_return (cfg_credit_return),
    .cfg_credit_data   (cfg_credit_data),
    .cfg_ack_timer     (cfg_ack_timer),
    .cfg_replay_timer  (cfg_replay_timer),
    .err_lcrc          (err_lcrc),
    .err_seq           (err_seq),
    .err_overflow      (err_overflow),
    .err_framing       (err_framing),
    .err_dllp_crc      (err_dllp_crc),
    .evt_replay        (evt_replay),
    .evt_rollover      (evt_rollover)
  );

endmodule
