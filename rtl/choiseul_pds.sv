// Data-In PDU scheduler for one port: 256 sessions, TCP window gating, 16 SRAM macros.
module choiseul_pds
  import pds_pkg::*;
#(
  parameter int NUM_SESSIONS = 256
) (
  // CLOCK, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // WEST: ACKNOWLEDGMENTS AND RETRANSMIT REQUESTS
  input  logic         ack_valid,
  input  logic [95:0]  ack_data,
  output logic         ack_ready,
  input  logic         rtx_valid,
  input  logic [47:0]  rtx_data,
  output logic         rtx_ready,

  // NORTH: HOST READS
  output logic         dmareq_valid,
  output logic [95:0]  dmareq_data,
  input  logic         dmareq_ready,
  input  logic         dmard_valid,
  input  logic [127:0] dmard_data,
  output logic         dmard_credit,

  // EAST: SEGMENTS
  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_keep,
  output logic         tx_first,
  output logic         tx_last,
  output logic [63:0]  tx_desc,
  input  logic         tx_ready,

  // SOUTH: TASKS
  input  logic         task_valid,
  input  logic [127:0] task_data,
  output logic         task_ready,
  output logic         task_done_valid,
  output logic [47:0]  task_done_data,

  // SOUTH, WEST END: CONTROL PORT
  output logic         axi_clk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_ctl;
  logic core_rst;
  logic ctl_rst;
  logic core_ready;
  logic tcp_sweep_done;
  logic sched_sweep_done;

  // CONFIGURATION PATH
  logic                 cfg_valid;
  logic                 cfg_ready;
  logic [1:0]           cfg_op;
  logic [7:0]           cfg_session;
  logic [255:0]         cfg_wdata;
  logic                 cfg_done;
  logic [255:0]         cfg_rdata;
  logic                 set_valid;
  logic                 set_ready;
  logic                 set_write;
  logic                 set_disable;
  logic [7:0]           set_session;
  logic [63:0]          set_wdata;
  logic                 set_done;
  logic [63:0]          set_rdata;
  logic                 en_valid;
  logic [7:0]           en_session;
  logic                 en_bit;

  // ABORT
  logic                 abort_active;
  logic [7:0]           abort_session;
  logic                 abort_hold;
  logic                 progress_zero_valid;
  logic                 progress_zero_done;
  logic                 abort_record;
  logic                 abort_queued;
  logic                 abort_framed;
  logic                 abort_rtx_wait;
  logic                 abort_release_wait;
  logic                 release_busy;
  logic                 abort_lookup;
  logic                 abort_held_valid;
  logic [2:0]           abort_held;
  logic                 free_drop_req;
  logic                 free_drop;
  logic                 cut_drop_req;
  logic                 cut_drop;

  // EVENT COUNTERS
  logic ev_task_drop;
  logic ev_task_done;
  logic ev_ack_stale;
  logic ev_rtx_drop;
  logic ev_segment;

  // OCCUPANCY
  logic [7:0]           lookup_session;
  logic [2:0]           lookup_held;
  logic [1:0]           lookup_rel;
  logic                 intake_valid;
  logic [7:0]           intake_session;
  logic                 free_valid;
  logic [7:0]           free_session;
  logic                 cut_valid;
  logic [7:0]           cut_session;
  logic                 win_valid;
  logic [7:0]           win_session;
  logic                 win_bit;

  // PICKS AND TURNS
  logic                 pick_req;
  logic                 pick_valid;
  logic [7:0]           pick_session;
  logic [1:0]           pick_slot;
  logic [2:0]           pick_pend;
  logic                 hold_a_valid;
  logic [7:0]           hold_a_session;
  logic                 hold_b_valid;
  logic [7:0]           hold_b_session;
  logic                 turn_valid;
  logic                 turn_ready;
  logic [7:0]           turn_session;
  logic [1:0]           turn_slot;
  logic [2:0]           turn_pend;
  logic [63:0]          turn_progress;
  logic [63:0]          turn_settings;
  logic                 turn_renew;
  logic                 end_valid;
  logic [7:0]           end_session;
  logic [63:0]          end_progress;

  // TASK SLOT READS
  logic                 seg_task_req;
  logic [7:0]           seg_task_session;
  logic [1:0]           seg_task_slot;
  logic                 seg_task_ack;
  logic                 seg_task_valid;
  logic [127:0]         seg_task_data;
  logic                 rtx_task_req;
  logic [7:0]           rtx_task_session;
  logic [1:0]           rtx_task_slot;
  logic                 rtx_task_ack;
  logic                 rtx_task_valid;
  logic [127:0]         rtx_task_data;
  logic                 release_valid;
  logic                 release_ready;
  logic [7:0]           release_session;
  logic [1:0]           release_slot;

  // SEND COMMANDS
  logic                 send_valid;
  logic                 send_ready;
  logic [7:0]           send_session;
  logic [DESC_BITS-1:0] send_desc;
  logic [LEN_BITS-1:0]  send_len;
  logic [LEN_BITS-1:0]  send_next_len;
  logic [LEN_BITS-1:0]  send_mss;
  logic                 res_valid;
  logic                 res_grant;
  logic [31:0]          res_seq;
  logic                 res_more;

  // DESCRIPTORS
  logic                 alloc_valid;
  logic [DESC_BITS-1:0] alloc_desc;
  logic                 alloc_take;
  logic                 dealloc_valid;
  logic [DESC_BITS-1:0] dealloc_desc;
  logic                 dwr_valid;
  logic                 dwr_ready;
  logic [DESC_BITS-1:0] dwr_desc;
  logic [127:0]         dwr_word;
  logic                 link_valid;
  logic [DESC_BITS-1:0] link_from;
  logic [DESC_BITS-1:0] link_to;
  logic                 link_room;

  // FREE WALKS
  logic                 walk_valid;
  logic [7:0]           walk_session;
  logic [DESC_BITS-1:0] walk_head;
  logic [31:0]          walk_una;
  logic                 walk_room;
  logic                 una_valid;
  logic [7:0]           una_session;
  logic [31:0]          una_value;
  logic                 lhead_valid;
  logic                 lhead_ready;
  logic [7:0]           lhead_session;
  logic                 lhead_empty;
  logic [DESC_BITS-1:0] lhead_desc;
  logic [31:0]          lhead_una;
  logic                 lhead_final;
  logic [1:0]           lhead_slot;
  logic                 lhead_more;
  logic                 commit_valid;
  logic [DESC_BITS-1:0] commit_desc;
  logic [7:0]           commit_session;
  logic [1:0]           commit_slot;
  logic                 commit_final;

  // SEGMENT RECORDS
  logic                 nrec_valid;
  logic                 nrec_ready;
  logic [REC_BITS-1:0]  nrec_data;
  logic                 rrec_valid;
  logic                 rrec_ready;
  logic [REC_BITS-1:0]  rrec_data;
  logic                 frec_valid;
  logic                 frec_ready;
  logic [REC_BITS-1:0]  frec_data;
  logic                 rtx_done_valid;
  logic [1:0]           rtx_done_tag;

  // STAGED PAYLOAD
  logic                 stg_valid;
  logic                 stg_ready;
  logic [127:0]         stg_data;

  pds_clk_rst u_clk_rst (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_aresetn      (axi_aresetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .tcp_sweep_done   (tcp_sweep_done),
    .sched_sweep_done (sched_sweep_done),
    .clk_ctl          (clk_ctl),
    .axi_clk          (axi_clk),
    .core_rst         (core_rst),
    .ctl_rst          (ctl_rst),
    .core_ready       (core_ready)
  );

  pds_axi_ctl #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_axi_ctl (
    .clk                 (clk),
    .clk_ctl             (clk_ctl),
    .core_rst            (core_rst),
    .ctl_rst             (ctl_rst),
    .core_ready          (core_ready),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_op              (cfg_op),
    .cfg_session         (cfg_session),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_rdata           (cfg_rdata),
    .set_valid           (set_valid),
    .set_ready           (set_ready),
    .set_write           (set_write),
    .set_disable         (set_disable),
    .set_session         (set_session),
    .set_wdata           (set_wdata),
    .set_done            (set_done),
    .set_rdata           (set_rdata),
    .en_valid            (en_valid),
    .en_session          (en_session),
    .en_bit              (en_bit),
    .abort_active        (abort_active),
    .abort_session       (abort_session),
    .abort_hold          (abort_hold),
    .progress_zero_valid (progress_zero_valid),
    .progress_zero_done  (progress_zero_done),
    .abort_record        (abort_record),
    .abort_queued        (abort_queued),
    .abort_framed        (abort_framed),
    .abort_rtx_wait      (abort_rtx_wait),
    .abort_release_wait  (abort_release_wait),
    .release_busy        (release_busy),
    .commit_valid        (commit_valid),
    .commit_session      (commit_session),
    .abort_lookup        (abort_lookup),
    .abort_held_valid    (abort_held_valid),
    .abort_held          (abort_held),
    .free_drop_req       (free_drop_req),
    .free_drop           (free_drop),
    .cut_drop_req        (cut_drop_req),
    .cut_drop            (cut_drop),
    .ev_task_drop        (ev_task_drop),
    .ev_task_done        (ev_task_done),
    .ev_ack_stale        (ev_ack_stale),
    .ev_rtx_drop         (ev_rtx_drop),
    .ev_segment          (ev_segment)
  );

  pds_task_in #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_task_in (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_ready       (core_ready),
    .scan_en          (scan_en),
    .task_valid       (task_valid),
    .task_data        (task_data),
    .task_ready       (task_ready),
    .task_done_valid  (task_done_valid),
    .task_done_data   (task_done_data),
    .lookup_session   (lookup_session),
    .lookup_held      (lookup_held),
    .lookup_rel       (lookup_rel),
    .intake_valid     (intake_valid),
    .intake_session   (intake_session),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_session  (release_session),
    .release_slot     (release_slot),
    .free_valid       (free_valid),
    .free_session     (free_session),
    .release_busy     (release_busy),
    .abort_active     (abort_active),
    .abort_session    (abort_session),
    .abort_lookup     (abort_lookup),
    .abort_held_valid (abort_held_valid),
    .abort_held       (abort_held),
    .free_drop_req    (free_drop_req),
    .free_drop        (free_drop),
    .seg_task_req     (seg_task_req),
    .seg_task_session (seg_task_session),
    .seg_task_slot    (seg_task_slot),
    .seg_task_ack     (seg_task_ack),
    .seg_task_valid   (seg_task_valid),
    .seg_task_data    (seg_task_data),
    .rtx_task_req     (rtx_task_req),
    .rtx_task_session (rtx_task_session),
    .rtx_task_slot    (rtx_task_slot),
    .rtx_task_ack     (rtx_task_ack),
    .rtx_task_valid   (rtx_task_valid),
    .rtx_task_data    (rtx_task_data),
    .ev_task_drop     (ev_task_drop),
    .ev_task_done     (ev_task_done)
  );

  pds_elig #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_elig (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .lookup_session (lookup_session),
    .lookup_held    (lookup_held),
    .lookup_rel     (lookup_rel),
    .intake_valid   (intake_valid),
    .intake_session (intake_session),
    .free_valid     (free_valid),
    .free_session   (free_session),
    .cut_valid      (cut_valid),
    .cut_session    (cut_session),
    .win_valid      (win_valid),
    .win_session    (win_session),
    .win_bit        (win_bit),
    .en_valid       (en_valid),
    .en_session     (en_session),
    .en_bit         (en_bit),
    .hold_a_valid   (hold_a_valid),
    .hold_a_session (hold_a_session),
    .hold_b_valid   (hold_b_valid),
    .hold_b_session (hold_b_session),
    .pick_req       (pick_req),
    .pick_valid     (pick_valid),
    .pick_session   (pick_session),
    .pick_slot      (pick_slot),
    .pick_pend      (pick_pend)
  );

  pds_sched #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_sched (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .intake_valid        (intake_valid),
    .intake_session      (intake_session),
    .sweep_done          (sched_sweep_done),
    .abort_active        (abort_active),
    .abort_session       (abort_session),
    .abort_hold          (abort_hold),
    .progress_zero_valid (progress_zero_valid),
    .progress_zero_done  (progress_zero_done),
    .pick_req            (pick_req),
    .pick_valid          (pick_valid),
    .pick_session        (pick_session),
    .pick_slot           (pick_slot),
    .pick_pend           (pick_pend),
    .hold_a_valid        (hold_a_valid),
    .hold_a_session      (hold_a_session),
    .hold_b_valid        (hold_b_valid),
    .hold_b_session      (hold_b_session),
    .set_valid           (set_valid),
    .set_ready           (set_ready),
    .set_write           (set_write),
    .set_disable         (set_disable),
    .set_session         (set_session),
    .set_wdata           (set_wdata),
    .set_done            (set_done),
    .set_rdata           (set_rdata),
    .turn_valid          (turn_valid),
    .turn_ready          (turn_ready),
    .turn_session        (turn_session),
    .turn_slot           (turn_slot),
    .turn_pend           (turn_pend),
    .turn_progress       (turn_progress),
    .turn_settings       (turn_settings),
    .turn_renew          (turn_renew),
    .end_valid           (end_valid),
    .end_session         (end_session),
    .end_progress        (end_progress)
  );

  pds_segmenter u_segmenter (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .intake_valid     (intake_valid),
    .intake_session   (intake_session),
    .abort_active     (abort_active),
    .abort_session    (abort_session),
    .turn_valid       (turn_valid),
    .turn_ready       (turn_ready),
    .turn_session     (turn_session),
    .turn_slot        (turn_slot),
    .turn_pend        (turn_pend),
    .turn_progress    (turn_progress),
    .turn_settings    (turn_settings),
    .turn_renew       (turn_renew),
    .end_valid        (end_valid),
    .end_session      (end_session),
    .end_progress     (end_progress),
    .seg_task_req     (seg_task_req),
    .seg_task_session (seg_task_session),
    .seg_task_slot    (seg_task_slot),
    .seg_task_ack     (seg_task_ack),
    .seg_task_valid   (seg_task_valid),
    .seg_task_data    (seg_task_data),
    .cut_valid        (cut_valid),
    .cut_session      (cut_session),
    .cut_drop_req     (cut_drop_req),
    .cut_drop         (cut_drop),
    .alloc_valid      (alloc_valid),
    .alloc_desc       (alloc_desc),
    .alloc_take       (alloc_take),
    .dealloc_valid    (dealloc_valid),
    .dealloc_desc     (dealloc_desc),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_session     (send_session),
    .send_desc        (send_desc),
    .send_len         (send_len),
    .send_next_len    (send_next_len),
    .send_mss         (send_mss),
    .res_valid        (res_valid),
    .res_grant        (res_grant),
    .res_seq          (res_seq),
    .res_more         (res_more),
    .dwr_valid        (dwr_valid),
    .dwr_ready        (dwr_ready),
    .dwr_desc         (dwr_desc),
    .dwr_word         (dwr_word),
    .nrec_valid       (nrec_valid),
    .nrec_ready       (nrec_ready),
    .nrec_data        (nrec_data),
    .abort_record     (abort_record)
  );

  pds_tcp_state #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_tcp_state (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .sweep_done     (tcp_sweep_done),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_ready      (ack_ready),
    .send_valid     (send_valid),
    .send_ready     (send_ready),
    .send_session   (send_session),
    .send_desc      (send_desc),
    .send_len       (send_len),
    .send_next_len  (send_next_len),
    .send_mss       (send_mss),
    .res_valid      (res_valid),
    .res_grant      (res_grant),
    .res_seq        (res_seq),
    .res_more       (res_more),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_op         (cfg_op),
    .cfg_session    (cfg_session),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .win_valid      (win_valid),
    .win_session    (win_session),
    .win_bit        (win_bit),
    .link_valid     (link_valid),
    .link_from      (link_from),
    .link_to        (link_to),
    .link_room      (link_room),
    .walk_valid     (walk_valid),
    .walk_session   (walk_session),
    .walk_head      (walk_head),
    .walk_una       (walk_una),
    .walk_room      (walk_room),
    .una_valid      (una_valid),
    .una_session    (una_session),
    .una_value      (una_value),
    .lhead_valid    (lhead_valid),
    .lhead_ready    (lhead_ready),
    .lhead_session  (lhead_session),
    .lhead_empty    (lhead_empty),
    .lhead_desc     (lhead_desc),
    .lhead_una      (lhead_una),
    .lhead_final    (lhead_final),
    .lhead_slot     (lhead_slot),
    .lhead_more     (lhead_more),
    .commit_valid   (commit_valid),
    .commit_desc    (commit_desc),
    .commit_session (commit_session),
    .commit_slot    (commit_slot),
    .commit_final   (commit_final),
    .abort_active   (abort_active),
    .abort_session  (abort_session),
    .ev_ack_stale   (ev_ack_stale)
  );

  pds_rtx_store u_rtx_store (
    .clk                (clk),
    .core_rst           (core_rst),
    .core_ready         (core_ready),
    .scan_en            (scan_en),
    .rtx_valid          (rtx_valid),
    .rtx_data           (rtx_data),
    .rtx_ready          (rtx_ready),
    .alloc_valid        (alloc_valid),
    .alloc_desc         (alloc_desc),
    .alloc_take         (alloc_take),
    .dealloc_valid      (dealloc_valid),
    .dealloc_desc       (dealloc_desc),
    .dwr_valid          (dwr_valid),
    .dwr_ready          (dwr_ready),
    .dwr_desc           (dwr_desc),
    .dwr_word           (dwr_word),
    .link_valid         (link_valid),
    .link_from          (link_from),
    .link_to            (link_to),
    .link_room          (link_room),
    .walk_valid         (walk_valid),
    .walk_session       (walk_session),
    .walk_head          (walk_head),
    .walk_una           (walk_una),
    .walk_room          (walk_room),
    .una_valid          (una_valid),
    .una_session        (una_session),
    .una_value          (una_value),
    .lhead_valid        (lhead_valid),
    .lhead_ready        (lhead_ready),
    .lhead_session      (lhead_session),
    .lhead_empty        (lhead_empty),
    .lhead_desc         (lhead_desc),
    .lhead_una          (lhead_una),
    .lhead_final        (lhead_final),
    .lhead_slot         (lhead_slot),
    .lhead_more         (lhead_more),
    .commit_valid       (commit_valid),
    .commit_desc        (commit_desc),
    .commit_session     (commit_session),
    .commit_slot        (commit_slot),
    .commit_final       (commit_final),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_session    (release_session),
    .release_slot       (release_slot),
    .rtx_task_req       (rtx_task_req),
    .rtx_task_session   (rtx_task_session),
    .rtx_task_slot      (rtx_task_slot),
    .rtx_task_ack       (rtx_task_ack),
    .rtx_task_valid     (rtx_task_valid),
    .rtx_task_data      (rtx_task_data),
    .rrec_valid         (rrec_valid),
    .rrec_ready         (rrec_ready),
    .rrec_data          (rrec_data),
    .rtx_done_valid     (rtx_done_valid),
    .rtx_done_tag       (rtx_done_tag),
    .abort_active       (abort_active),
    .abort_session      (abort_session),
    .abort_rtx_wait     (abort_rtx_wait),
    .abort_release_wait (abort_release_wait),
    .ev_rtx_drop        (ev_rtx_drop)
  );

  pds_dma_req u_dma_req (
    .clk           (clk),
    .core_rst      (core_rst),
    .core_ready    (core_ready),
    .scan_en       (scan_en),
    .nrec_valid    (nrec_valid),
    .nrec_ready    (nrec_ready),
    .nrec_data     (nrec_data),
    .rrec_valid    (rrec_valid),
    .rrec_ready    (rrec_ready),
    .rrec_data     (rrec_data),
    .dmareq_valid  (dmareq_valid),
    .dmareq_data   (dmareq_data),
    .dmareq_ready  (dmareq_ready),
    .frec_valid    (frec_valid),
    .frec_ready    (frec_ready),
    .frec_data     (frec_data),
    .abort_session (abort_session),
    .abort_queued  (abort_queued)
  );

  pds_staging u_staging (
    .clk          (clk),
    .core_rst     (core_rst),
    .core_ready   (core_ready),
    .scan_en      (scan_en),
    .dmard_valid  (dmard_valid),
    .dmard_data   (dmard_data),
    .dmard_credit (dmard_credit),
    .stg_valid    (stg_valid),
    .stg_ready    (stg_ready),
    .stg_data     (stg_data)
  );

  pds_framer u_framer (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .frec_valid     (frec_valid),
    .frec_ready     (frec_ready),
    .frec_data      (frec_data),
    .stg_valid      (stg_valid),
    .stg_ready      (stg_ready),
    .stg_data       (stg_data),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_keep        (tx_keep),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_desc        (tx_desc),
    .tx_ready       (tx_ready),
    .rtx_done_valid (rtx_done_valid),
    .rtx_done_tag   (rtx_done_tag),
    .ev_segment     (ev_segment),
    .abort_session  (abort_session),
    .abort_framed   (abort_framed)
  );

endmodule
