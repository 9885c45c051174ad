module sar_slice
  import sar_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cell_clk,
  input  logic         cell_rst_n,

  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic [127:0] pkt_in_data,
  input  logic         pkt_in_sop,
  input  logic         pkt_in_eop,
  input  logic [3:0]   pkt_in_bytes,

  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic [127:0] pkt_out_data,
  output logic         pkt_out_sop,
  output logic         pkt_out_eop,
  output logic [3:0]   pkt_out_bytes,

  input  logic         cell_in_valid,
  input  logic [127:0] cell_in_data,
  input  logic         cell_in_sop,

  output logic         cell_out_valid,
  input  logic         cell_out_ready,
  output logic [127:0] cell_out_data,
  output logic         cell_out_sop,
  output logic [1:0]   cell_out_plane,

  input  logic [3:0]   cell_xoff,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic cell_reset;

  reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .reset  (core_reset)
  );

  reset_sync u_cell_reset_sync (
    .clk    (cell_clk),
    .rst_n  (cell_rst_n),
    .reset  (cell_reset)
  );

  // packet input to segmenter and configuration
  logic         seg_valid;
  logic         seg_ready;
  logic [127:0] seg_data;
  logic         seg_sop;
  logic         seg_close;
  logic         seg_eop;
  logic [3:0]   seg_bytes;
  logic         seg_empty;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [127:0] cfg_data;
  logic         cfg_sop;
  logic         cfg_eop;
  logic [3:0]   cfg_bytes;

  // configuration registers
  logic                          cfg_tx_enable;
  logic                          cfg_rx_enable;
  logic [PLANES-1:0]             cfg_plane_enable;
  logic [7:0]                    cfg_timeout;
  logic [15:0]                   cfg_discard_limit;
  logic [CONTEXTS-1:0][1:0]      cfg_ctx_plane;

  // configuration responses
  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] rsp_data;
  logic         rsp_sop;
  logic         rsp_eop;
  logic [3:0]   rsp_bytes;

  // TX slots and plane queues
  logic                     tx_slot_valid;
  logic [IDX_W-1:0]         tx_slot;
  logic                     tx_slot_take;
  logic [1:0]               tx_take_plane;
  logic [PLANES-1:0][6:0]   plane_count;

  // buffer write ports
  logic         txw_valid;
  logic [8:0]   txw_slot;
  logic [1:0]   txw_beat;
  logic [127:0] txw_data;
  logic [3:0]   txw_info;
  logic         txw_ready;
  logic         txw_done;
  logic [8:0]   txw_done_slot;
  logic [3:0]   txw_done_info;
  logic         rxw_valid;
  logic [8:0]   rxw_slot;
  logic [1:0]   rxw_beat;
  logic [127:0] rxw_data;
  logic [3:0]   rxw_info;
  logic         rxw_ready;
  logic         rxw_done;
  logic [8:0]   rxw_done_slot;
  logic [3:0]   rxw_done_info;

  // buffer read ports
  logic         txr_req;
  logic [8:0]   txr_slot;
  logic [1:0]   txr_beat;
  logic         txr_gnt;
  logic         txr_rvalid;
  logic [127:0] txr_rdata;
  logic         rxr_req;
  logic [8:0]   rxr_slot;
  logic [1:0]   rxr_beat;
  logic         rxr_gnt;
  logic         rxr_rvalid;
  logic [127:0] rxr_rdata;

  // TX FIFO, core side
  logic         txf_wr_valid;
  logic [127:0] txf_wr_data;
  logic         txf_wr_sop;
  logic [1:0]   txf_wr_plane;
  logic [4:0]   txf_free;

  // RX FIFO, core side
  logic         rxf_valid;
  logic [127:0] rxf_data;
  logic         rxf_sop;
  logic         rxf_ready;

  // cell port status in the core domain
  logic                core_hold;
  logic [PLANES-1:0]   xoff_core;
  logic [COUNT_W-1:0]  rx_admission_drops;

  // RX slots, chains, release list
  logic                rx_slot_valid;
  logic [IDX_W-1:0]    rx_slot;
  logic                rx_slot_take;
  logic                rxl_append;
  logic [IDX_W-1:0]    rxl_prev;
  logic [IDX_W-1:0]    rxl_next;
  logic                rel_valid;
  logic [IDX_W-1:0]    rel_head;
  logic [IDX_W-1:0]    rel_tail;
  logic [8:0]          rel_count;
  logic                rel_ready;
  logic                drop_valid;
  logic [IDX_W-1:0]    drop_head;
  logic [8:0]          drop_count;
  logic                drop_ready;
  logic                rl_valid;
  logic [IDX_W-1:0]    rl_slot;
  logic                rl_take;
  logic                rx_free_valid;
  logic [IDX_W-1:0]    rx_free_slot;

  // status
  logic [8:0]                      tx_free_count;
  logic [8:0]                      rx_free_count;
  logic [CONTEXTS-1:0][13:0]       ctx_status;

  // event strobes
  logic [IN_EVENTS-1:0]   in_events;
  logic [SEG_EVENTS-1:0]  seg_events;
  logic [PLANES-1:0]      plane_discarding;
  logic [PM_EVENTS-1:0]   pm_events;
  logic [RX_EVENTS-1:0]   rx_events;
  logic [OUT_EVENTS-1:0]  out_events;

  packet_input u_packet_input (
    .clk           (core_clk),
    .rst_in        (core_reset),
    .hold          (core_hold),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_sop    (pkt_in_sop),
    .pkt_in_eop    (pkt_in_eop),
    .pkt_in_bytes  (pkt_in_bytes),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .seg_sop       (seg_sop),
    .seg_close     (seg_close),
    .seg_eop       (seg_eop),
    .seg_bytes     (seg_bytes),
    .seg_empty     (seg_empty),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .cfg_sop       (cfg_sop),
    .cfg_eop       (cfg_eop),
    .cfg_bytes     (cfg_bytes),
    .events        (in_events)
  );

  segmenter u_segmenter (
    .clk               (core_clk),
    .rst_in            (core_reset),
    .scan_en           (scan_en),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_data          (seg_data),
    .seg_sop           (seg_sop),
    .seg_close         (seg_close),
    .seg_eop           (seg_eop),
    .seg_bytes         (seg_bytes),
    .seg_empty         (seg_empty),
    .tx_slot_valid     (tx_slot_valid),
    .tx_slot           (tx_slot),
    .tx_slot_take      (tx_slot_take),
    .tx_take_plane     (tx_take_plane),
    .plane_count       (plane_count),
    .txw_valid         (txw_valid),
    .txw_slot          (txw_slot),
    .txw_beat          (txw_beat),
    .txw_data          (txw_data),
    .txw_info          (txw_info),
    .txw_ready         (txw_ready),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_discard_limit (cfg_discard_limit),
    .cfg_ctx_plane     (cfg_ctx_plane),
    .plane_discarding  (plane_discarding),
    .events            (seg_events)
  );

  shared_buffer u_shared_buffer (
    .clk            (core_clk),
    .rst_in         (core_reset),
    .scan_en        (scan_en),
    .txw_valid      (txw_valid),
    .txw_slot       (txw_slot),
    .txw_beat       (txw_beat),
    .txw_data       (txw_data),
    .txw_info       (txw_info),
    .txw_ready      (txw_ready),
    .txw_done       (txw_done),
    .txw_done_slot  (txw_done_slot),
    .txw_done_info  (txw_done_info),
    .rxw_valid      (rxw_valid),
    .rxw_slot       (rxw_slot),
    .rxw_beat       (rxw_beat),
    .rxw_data       (rxw_data),
    .rxw_info       (rxw_info),
    .rxw_ready      (rxw_ready),
    .rxw_done       (rxw_done),
    .rxw_done_slot  (rxw_done_slot),
    .rxw_done_info  (rxw_done_info),
    .txr_req        (txr_req),
    .txr_slot       (txr_slot),
    .txr_beat       (txr_beat),
    .txr_gnt        (txr_gnt),
    .txr_rvalid     (txr_rvalid),
    .txr_rdata      (txr_rdata),
    .rxr_req        (rxr_req),
    .rxr_slot       (rxr_slot),
    .rxr_beat       (rxr_beat),
    .rxr_gnt        (rxr_gnt),
    .rxr_rvalid     (rxr_rvalid),
    .rxr_rdata      (rxr_rdata)
  );

  pointer_manager u_pointer_manager (
    .clk              (core_clk),
    .rst_in           (core_reset),
    .scan_en          (scan_en),
    .hold             (core_hold),
    .tx_slot_valid    (tx_slot_valid),
    .tx_slot          (tx_slot),
    .tx_slot_take     (tx_slot_take),
    .tx_take_plane    (tx_take_plane),
    .plane_count      (plane_count),
    .txq_enq_valid    (txw_done),
    .txq_enq_slot     (txw_done_slot),
    .txq_enq_info     (txw_done_info),
    .txr_req          (txr_req),
    .txr_slot         (txr_slot),
    .txr_beat         (txr_beat),
    .txr_gnt          (txr_gnt),
    .txr_rvalid       (txr_rvalid),
    .txr_rdata        (txr_rdata),
    .txf_wr_valid     (txf_wr_valid),
    .txf_wr_data      (txf_wr_data),
    .txf_wr_sop       (txf_wr_sop),
    .txf_wr_plane     (txf_wr_plane),
    .txf_free         (txf_free),
    .xoff             (xoff_core),
    .cfg_plane_enable (cfg_plane_enable),
    .rx_slot_valid    (rx_slot_valid),
    .rx_slot          (rx_slot),
    .rx_slot_take     (rx_slot_take),
    .rxl_append       (rxl_append),
    .rxl_prev         (rxl_prev),
    .rxl_next         (rxl_next),
    .rel_valid        (rel_valid),
    .rel_head         (rel_head),
    .rel_tail         (rel_tail),
    .rel_count        (rel_count),
    .rel_ready        (rel_ready),
    .drop_valid       (drop_valid),
    .drop_head        (drop_head),
    .drop_count       (drop_count),
    .drop_ready       (drop_ready),
    .rl_valid         (rl_valid),
    .rl_slot          (rl_slot),
    .rl_take          (rl_take),
    .rx_free_valid    (rx_free_valid),
    .rx_free_slot     (rx_free_slot),
    .tx_free_count    (tx_free_count),
    .rx_free_count    (rx_free_count),
    .events           (pm_events)
  );

  reassembler u_reassembler (
    .clk            (core_clk),
    .rst_in         (core_reset),
    .scan_en        (scan_en),
    .hold           (core_hold),
    .rxf_valid      (rxf_valid),
    .rxf_data       (rxf_data),
    .rxf_sop        (rxf_sop),
    .rxf_ready      (rxf_ready),
    .rx_slot_valid  (rx_slot_valid),
    .rx_slot        (rx_slot),
    .rx_slot_take   (rx_slot_take),
    .rxw_valid      (rxw_valid),
    .rxw_slot       (rxw_slot),
    .rxw_beat       (rxw_beat),
    .rxw_data       (rxw_data),
    .rxw_info       (rxw_info),
    .rxw_ready      (rxw_ready),
    .rxw_done       (rxw_done),
    .rxw_done_slot  (rxw_done_slot),
    .rxw_done_info  (rxw_done_info),
    .rxl_append     (rxl_append),
    .rxl_prev       (rxl_prev),
    .rxl_next       (rxl_next),
    .rel_valid      (rel_valid),
    .rel_head       (rel_head),
    .rel_tail       (rel_tail),
    .rel_count      (rel_count),
    .rel_ready      (rel_ready),
    .drop_valid     (drop_valid),
    .drop_head      (drop_head),
    .drop_count     (drop_count),
    .drop_ready     (drop_ready),
    .cfg_rx_enable  (cfg_rx_enable),
    .cfg_timeout    (cfg_timeout),
    .ctx_status     (ctx_status),
    .events         (rx_events)
  );

  packet_output u_packet_output (
    .clk            (core_clk),
    .rst_in         (core_reset),
    .rxr_req        (rxr_req),
    .rxr_slot       (rxr_slot),
    .rxr_beat       (rxr_beat),
    .rxr_gnt        (rxr_gnt),
    .rxr_rvalid     (rxr_rvalid),
    .rxr_rdata      (rxr_rdata),
    .rl_valid       (rl_valid),
    .rl_slot        (rl_slot),
    .rl_take        (rl_take),
    .rx_free_valid  (rx_free_valid),
    .rx_free_slot   (rx_free_slot),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_sop        (rsp_sop),
    .rsp_eop        (rsp_eop),
    .rsp_bytes      (rsp_bytes),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_sop    (pkt_out_sop),
    .pkt_out_eop    (pkt_out_eop),
    .pkt_out_bytes  (pkt_out_bytes),
    .events         (out_events)
  );

  config_unit u_config_unit (
    .clk                (core_clk),
    .rst_in             (core_reset),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_data           (cfg_data),
    .cfg_sop            (cfg_sop),
    .cfg_eop            (cfg_eop),
    .cfg_bytes          (cfg_bytes),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .rsp_sop            (rsp_sop),
    .rsp_eop            (rsp_eop),
    .rsp_bytes          (rsp_bytes),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_rx_enable      (cfg_rx_enable),
    .cfg_plane_enable   (cfg_plane_enable),
    .cfg_timeout        (cfg_timeout),
    .cfg_discard_limit  (cfg_discard_limit),
    .cfg_ctx_plane      (cfg_ctx_plane),
    .xoff               (xoff_core),
    .plane_discarding   (plane_discarding),
    .tx_free_count      (tx_free_count),
    .rx_free_count      (rx_free_count),
    .ctx_status         (ctx_status),
    .rx_admission_drops (rx_admission_drops),
    .in_events          (in_events),
    .seg_events         (seg_events),
    .pm_events          (pm_events),
    .rx_events          (rx_events),
    .out_events         (out_events)
  );

  cell_port u_cell_port (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .cell_clk           (cell_clk),
    .cell_reset         (cell_reset),
    .scan_en            (scan_en),
    .cell_in_valid      (cell_in_valid),
    .cell_in_data       (cell_in_data),
    .cell_in_sop        (cell_in_sop),
    .cell_out_valid     (cell_out_valid),
    .cell_out_ready     (cell_out_ready),
    .cell_out_data      (cell_out_data),
    .cell_out_sop       (cell_out_sop),
    .cell_out_plane     (cell_out_plane),
    .cell_xoff          (cell_xoff),
    .txf_wr_valid       (txf_wr_valid),
    .txf_wr_data        (txf_wr_data),
    .txf_wr_sop         (txf_wr_sop),
    .txf_wr_plane       (txf_wr_plane),
    .txf_free           (txf_free),
    .rxf_valid          (rxf_valid),
    .rxf_data           (rxf_data),
    .rxf_sop            (rxf_sop),
    .rxf_ready          (rxf_ready),
    .core_hold          (core_hold),
    .xoff_core          (xoff_core),
    .rx_admission_drops (rx_admission_drops)
  );

endmodule
