// Snoop-response proxy for a power-collapsed CPU cluster.
module merano_snp #(
  parameter int         REPLAY_DEPTH = 16,
  parameter logic [6:0] CLUSTER_NID  = 7'h20,
  parameter logic [6:0] PROXY_NID    = 7'h21
) (
  // CLOCKS AND RESETS
  input  logic        clk_ic,
  input  logic        rst_ic_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_aon,
  input  logic        rst_aon_n,

  // SNP IN FROM CROSSBAR
  input  logic        snp_in_flitv,
  input  logic [95:0] snp_in_flit,
  output logic        snp_in_lcrdv,

  // RSP OUT TO CROSSBAR
  output logic        rsp_out_flitv,
  output logic [55:0] rsp_out_flit,
  input  logic        rsp_out_lcrdv,

  // TAG UPDATE
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_data,

  // SNP OUT TO CLUSTER
  output logic        snp_out_flitv,
  output logic [95:0] snp_out_flit,
  input  logic        snp_out_lcrdv,

  // RSP IN FROM CLUSTER
  input  logic        rsp_in_flitv,
  input  logic [55:0] rsp_in_flit,
  output logic        rsp_in_lcrdv,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // WAKE
  output logic        wake_req,
  input  logic        wake_ack,
  input  logic        cluster_live,
  output logic        wake_drained,

  // SCAN
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // RESETS
  // The valid, credit and ready outputs of each port group are gated by a
  // copy of clk_ic's synchronized reset of their own.
  logic ic_rst_n;
  logic snp_in_rst_n;
  logic rsp_out_rst_n;
  logic upd_rst_n;
  logic snp_out_rst_n;
  logic rsp_in_rst_n;
  logic h_rst_n;
  logic aon_rst_n;

  snp_rst_sync #(.WIDTH(6)) u_rst_ic (
    .clk       (clk_ic),
    .rst_n_in  (rst_ic_n),
    .rst_n_out ({rsp_in_rst_n, snp_out_rst_n, upd_rst_n, rsp_out_rst_n, snp_in_rst_n, ic_rst_n})
  );

  snp_rst_sync u_rst_h (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (h_rst_n)
  );

  snp_rst_sync u_rst_aon (
    .clk       (clk_aon),
    .rst_n_in  (rst_aon_n),
    .rst_n_out (aon_rst_n)
  );

  // REGIONAL CLOCK GATES
  logic [3:0] bank_enable;
  logic       north_enable;
  logic [3:0] bank_clk;
  logic       north_clk;

  snp_icg u_icg_bank0 (
    .clk         (clk_ic),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gclk        (bank_clk[0])
  );

  snp_icg u_icg_bank1 (
    .clk         (clk_ic),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gclk        (bank_clk[1])
  );

  snp_icg u_icg_bank2 (
    .clk         (clk_ic),
    .enable      (bank_enable[2]),
    .test_enable (scan_en),
    .gclk        (bank_clk[2])
  );

  snp_icg u_icg_bank3 (
    .clk         (clk_ic),
    .enable      (bank_enable[3]),
    .test_enable (scan_en),
    .gclk        (bank_clk[3])
  );

  snp_icg u_icg_north (
    .clk         (clk_ic),
    .enable      (north_enable),
    .test_enable (scan_en),
    .gclk        (north_clk)
  );

  // INTERNAL SIGNALS
  logic                 init_busy;
  logic [7:0]           init_row;
  logic                 init_done;

  logic                 snoop_valid;
  logic [62:0]          snoop_entry;
  logic [3:0]           snoop_older;
  logic [9:0]           snoop_set;
  logic                 snoop_issue;
  logic [3:0]           snoop_fifo_valid;
  logic [3:0][9:0]      snoop_fifo_set;
  logic [3:0]           snoop_next_valid;
  logic [3:0]           snoop_freed;
  logic                 snoop_busy;

  logic                 update_valid;
  logic [40:0]          update_entry;
  logic [3:0]           update_older;
  logic [9:0]           update_set;
  logic                 update_macro;
  logic                 update_issue;
  logic [3:0]           update_fifo_valid;
  logic [3:0][9:0]      update_fifo_set;
  logic [3:0]           update_next_valid;
  logic [3:0]           update_freed;
  logic                 update_busy;

  logic                 clear_valid;
  logic [36:0]          clear_entry;
  logic [1:0]           clear_bank;
  logic                 clear_macro;
  logic                 clear_issue;
  logic [3:0]           clear_free;
  logic                 queue_room;
  logic [3:0]           response_free;

  logic [3:0]           look_valid;
  logic [7:0]           look_row;
  logic [23:0]          look_tag;
  logic [3:0]           rmw_valid;
  logic                 rmw_macro;
  logic [7:0]           rmw_row;
  logic [23:0]          rmw_tag;
  logic [1:0]           rmw_lane;
  logic [1:0]           rmw_op;
  logic [1:0]           rmw_state;
  logic                 rmw_inject;
  logic [31:0]          inject_residual;
  logic [5:0]           inject_syndrome;
  logic [3:0]           inj_took;
  logic [3:0][1:0][1:0] pending;
  logic [3:0][1:0]      scrub_fresh;
  logic [3:0][1:0]      wrote;

  logic [3:0]           result_valid;
  logic [3:0]           result_hit;
  logic [3:0]           result_multi;
  logic [3:0]           result_ue;
  logic [3:0][1:0]      result_state;
  logic [3:0][2:0]      result_way;
  logic [3:0]           ecc_valid;
  logic [3:0]           ecc_ue;
  logic [3:0][9:0]      ecc_set;
  logic [3:0][2:0]      ecc_way;
  logic [3:0][5:0]      ecc_syndrome;
  logic [3:0]           scrub_drop;
  logic [3:0]           bank_busy;

  logic [33:0]          ahead_line;
  logic [4:0]           ahead_opcode;
  logic                 ahead_ret_to_src;
  logic                 track_valid;
  logic [62:0]          track_entry;
  logic                 answer_slot;
  logic                 answer_valid;
  logic [18:0]          answer_fields;
  logic                 inval_done;
  logic                 rsp_in_primed;
  logic                 replay_busy;
  logic                 response_busy;
  logic                 snoop_arrived;
  logic                 update_arrived;
  logic                 response_arrived;

  logic                 need_cluster;
  logic                 queue_full;
  logic                 any_queued;
  logic                 inval_idle;
  logic                 filtered;
  logic                 online;
  logic                 send_ok;
  logic                 session_end;
  logic                 session_kept;
  logic                 wake_event;
  logic                 req_ic;
  logic                 drained_ic;
  logic                 filter_block;
  logic                 granted_aon;
  logic                 session_idle_aon;
  logic                 shadow_lost_aon;
  logic [15:0]          loss_seq_aon;
  logic                 loss_active_aon;
  logic                 clear_ack_aon;

  logic                 filter_en_h;
  logic                 filter_on;
  logic                 ic_ready;
  logic [31:0]          inj_mask_h;
  logic                 inj_toggle_h;
  logic [31:0]          inj_mask;
  logic                 inj_armed;
  logic                 inj_used;
  logic                 inj_done_toggle;
  logic                 inj_ack;
  logic                 snap_toggle_h;
  logic                 snap_clear_log_h;
  logic                 snap_ack_toggle;
  logic [5:0][31:0]     snap_data;
  logic                 clear_request_h;
  logic [15:0]          clear_seq_h;

  // INGRESS
  snp_ingress u_snp_ingress (
    .clk               (clk_ic),
    .gclk              (north_clk),
    .rst_n             (ic_rst_n),
    .port_rst_n        (snp_in_rst_n),
    .init_done         (init_done),
    .snp_in_flitv      (snp_in_flitv),
    .snp_in_flit       (snp_in_flit),
    .snp_in_lcrdv      (snp_in_lcrdv),
    .head_valid        (snoop_valid),
    .head_entry        (snoop_entry),
    .head_older        (snoop_older),
    .head_set          (snoop_set),
    .head_issue        (snoop_issue),
    .fifo_valid        (snoop_fifo_valid),
    .fifo_set          (snoop_fifo_set),
    .fifo_next_valid   (snoop_next_valid),
    .fifo_freed        (snoop_freed),
    .update_next_valid (update_next_valid),
    .update_freed      (update_freed),
    .arrived           (snoop_arrived),
    .busy              (snoop_busy)
  );

  upd_ingress u_upd_ingress (
    .clk              (clk_ic),
    .gclk             (north_clk),
    .rst_n            (ic_rst_n),
    .port_rst_n       (upd_rst_n),
    .init_done        (init_done),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_data         (upd_data),
    .head_valid       (update_valid),
    .head_entry       (update_entry),
    .head_older       (update_older),
    .head_set         (update_set),
    .head_macro       (update_macro),
    .head_issue       (update_issue),
    .fifo_valid       (update_fifo_valid),
    .fifo_set         (update_fifo_set),
    .fifo_next_valid  (update_next_valid),
    .fifo_freed       (update_freed),
    .snoop_next_valid (snoop_next_valid),
    .snoop_freed      (snoop_freed),
    .arrived          (update_arrived),
    .busy             (update_busy)
  );

  // S1
  snp_sched u_sched (
    .clk               (clk_ic),
    .gclk              (north_clk),
    .rst_n             (ic_rst_n),
    .snoop_valid       (snoop_valid),
    .snoop_entry       (snoop_entry),
    .snoop_older       (snoop_older),
    .snoop_set         (snoop_set),
    .snoop_fifo_valid  (snoop_fifo_valid),
    .snoop_fifo_set    (snoop_fifo_set),
    .snoop_issue       (snoop_issue),
    .update_valid      (update_valid),
    .update_entry      (update_entry),
    .update_older      (update_older),
    .update_set        (update_set),
    .update_macro      (update_macro),
    .update_fifo_valid (update_fifo_valid),
    .update_fifo_set   (update_fifo_set),
    .update_issue      (update_issue),
    .clear_valid       (clear_valid),
    .clear_entry       (clear_entry),
    .clear_bank        (clear_bank),
    .clear_macro       (clear_macro),
    .clear_issue       (clear_issue),
    .queue_room        (queue_room),
    .response_free     (response_free),
    .clear_free        (clear_free),
    .inj_armed         (inj_armed),
    .inj_mask          (inj_mask),
    .look_valid        (look_valid),
    .look_row          (look_row),
    .look_tag          (look_tag),
    .rmw_valid         (rmw_valid),
    .rmw_macro         (rmw_macro),
    .rmw_row           (rmw_row),
    .rmw_tag           (rmw_tag),
    .rmw_lane          (rmw_lane),
    .rmw_op            (rmw_op),
    .rmw_state         (rmw_state),
    .rmw_inject        (rmw_inject),
    .inject_residual   (inject_residual),
    .inject_syndrome   (inject_syndrome),
    .pending           (pending),
    .scrub_fresh       (scrub_fresh),
    .wrote             (wrote),
    .ahead_line        (ahead_line),
    .ahead_opcode      (ahead_opcode),
    .ahead_ret_to_src  (ahead_ret_to_src),
    .track_valid       (track_valid),
    .track_entry       (track_entry),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .init_done         (init_done),
    .bank_busy         (bank_busy),
    .snoop_busy        (snoop_busy),
    .update_busy       (update_busy),
    .replay_busy       (replay_busy),
    .response_busy     (response_busy),
    .arrived           ({response_arrived, update_arrived, snoop_arrived}),
    .bank_enable       (bank_enable),
    .north_enable      (north_enable)
  );

  // TAG BANKS
  snp_bank #(.BANK(2'd0)) u_bank0 (
    .gclk            (bank_clk[0]),
    .rst_n           (ic_rst_n),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .look_valid      (look_valid[0]),
    .look_row        (look_row),
    .look_tag        (look_tag),
    .rmw_valid       (rmw_valid[0]),
    .rmw_macro       (rmw_macro),
    .rmw_row         (rmw_row),
    .rmw_tag         (rmw_tag),
    .rmw_lane        (rmw_lane),
    .rmw_op          (rmw_op),
    .rmw_state       (rmw_state),
    .rmw_inject      (rmw_inject),
    .inject_residual (inject_residual),
    .inject_syndrome (inject_syndrome),
    .pending         (pending[0]),
    .scrub_fresh     (scrub_fresh[0]),
    .wrote           (wrote[0]),
    .result_valid    (result_valid[0]),
    .result_hit      (result_hit[0]),
    .result_multi    (result_multi[0]),
    .result_ue       (result_ue[0]),
    .result_state    (result_state[0]),
    .result_way      (result_way[0]),
    .ecc_valid       (ecc_valid[0]),
    .ecc_ue          (ecc_ue[0]),
    .ecc_set         (ecc_set[0]),
    .ecc_way         (ecc_way[0]),
    .ecc_syndrome    (ecc_syndrome[0]),
    .scrub_drop      (scrub_drop[0]),
    .inj_armed       (inj_armed),
    .inj_taken       (inj_used),
    .inj_took        (inj_took[0]),
    .busy            (bank_busy[0])
  );

  snp_bank #(.BANK(2'd1)) u_bank1 (
    .gclk            (bank_clk[1]),
    .rst_n           (ic_rst_n),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .look_valid      (look_valid[1]),
    .look_row        (look_row),
    .look_tag        (look_tag),
    .rmw_valid       (rmw_valid[1]),
    .rmw_macro       (rmw_macro),
    .rmw_row         (rmw_row),
    .rmw_tag         (rmw_tag),
    .rmw_lane        (rmw_lane),
    .rmw_op          (rmw_op),
    .rmw_state       (rmw_state),
    .rmw_inject      (rmw_inject),
    .inject_residual (inject_residual),
    .inject_syndrome (inject_syndrome),
    .pending         (pending[1]),
    .scrub_fresh     (scrub_fresh[1]),
    .wrote           (wrote[1]),
    .result_valid    (result_valid[1]),
    .result_hit      (result_hit[1]),
    .result_multi    (result_multi[1]),
    .result_ue       (result_ue[1]),
    .result_state    (result_state[1]),
    .result_way      (result_way[1]),
    .ecc_valid       (ecc_valid[1]),
    .ecc_ue          (ecc_ue[1]),
    .ecc_set         (ecc_set[1]),
    .ecc_way         (ecc_way[1]),
    .ecc_syndrome    (ecc_syndrome[1]),
    .scrub_drop      (scrub_drop[1]),
    .inj_armed       (inj_armed),
    .inj_taken       (inj_used),
    .inj_took        (inj_took[1]),
    .busy            (bank_busy[1])
  );

  snp_bank #(.BANK(2'd2)) u_bank2 (
    .gclk            (bank_clk[2]),
    .rst_n           (ic_rst_n),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .look_valid      (look_valid[2]),
    .look_row        (look_row),
    .look_tag        (look_tag),
    .rmw_valid       (rmw_valid[2]),
    .rmw_macro       (rmw_macro),
    .rmw_row         (rmw_row),
    .rmw_tag         (rmw_tag),
    .rmw_lane        (rmw_lane),
    .rmw_op          (rmw_op),
    .rmw_state       (rmw_state),
    .rmw_inject      (rmw_inject),
    .inject_residual (inject_residual),
    .inject_syndrome (inject_syndrome),
    .pending         (pending[2]),
    .scrub_fresh     (scrub_fresh[2]),
    .wrote           (wrote[2]),
    .result_valid    (result_valid[2]),
    .result_hit      (result_hit[2]),
    .result_multi    (result_multi[2]),
    .result_ue       (result_ue[2]),
    .result_state    (result_state[2]),
    .result_way      (result_way[2]),
    .ecc_valid       (ecc_valid[2]),
    .ecc_ue          (ecc_ue[2]),
    .ecc_set         (ecc_set[2]),
    .ecc_way         (ecc_way[2]),
    .ecc_syndrome    (ecc_syndrome[2]),
    .scrub_drop      (scrub_drop[2]),
    .inj_armed       (inj_armed),
    .inj_taken       (inj_used),
    .inj_took        (inj_took[2]),
    .busy            (bank_busy[2])
  );

  snp_bank #(.BANK(2'd3)) u_bank3 (
    .gclk            (bank_clk[3]),
    .rst_n           (ic_rst_n),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .look_valid      (look_valid[3]),
    .look_row        (look_row),
    .look_tag        (look_tag),
    .rmw_valid       (rmw_valid[3]),
    .rmw_macro       (rmw_macro),
    .rmw_row         (rmw_row),
    .rmw_tag         (rmw_tag),
    .rmw_lane        (rmw_lane),
    .rmw_op          (rmw_op),
    .rmw_state       (rmw_state),
    .rmw_inject      (rmw_inject),
    .inject_residual (inject_residual),
    .inject_syndrome (inject_syndrome),
    .pending         (pending[3]),
    .scrub_fresh     (scrub_fresh[3]),
    .wrote           (wrote[3]),
    .result_valid    (result_valid[3]),
    .result_hit      (result_hit[3]),
    .result_multi    (result_multi[3]),
    .result_ue       (result_ue[3]),
    .result_state    (result_state[3]),
    .result_way      (result_way[3]),
    .ecc_valid       (ecc_valid[3]),
    .ecc_ue          (ecc_ue[3]),
    .ecc_set         (ecc_set[3]),
    .ecc_way         (ecc_way[3]),
    .ecc_syndrome    (ecc_syndrome[3]),
    .scrub_drop      (scrub_drop[3]),
    .inj_armed       (inj_armed),
    .inj_taken       (inj_used),
    .inj_took        (inj_took[3]),
    .busy            (bank_busy[3])
  );

  assign inj_used = |inj_took;

  // Q AND REPLAY QUEUE
  snp_replay #(
    .REPLAY_DEPTH (REPLAY_DEPTH),
    .CLUSTER_NID  (CLUSTER_NID),
    .PROXY_NID    (PROXY_NID)
  ) u_replay (
    .clk           (clk_ic),
    .gclk          (north_clk),
    .rst_n         (ic_rst_n),
    .port_rst_n    (snp_out_rst_n),
    .ahead_line       (ahead_line),
    .ahead_opcode     (ahead_opcode),
    .ahead_ret_to_src (ahead_ret_to_src),
    .track_valid   (track_valid),
    .track_entry   (track_entry),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_multi  (result_multi),
    .result_ue     (result_ue),
    .result_state  (result_state),
    .result_way    (result_way),
    .filter_on     (filter_on),
    .online        (online),
    .send_ok       (send_ok),
    .rsp_in_primed (rsp_in_primed),
    .session_end   (session_end),
    .snp_out_flitv (snp_out_flitv),
    .snp_out_flit  (snp_out_flit),
    .snp_out_lcrdv (snp_out_lcrdv),
    .answer_slot   (answer_slot),
    .answer_valid  (answer_valid),
    .answer_fields (answer_fields),
    .inval_done    (inval_done),
    .clear_valid   (clear_valid),
    .clear_entry   (clear_entry),
    .clear_bank    (clear_bank),
    .clear_macro   (clear_macro),
    .clear_issue   (clear_issue),
    .clear_free    (clear_free),
    .queue_room    (queue_room),
    .need_cluster  (need_cluster),
    .queue_full    (queue_full),
    .any_queued    (any_queued),
    .inval_idle    (inval_idle),
    .filtered      (filtered),
    .busy          (replay_busy)
  );

  // RESPONSES
  snp_resp #(
    .CLUSTER_NID (CLUSTER_NID),
    .PROXY_NID   (PROXY_NID)
  ) u_resp (
    .clk           (clk_ic),
    .gclk          (north_clk),
    .rst_n         (ic_rst_n),
    .rsp_out_rst_n (rsp_out_rst_n),
    .rsp_in_rst_n  (rsp_in_rst_n),
    .init_done     (init_done),
    .send_ok       (send_ok),
    .session_end   (session_end),
    .session_kept  (session_kept),
    .answer_slot   (answer_slot),
    .answer_valid  (answer_valid),
    .answer_fields (answer_fields),
    .response_free (response_free),
    .rsp_out_flitv (rsp_out_flitv),
    .rsp_out_flit  (rsp_out_flit),
    .rsp_out_lcrdv (rsp_out_lcrdv),
    .rsp_in_flitv  (rsp_in_flitv),
    .rsp_in_flit   (rsp_in_flit),
    .rsp_in_lcrdv  (rsp_in_lcrdv),
    .rsp_in_primed (rsp_in_primed),
    .inval_done    (inval_done),
    .arrived       (response_arrived),
    .busy          (response_busy)
  );

  // WAKE
  snp_wake_ic u_wake_ic (
    .clk              (clk_ic),
    .rst_n            (ic_rst_n),
    .need_cluster     (need_cluster),
    .queue_full       (queue_full),
    .any_queued       (any_queued),
    .inval_idle       (inval_idle),
    .cluster_live     (cluster_live),
    .wake_ack         (wake_ack),
    .granted_aon      (granted_aon),
    .session_idle_aon (session_idle_aon),
    .shadow_lost_aon  (shadow_lost_aon),
    .loss_active_aon  (loss_active_aon),
    .req_ic           (req_ic),
    .drained_ic       (drained_ic),
    .filter_block     (filter_block),
    .online           (online),
    .send_ok          (send_ok),
    .session_end      (session_end),
    .session_kept     (session_kept),
    .wake_event       (wake_event)
  );

  snp_wake_aon u_wake_aon (
    .clk_aon           (clk_aon),
    .rst_n             (aon_rst_n),
    .rst_ic_n          (rst_ic_n),
    .hresetn           (hresetn),
    .rst_aon_n         (rst_aon_n),
    .req_ic            (req_ic),
    .drained_ic        (drained_ic),
    .clear_request     (clear_request_h),
    .clear_seq         (clear_seq_h),
    .wake_ack          (wake_ack),
    .wake_req          (wake_req),
    .wake_drained      (wake_drained),
    .granted           (granted_aon),
    .session_idle      (session_idle_aon),
    .shadow_lost       (shadow_lost_aon),
    .loss_seq          (loss_seq_aon),
    .loss_active       (loss_active_aon),
    .clear_ack         (clear_ack_aon)
  );

  // STATUS AND REGISTERS
  snp_status u_status (
    .clk              (clk_ic),
    .rst_n            (ic_rst_n),
    .init_done        (init_done),
    .filtered         (filtered),
    .wake_event       (wake_event),
    .ecc_valid        (ecc_valid),
    .ecc_ue           (ecc_ue),
    .ecc_set          (ecc_set),
    .ecc_way          (ecc_way),
    .ecc_syndrome     (ecc_syndrome),
    .scrub_drop       (scrub_drop),
    .filter_block     (filter_block),
    .filter_en_h      (filter_en_h),
    .filter_on        (filter_on),
    .inj_mask_h       (inj_mask_h),
    .inj_toggle_h     (inj_toggle_h),
    .inj_mask         (inj_mask),
    .inj_armed        (inj_armed),
    .inj_used         (inj_used),
    .inj_done_toggle  (inj_done_toggle),
    .inj_ack          (inj_ack),
    .snap_toggle_h    (snap_toggle_h),
    .snap_clear_log_h (snap_clear_log_h),
    .snap_ack_toggle  (snap_ack_toggle),
    .snap_data        (snap_data),
    .ic_ready         (ic_ready)
  );

  snp_regs u_regs (
    .hclk               (hclk),
    .rst_n              (h_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .filter_en          (filter_en_h),
    .filter_on_ic       (filter_on),
    .ic_ready_ic        (ic_ready),
    .wake_req_aon       (wake_req),
    .wake_ack           (wake_ack),
    .cluster_live       (cluster_live),
    .shadow_lost_aon    (shadow_lost_aon),
    .loss_seq_aon       (loss_seq_aon),
    .clear_ack_aon      (clear_ack_aon),
    .clear_request      (clear_request_h),
    .clear_seq          (clear_seq_h),
    .inj_mask           (inj_mask_h),
    .inj_toggle         (inj_toggle_h),
    .inj_done_toggle_ic (inj_done_toggle),
    .inj_ack_ic         (inj_ack),
    .snap_toggle        (snap_toggle_h),
    .snap_clear_log     (snap_clear_log_h),
    .snap_ack_toggle_ic (snap_ack_toggle),
    .snap_data_ic       (snap_data)
  );

  // SCAN
  // Chains are stitched in layout, so scan_in has no load here.
  assign scan_out = '0;

endmodule
