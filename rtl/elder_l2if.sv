// Core-to-L2 interface unit of one SMT4 core.
module elder_l2if #(
  parameter int SQ_DEPTH = 64
) (
  // CLOCKS AND RESETS
  input  logic         l2_clk,
  input  logic         l2_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // CORE REQUEST
  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [5:0]   core_req_ttype,
  input  logic [1:0]   core_req_thread,
  input  logic [4:0]   core_req_tag,
  input  logic [2:0]   core_req_len,
  input  logic [41:0]  core_req_ra,
  input  logic [3:0]   core_req_wimg,
  input  logic [3:0]   core_req_user,
  input  logic         core_req_endian,
  input  logic         core_req_hwsync,
  input  logic [127:0] core_req_data,
  input  logic [15:0]  core_req_be,

  // CORE RETURN
  output logic         core_ret_valid,
  output logic [1:0]   core_ret_kind,
  output logic [4:0]   core_ret_tag,
  output logic [1:0]   core_ret_thread,
  output logic [1:0]   core_ret_beat,
  output logic         core_ret_crit,
  output logic [127:0] core_ret_data,
  output logic         core_ret_ce,
  output logic         core_ret_ue,
  output logic         core_ret_pass,
  input  logic         core_ret_stall,

  // L2 REQUEST
  output logic         l2_req_valid,
  output logic [5:0]   l2_req_ttype,
  output logic [1:0]   l2_req_thread,
  output logic [4:0]   l2_req_tag,
  output logic [2:0]   l2_req_len,
  output logic [41:0]  l2_req_ra,
  output logic [3:0]   l2_req_wimg,
  output logic [3:0]   l2_req_user,
  output logic         l2_req_endian,
  output logic         l2_req_hwsync,
  output logic         l2_req_beat,
  output logic [127:0] l2_req_data,
  output logic [15:0]  l2_req_be,

  // L2 RETURN
  input  logic         l2_ret_valid,
  input  logic         l2_ret_cfg,
  input  logic [4:0]   l2_ret_tag,
  input  logic [1:0]   l2_ret_beat,
  input  logic         l2_ret_crit,
  input  logic [127:0] l2_ret_data,
  input  logic [15:0]  l2_ret_check,

  // L2 STATUS
  input  logic         l2_stat_ld_pop,
  input  logic         l2_stat_st_pop,
  input  logic [3:0]   l2_stat_stcx_done,
  input  logic [3:0]   l2_stat_stcx_pass,
  input  logic [3:0]   l2_stat_sync_ack,
  input  logic         l2_stat_inv_valid,
  input  logic [35:0]  l2_stat_inv_addr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,  // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import l2if_pkg::*;

  localparam int INDEX_W = $clog2(SQ_DEPTH);
  localparam int COUNT_W = $clog2(SQ_DEPTH + 1);
  localparam int COPIES  = (SQ_DEPTH + 15) / 16;  // one compare copy for 16 store-queue entries

  // RESETS
  logic               l2_reset;
  logic               l2_reset_late;
  logic               core_reset_core;
  logic               core_reset_l2_late;
  logic               read_enable;

  // REQUEST PATH
  request_t           core_req;
  request_t           head;
  logic               not_empty;
  logic               read;
  logic               head_load;
  logic               head_stcx;
  logic               head_sync;
  logic               enter_load;
  logic               enter_store;
  logic               enter_stcx;
  logic               enter_sync;
  logic               stage_larx;
  logic               stage_gatherable;
  logic [1:0]         stage_thread;
  logic [41:0]        stage_ra;
  header_t            stage_header;
  logic [127:0]       stage_data;
  logic [31:0]        stage_be;
  logic               stage_be_any;
  logic [GRAN_W-1:0]  compare_granule [COPIES];
  logic [1:0]         compare_thread [COPIES];
  logic [LINE_W-1:0]  check_line;
  logic               stcx_pass_check;

  // CONFIGURATION
  logic               packet;
  logic               packet_gather;
  logic [6:0]         packet_watermark;
  logic [THREADS-1:0] packet_disable;
  logic [THREADS-1:0] gather_ok;
  logic [6:0]         watermark;
  logic [THREADS-1:0] close_thread;

  // STORE QUEUE
  logic               store_queue_free;
  logic               dependency_valid;
  logic [INDEX_W-1:0] dependency_index;
  logic               retire;
  logic [INDEX_W-1:0] retire_index;
  logic               store_ready;
  logic               store_grant;
  logic [COUNT_W-1:0] unsent;
  logic [GRAN_W-1:0]  drain_granule;
  logic               drain_sync;
  logic [1:0]         drain_thread;
  logic [255:0]       drain_data;
  store_row_t         drain_row;

  // LOAD QUEUE
  logic [TAGS-1:0]    load_mask_new;
  logic [TAGS-1:0]    load_mask_clear;
  logic [TAGS-1:0]    completing;
  logic [BEATS-1:0]   received;
  logic [BEATS-1:0]   critical;
  logic               load_ready;
  logic [4:0]         load_tag;
  logic               load_grant;
  logic [4:0]         send_tag;
  header_t            send_header;
  logic [41:0]        send_ra;

  // SYNC
  logic [THREADS-1:0] load_hold;
  logic [THREADS-1:0] store_block;

  // STATUS
  logic               load_pop;
  logic               store_pop;
  logic [THREADS-1:0] stcx_done;
  logic [THREADS-1:0] stcx_result;
  logic [THREADS-1:0] sync_ack;
  logic               inv_valid;
  logic [LINE_W-1:0]  inv_addr;

  // OWED RECORD
  logic [TAGS-1:0]    live;
  logic [1:0]         owner_thread [TAGS];
  logic [TAGS-1:0]    orphan;
  logic [TAGS-1:0]    lost;
  logic [BEATS-1:0]   sent;
  logic [THREADS-1:0] stcx_outstanding;
  logic [THREADS-1:0] stcx_ready;
  logic [THREADS-1:0] stcx_pass;
  logic [THREADS-1:0] sync_outstanding;
  logic [THREADS-1:0] sync_ready;

  // RETURN
  logic               beat_valid;
  logic [4:0]         beat_tag;
  logic [1:0]         beat_index;
  logic               beat_crit;

  // RESET CONTROL
  l2if_reset_ctrl u_reset_ctrl (
    .l2_clk          (l2_clk),
    .core_clk        (core_clk),
    .l2_rst_n        (l2_rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .l2_reset        (l2_reset),
    .l2_reset_late   (l2_reset_late),
    .core_reset_core (core_reset_core),
    .core_reset_l2_late (core_reset_l2_late),
    .read_enable     (read_enable)
  );

  // REQUEST FIFO
  assign core_req = '{ttype: core_req_ttype, thread: core_req_thread, tag: core_req_tag,
                      len: core_req_len, ra: core_req_ra, wimg: core_req_wimg, user: core_req_user,
                      endian: core_req_endian, hwsync: core_req_hwsync, data: core_req_data,
                      be: core_req_be};

  l2if_request_fifo u_request_fifo (
    .core_clk       (core_clk),
    .core_reset     (core_reset_core),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req       (core_req),
    .l2_clk         (l2_clk),
    .core_reset_l2_late (core_reset_l2_late),
    .read           (read),
    .not_empty      (not_empty),
    .head           (head),
    .scan_en        (scan_en)
  );

  // STAGE R
  l2if_request_stage #(
    .COPIES (COPIES)
  ) u_request_stage (
    .clk              (l2_clk),
    .reset            (l2_reset),
    .scan_en          (scan_en),
    .read_enable      (read_enable),
    .not_empty        (not_empty),
    .head             (head),
    .read             (read),
    .head_load        (head_load),
    .head_stcx        (head_stcx),
    .head_sync        (head_sync),
    .live             (live),
    .stcx_outstanding (stcx_outstanding),
    .sync_outstanding (sync_outstanding),
    .store_queue_free (store_queue_free),
    .enter_load       (enter_load),
    .enter_store      (enter_store),
    .enter_stcx       (enter_stcx),
    .enter_sync       (enter_sync),
    .stage_larx       (stage_larx),
    .stage_gatherable (stage_gatherable),
    .stage_thread     (stage_thread),
    .stage_ra         (stage_ra),
    .stage_header     (stage_header),
    .stage_data       (stage_data),
    .stage_be         (stage_be),
    .stage_be_any     (stage_be_any),
    .compare_granule  (compare_granule),
    .compare_thread   (compare_thread),
    .check_line       (check_line)
  );

  // CONFIGURATION
  l2if_config #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_config (
    .clk          (l2_clk),
    .reset        (l2_reset),
    .packet           (packet),
    .packet_gather    (packet_gather),
    .packet_watermark (packet_watermark),
    .packet_disable   (packet_disable),
    .gather_ok    (gather_ok),
    .watermark    (watermark),
    .close_thread (close_thread)
  );

  // RESERVATIONS
  l2if_reservation u_reservation (
    .clk          (l2_clk),
    .reset        (l2_reset),
    .scan_en      (scan_en),
    .enter_load   (enter_load),
    .enter_store  (enter_store),
    .enter_stcx   (enter_stcx),
    .stage_larx   (stage_larx),
    .stage_thread (stage_thread),
    .stage_line   (check_line),
    .inv_valid    (inv_valid),
    .inv_addr     (inv_addr),
    .stcx_pass    (stcx_pass_check)
  );

  // SYNC SEQUENCER
  l2if_sync_sequencer u_sync_sequencer (
    .clk          (l2_clk),
    .reset        (l2_reset),
    .enter_sync   (enter_sync),
    .stage_thread (stage_thread),
    .send_sync    (store_grant && drain_sync),
    .send_thread  (drain_thread),
    .sync_ack     (sync_ack),
    .load_hold    (load_hold),
    .store_block  (store_block)
  );

  // STORE QUEUE
  l2if_store_queue #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_store_queue (
    .clk              (l2_clk),
    .reset            (l2_reset),
    .scan_en          (scan_en),
    .enter_load       (enter_load),
    .enter_store      (enter_store),
    .enter_stcx       (enter_stcx),
    .enter_sync       (enter_sync),
    .stcx_pass        (stcx_pass_check),
    .stage_gatherable (stage_gatherable),
    .stage_thread     (stage_thread),
    .stage_ra         (stage_ra),
    .stage_header     (stage_header),
    .stage_data       (stage_data),
    .stage_be         (stage_be),
    .compare_granule  (compare_granule),
    .compare_thread   (compare_thread),
    .free             (store_queue_free),
    .gather_ok        (gather_ok),
    .close_thread     (close_thread),
    .load_mask_new    (load_mask_new),
    .load_mask_clear  (load_mask_clear),
    .dependency_valid (dependency_valid),
    .dependency_index (dependency_index),
    .retire           (retire),
    .retire_index     (retire_index),
    .store_block      (store_block),
    .store_pop        (store_pop),
    .grant            (store_grant),
    .ready            (store_ready),
    .unsent           (unsent),
    .drain_granule    (drain_granule),
    .drain_sync       (drain_sync),
    .drain_thread     (drain_thread),
    .drain_data       (drain_data),
    .drain_row        (drain_row)
  );

  // LOAD QUEUE
  l2if_load_queue #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_load_queue (
    .clk              (l2_clk),
    .reset            (l2_reset),
    .scan_en          (scan_en),
    .read_load        (read && head_load),
    .read_tag         (head.tag),
    .enter_load       (enter_load),
    .enter_sync       (enter_sync),
    .stage_thread     (stage_thread),
    .stage_ra         (stage_ra),
    .check_line       (check_line),
    .stage_header     (stage_header),
    .stage_be_any     (stage_be_any),
    .dependency_valid (dependency_valid),
    .dependency_index (dependency_index),
    .retire           (retire),
    .retire_index     (retire_index),
    .load_mask_new    (load_mask_new),
    .load_mask_clear  (load_mask_clear),
    .load_hold        (load_hold),
    .sync_ack         (sync_ack),
    .owner_thread     (owner_thread),
    .completing       (completing),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .beat_index       (beat_index),
    .beat_crit        (beat_crit),
    .received         (received),
    .critical         (critical),
    .ready            (load_ready),
    .ready_tag        (load_tag),
    .grant            (load_grant),
    .send_tag         (send_tag),
    .send_header      (send_header),
    .send_ra          (send_ra)
  );

  // ARBITER AND L2 REQUEST PORT
  l2if_arbiter #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_arbiter (
    .clk           (l2_clk),
    .reset         (l2_reset),
    .scan_en       (scan_en),
    .load_ready    (load_ready),
    .load_tag      (load_tag),
    .load_grant    (load_grant),
    .send_tag      (send_tag),
    .send_header   (send_header),
    .send_ra       (send_ra),
    .owner_thread  (owner_thread),
    .store_ready   (store_ready),
    .unsent        (unsent),
    .watermark     (watermark),
    .store_grant   (store_grant),
    .drain_granule (drain_granule),
    .drain_sync    (drain_sync),
    .drain_data    (drain_data),
    .drain_row     (drain_row),
    .load_pop      (load_pop),
    .store_pop     (store_pop),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ttype  (l2_req_ttype),
    .l2_req_thread (l2_req_thread),
    .l2_req_tag    (l2_req_tag),
    .l2_req_len    (l2_req_len),
    .l2_req_ra     (l2_req_ra),
    .l2_req_wimg   (l2_req_wimg),
    .l2_req_user   (l2_req_user),
    .l2_req_endian (l2_req_endian),
    .l2_req_hwsync (l2_req_hwsync),
    .l2_req_beat   (l2_req_beat),
    .l2_req_data   (l2_req_data),
    .l2_req_be     (l2_req_be)
  );

  // L2 STATUS
  l2if_status_input u_status_input (
    .clk               (l2_clk),
    .reset             (l2_reset),
    .reset_late        (l2_reset_late),
    .l2_stat_ld_pop    (l2_stat_ld_pop),
    .l2_stat_st_pop    (l2_stat_st_pop),
    .l2_stat_stcx_done (l2_stat_stcx_done),
    .l2_stat_stcx_pass (l2_stat_stcx_pass),
    .l2_stat_sync_ack  (l2_stat_sync_ack),
    .l2_stat_inv_valid (l2_stat_inv_valid),
    .l2_stat_inv_addr  (l2_stat_inv_addr),
    .load_pop          (load_pop),
    .store_pop         (store_pop),
    .stcx_done         (stcx_done),
    .stcx_pass         (stcx_result),
    .sync_ack          (sync_ack),
    .inv_valid         (inv_valid),
    .inv_addr          (inv_addr)
  );

  // OWED RECORD
  l2if_owed_record u_owed_record (
    .clk              (l2_clk),
    .core_reset_late  (core_reset_l2_late),
    .l2_reset_late    (l2_reset_late),
    .read             (read),
    .head_load        (head_load),
    .head_stcx        (head_stcx),
    .head_sync        (head_sync),
    .head_tag         (head.tag),
    .head_thread      (head.thread),
    .stcx_fail        (enter_stcx && !stcx_pass_check),
    .stage_thread     (stage_thread),
    .stcx_done        (stcx_done),
    .stcx_result      (stcx_result),
    .sync_ack         (sync_ack),
    .completing       (completing),
    .port_valid       (core_ret_valid),
    .port_kind        (core_ret_kind),
    .port_tag         (core_ret_tag),
    .port_beat        (core_ret_beat),
    .port_thread      (core_ret_thread),
    .live             (live),
    .owner_thread     (owner_thread),
    .orphan           (orphan),
    .lost             (lost),
    .sent             (sent),
    .stcx_outstanding (stcx_outstanding),
    .stcx_ready       (stcx_ready),
    .stcx_pass        (stcx_pass),
    .sync_outstanding (sync_outstanding),
    .sync_ready       (sync_ready)
  );

  // RETURN PATH AND CORE RETURN PORT
  l2if_return_path u_return_path (
    .clk             (l2_clk),
    .reset           (l2_reset),
    .scan_en         (scan_en),
    .l2_ret_valid    (l2_ret_valid),
    .l2_ret_cfg      (l2_ret_cfg),
    .l2_ret_tag      (l2_ret_tag),
    .l2_ret_beat     (l2_ret_beat),
    .l2_ret_crit     (l2_ret_crit),
    .l2_ret_data     (l2_ret_data),
    .l2_ret_check    (l2_ret_check),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_index      (beat_index),
    .beat_crit       (beat_crit),
    .packet           (packet),
    .packet_gather    (packet_gather),
    .packet_watermark (packet_watermark),
    .packet_disable   (packet_disable),
    .live            (live),
    .orphan          (orphan),
    .lost            (lost),
    .sent            (sent),
    .owner_thread    (owner_thread),
    .received        (received),
    .critical        (critical),
    .stcx_ready      (stcx_ready),
    .stcx_pass       (stcx_pass),
    .sync_ready      (sync_ready),
    .core_ret_stall  (core_ret_stall),
    .core_ret_valid  (core_ret_valid),
    .core_ret_kind   (core_ret_kind),
    .core_ret_tag    (core_ret_tag),
    .core_ret_thread (core_ret_thread),
    .core_ret_beat   (core_ret_beat),
    .core_ret_crit   (core_ret_crit),
    .core_ret_data   (core_ret_data),
    .core_ret_ce     (core_ret_ce),
    .core_ret_ue     (core_ret_ue),
    .core_ret_pass   (core_ret_pass)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
