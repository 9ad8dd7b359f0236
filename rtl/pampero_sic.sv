// ------------------------------------------------------------------
// pampero_sic.sv
// Pampero-SIC receiver top level
// ------------------------------------------------------------------

module pampero_sic #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_mac,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_mac_n,

  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        fe_last,
  output logic        fe_ready,

  output logic        fec_llr_valid,
  output logic [47:0] fec_llr_data,
  output logic        fec_llr_last,
  input  logic        fec_llr_ready,

  input  logic        fec_pl_valid,
  input  logic [31:0] fec_pl_data,
  input  logic        fec_pl_last,
  input  logic        fec_pl_crc_ok,
  output logic        fec_pl_ready,

  output logic        mac_rpt_valid,
  output logic [31:0] mac_rpt_data,
  output logic        mac_rpt_last,
  input  logic        mac_rpt_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan chains are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==================================================================
  // Clocks and resets
  // ==================================================================

  logic fe_clk;
  logic mac_clk;
  logic core_rst_n;
  logic fe_rst_n;
  logic mac_rst_n;

  // The test clock select carries the clk_fe and clk_mac domains on the
  // clk_core tree in shift mode.
  clk_mux u_fe_clk_mux (
    .clk_func (clk_fe),
    .clk_test (clk_core),
    .sel_test (test_mode),
    .clk_out  (fe_clk)
  );

  clk_mux u_mac_clk_mux (
    .clk_func (clk_mac),
    .clk_test (clk_core),
    .sel_test (test_mode),
    .clk_out  (mac_clk)
  );

  rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_fe_rst_sync (
    .clk       (fe_clk),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_n)
  );

  rst_sync u_mac_rst_sync (
    .clk       (mac_clk),
    .rst_in_n  (rst_mac_n),
    .test_mode (test_mode),
    .rst_out_n (mac_rst_n)
  );

  assign scan_out = 8'h00;

  // ==================================================================
  // Register file outputs
  // ==================================================================

  logic        cfg_enable;
  logic [3:0]  cfg_max_users;
  logic [1:0]  cfg_mod;
  logic [1:0]  cfg_rv;
  logic [11:0] cfg_k;
  logic [30:0] cfg_cinit;
  logic [31:0] cfg_threshold;
  logic [4:0]  cfg_llr_shift;

  // ==================================================================
  // Inter-unit signals
  // ==================================================================

  // fill
  logic        fill_valid;
  logic        fill_window;
  logic [10:0] fill_index;
  logic [31:0] fill_data;
  logic        win_accepted;
  logic        win_accepted_id;
  logic        win_dropped;
  logic        fe_reset_seen;

  // window under cancellation
  logic        cancel_window;

  // pair reads, port 1
  logic        est_rd_valid;
  logic [10:0] est_rd_index0;
  logic [10:0] est_rd_index1;
  logic        eq_rd_valid;
  logic [10:0] eq_rd_index0;
  logic [10:0] eq_rd_index1;
  logic        pass_rd_valid;
  logic [10:0] pass_rd_index0;
  logic [10:0] pass_rd_index1;
  logic [31:0] prd_data0;
  logic [31:0] prd_data1;

  // bank use by the pass in this cycle
  logic [2:0]  p0_busy;
  logic [2:0]  p1_busy;

  // detection reads
  logic        det_rd_valid;
  logic [10:0] det_rd_index;
  logic [31:0] det_raw_data;
  logic        det_fwd_valid;
  logic [31:0] det_fwd_data;

  // write-back, port 0
  logic        wb_valid;
  logic [10:0] wb_index0;
  logic [10:0] wb_index1;
  logic [31:0] wb_data0;
  logic [31:0] wb_data1;

  // spare words
  logic [2:0]  sp_wr_valid;
  logic [8:0]  sp_wr_addr [3];
  logic [31:0] sp_wr_data [3];
  logic        sp_rd_valid;
  logic [1:0]  sp_rd_bank;
  logic [8:0]  sp_rd_addr;
  logic [31:0] sp_rd_data;

  // channel store reads
  logic        eq_h_rd_valid;
  logic [6:0]  eq_h_rd_sc0;
  logic [6:0]  eq_h_rd_sc1;
  logic        rc_h_rd_valid;
  logic [6:0]  rc_h_rd_sc0;
  logic [6:0]  rc_h_rd_sc1;
  logic [31:0] h_rd_data0;
  logic [31:0] h_rd_data1;

  // payload store reads
  logic        rc_p_rd_valid0;
  logic [7:0]  rc_p_rd_addr0;
  logic        rc_p_rd_valid1;
  logic [7:0]  rc_p_rd_addr1;
  logic [31:0] p_rd_data0;
  logic [31:0] p_rd_data1;

  // LLR beats
  logic        llr_valid;
  logic        llr_ready;
  logic [47:0] llr_data;
  logic        llr_last;

  // reconstructed pairs
  logic        yh_valid;
  logic        yh_ready;
  logic [31:0] yh_data0;
  logic [31:0] yh_data1;

  // controller
  logic [2:0]  user_slot;
  logic [3:0]  user_hyp;
  logic [3:0]  window_number;
  logic [1:0]  cur_mod;
  logic [1:0]  cur_rv;
  logic [11:0] cur_k;
  logic [30:0] cur_cinit;
  logic [31:0] cur_threshold;
  logic [4:0]  cur_llr_shift;
  logic        det_start;
  logic        det_done;
  logic        det_found;
  logic [3:0]  det_hyp;
  logic [31:0] det_peak;
  logic        est_start;
  logic        est_done;
  logic        eq_start;
  logic        stream_start;
  logic        stream_abort;
  logic        stream_done;
  logic [7:0]  stream_tag;
  logic        stream_hold;
  logic        pl_done;
  logic        pl_crc_ok;
  logic        pl_timeout;
  logic        pl_half;
  logic        pl_discard;
  logic        prepass_start;
  logic        prepass_done;
  logic        pass_start;
  logic        pass_sym0_issued;
  logic        pass_done;
  logic [31:0] pass_energy;
  logic        work_abort;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic [3:0]  rpt_lost;
  logic        mac_reset_seen;
  logic        stat_cancelling;
  logic        cnt_users;
  logic        cnt_crc_fail;
  logic        cnt_timeout;

  // macro port clock enables, next values
  logic [1:0]  fill_clock_next;
  logic [1:0]  res_p0_clock_next;
  logic [1:0]  res_p1_clock_next;
  logic        h_p0_clock_next;
  logic        h_p1_clock_next;
  logic        p_p0_clock_next;
  logic        p_p1_clock_next;
  logic        update_clock_next;
  logic        report_clock_next;

  // ==================================================================
  // Front-end ingress
  // ==================================================================

  fe_ingress u_fe_ingress (
    .fe_clk          (fe_clk),
    .fe_rst_n        (fe_rst_n),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .fe_valid        (fe_valid),
    .fe_data         (fe_data),
    .fe_last         (fe_last),
    .fe_ready        (fe_ready),
    .fill_valid      (fill_valid),
    .fill_clock_next (fill_clock_next),
    .fill_window     (fill_window),
    .fill_index      (fill_index),
    .fill_data       (fill_data),
    .win_accepted    (win_accepted),
    .win_accepted_id (win_accepted_id),
    .win_dropped     (win_dropped),
    .fe_reset_seen   (fe_reset_seen)
  );

  // ==================================================================
  // Residual store and update
  // ==================================================================

  res_store u_res_store (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .fill_clock_next   (fill_clock_next),
    .res_p0_clock_next (res_p0_clock_next),
    .res_p1_clock_next (res_p1_clock_next),
    .fill_valid     (fill_valid),
    .fill_window    (fill_window),
    .fill_index     (fill_index),
    .fill_data      (fill_data),
    .cancel_window  (cancel_window),
    .est_rd_valid   (est_rd_valid),
    .est_rd_index0  (est_rd_index0),
    .est_rd_index1  (est_rd_index1),
    .eq_rd_valid    (eq_rd_valid),
    .eq_rd_index0   (eq_rd_index0),
    .eq_rd_index1   (eq_rd_index1),
    .pass_rd_valid  (pass_rd_valid),
    .pass_rd_index0 (pass_rd_index0),
    .pass_rd_index1 (pass_rd_index1),
    .prd_data0      (prd_data0),
    .prd_data1      (prd_data1),
    .det_rd_valid   (det_rd_valid),
    .det_rd_index   (det_rd_index),
    .det_raw_data   (det_raw_data),
    .wb_valid       (wb_valid),
    .wb_index0      (wb_index0),
    .wb_index1      (wb_index1),
    .wb_data0       (wb_data0),
    .wb_data1       (wb_data1),
    .sp_wr_valid    (sp_wr_valid),
    .sp_wr_addr     (sp_wr_addr),
    .sp_wr_data     (sp_wr_data),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_bank     (sp_rd_bank),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_data     (sp_rd_data),
    .p0_busy        (p0_busy),
    .p1_busy        (p1_busy)
  );

  res_rmw u_res_rmw (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .update_clock_next (update_clock_next),
    .pass_start       (pass_start),
    .work_abort       (work_abort),
    .pass_sym0_issued (pass_sym0_issued),
    .pass_done        (pass_done),
    .pass_energy      (pass_energy),
    .yh_valid         (yh_valid),
    .yh_ready         (yh_ready),
    .yh_data0         (yh_data0),
    .yh_data1         (yh_data1),
    .pass_rd_valid    (pass_rd_valid),
    .pass_rd_index0   (pass_rd_index0),
    .pass_rd_index1   (pass_rd_index1),
    .prd_data0        (prd_data0),
    .prd_data1        (prd_data1),
    .wb_valid         (wb_valid),
    .wb_index0        (wb_index0),
    .wb_index1        (wb_index1),
    .wb_data0         (wb_data0),
    .wb_data1         (wb_data1),
    .det_rd_valid     (det_rd_valid),
    .det_rd_index     (det_rd_index),
    .det_raw_data     (det_raw_data),
    .det_fwd_valid    (det_fwd_valid),
    .det_fwd_data     (det_fwd_data)
  );

  // ==================================================================
  // Detection
  // ==================================================================

  det_corr #(
    .LANES (LANES)
  ) u_det_corr (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .det_start     (det_start),
    .work_abort    (work_abort),
    .threshold     (cur_threshold),
    .p1_busy       (p1_busy),
    .det_rd_valid  (det_rd_valid),
    .det_rd_index  (det_rd_index),
    .det_fwd_valid (det_fwd_valid),
    .det_fwd_data  (det_fwd_data),
    .det_done      (det_done),
    .det_found     (det_found),
    .det_hyp       (det_hyp),
    .det_peak      (det_peak)
  );

  // ==================================================================
  // Channel estimation and channel store
  // ==================================================================

  chest u_chest (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .h_p0_clock_next (h_p0_clock_next),
    .h_p1_clock_next (h_p1_clock_next),
    .est_start     (est_start),
    .work_abort    (work_abort),
    .user_slot     (user_slot),
    .user_hyp      (user_hyp),
    .est_done      (est_done),
    .est_rd_valid  (est_rd_valid),
    .est_rd_index0 (est_rd_index0),
    .est_rd_index1 (est_rd_index1),
    .prd_data0     (prd_data0),
    .prd_data1     (prd_data1),
    .eq_h_rd_valid (eq_h_rd_valid),
    .eq_h_rd_sc0   (eq_h_rd_sc0),
    .eq_h_rd_sc1   (eq_h_rd_sc1),
    .rc_h_rd_valid (rc_h_rd_valid),
    .rc_h_rd_sc0   (rc_h_rd_sc0),
    .rc_h_rd_sc1   (rc_h_rd_sc1),
    .h_rd_data0    (h_rd_data0),
    .h_rd_data1    (h_rd_data1)
  );

  // ==================================================================
  // Equalizer and demapper
  // ==================================================================

  eq_demap u_eq_demap (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .eq_start      (eq_start),
    .work_abort    (work_abort),
    .cur_mod       (cur_mod),
    .cur_llr_shift (cur_llr_shift),
    .cur_cinit     (cur_cinit),
    .eq_rd_valid   (eq_rd_valid),
    .eq_rd_index0  (eq_rd_index0),
    .eq_rd_index1  (eq_rd_index1),
    .prd_data0     (prd_data0),
    .prd_data1     (prd_data1),
    .eq_h_rd_valid (eq_h_rd_valid),
    .eq_h_rd_sc0   (eq_h_rd_sc0),
    .eq_h_rd_sc1   (eq_h_rd_sc1),
    .h_rd_data0    (h_rd_data0),
    .h_rd_data1    (h_rd_data1),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last)
  );

  // ==================================================================
  // FEC links and payload store
  // ==================================================================

  fec_link u_fec_link (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .p_p0_clock_next (p_p0_clock_next),
    .p_p1_clock_next (p_p1_clock_next),
    .stream_start   (stream_start),
    .stream_abort   (stream_abort),
    .user_slot      (user_slot),
    .user_hyp       (user_hyp),
    .window_number  (window_number),
    .cur_mod        (cur_mod),
    .cur_rv         (cur_rv),
    .cur_k          (cur_k),
    .stream_done    (stream_done),
    .stream_tag     (stream_tag),
    .fe_reset_seen  (fe_reset_seen),
    .stream_hold    (stream_hold),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .fec_llr_valid  (fec_llr_valid),
    .fec_llr_data   (fec_llr_data),
    .fec_llr_last   (fec_llr_last),
    .fec_llr_ready  (fec_llr_ready),
    .fec_pl_valid   (fec_pl_valid),
    .fec_pl_data    (fec_pl_data),
    .fec_pl_last    (fec_pl_last),
    .fec_pl_crc_ok  (fec_pl_crc_ok),
    .fec_pl_ready   (fec_pl_ready),
    .pl_done        (pl_done),
    .pl_crc_ok      (pl_crc_ok),
    .pl_timeout     (pl_timeout),
    .pl_half        (pl_half),
    .pl_discard     (pl_discard),
    .rc_p_rd_valid0 (rc_p_rd_valid0),
    .rc_p_rd_addr0  (rc_p_rd_addr0),
    .rc_p_rd_valid1 (rc_p_rd_valid1),
    .rc_p_rd_addr1  (rc_p_rd_addr1),
    .p_rd_data0     (p_rd_data0),
    .p_rd_data1     (p_rd_data1)
  );

  // ==================================================================
  // Reconstruction
  // ==================================================================

  recon u_recon (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .prepass_start  (prepass_start),
    .prepass_done   (prepass_done),
    .pass_start     (pass_start),
    .work_abort     (work_abort),
    .cur_mod        (cur_mod),
    .cur_rv         (cur_rv),
    .cur_k          (cur_k),
    .cur_cinit      (cur_cinit),
    .pl_half        (pl_half),
    .rc_p_rd_valid0 (rc_p_rd_valid0),
    .rc_p_rd_addr0  (rc_p_rd_addr0),
    .rc_p_rd_valid1 (rc_p_rd_valid1),
    .rc_p_rd_addr1  (rc_p_rd_addr1),
    .p_rd_data0     (p_rd_data0),
    .p_rd_data1     (p_rd_data1),
    .sp_wr_valid    (sp_wr_valid),
    .sp_wr_addr     (sp_wr_addr),
    .sp_wr_data     (sp_wr_data),
    .p0_busy        (p0_busy),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_bank     (sp_rd_bank),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_data     (sp_rd_data),
    .rc_h_rd_valid  (rc_h_rd_valid),
    .rc_h_rd_sc0    (rc_h_rd_sc0),
    .rc_h_rd_sc1    (rc_h_rd_sc1),
    .h_rd_data0     (h_rd_data0),
    .h_rd_data1     (h_rd_data1),
    .yh_valid       (yh_valid),
    .yh_ready       (yh_ready),
    .yh_data0       (yh_data0),
    .yh_data1       (yh_data1)
  );

  // ==================================================================
  // Controller
  // ==================================================================

  sic_ctrl u_sic_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_max_users    (cfg_max_users),
    .cfg_mod          (cfg_mod),
    .cfg_rv           (cfg_rv),
    .cfg_k            (cfg_k),
    .cfg_cinit        (cfg_cinit),
    .cfg_threshold    (cfg_threshold),
    .cfg_llr_shift    (cfg_llr_shift),
    .win_accepted     (win_accepted),
    .win_accepted_id  (win_accepted_id),
    .cancel_window    (cancel_window),
    .window_number    (window_number),
    .user_slot        (user_slot),
    .user_hyp         (user_hyp),
    .cur_mod          (cur_mod),
    .cur_rv           (cur_rv),
    .cur_k            (cur_k),
    .cur_cinit        (cur_cinit),
    .cur_threshold    (cur_threshold),
    .cur_llr_shift    (cur_llr_shift),
    .work_abort       (work_abort),
    .det_start        (det_start),
    .det_done         (det_done),
    .det_found        (det_found),
    .det_hyp          (det_hyp),
    .det_peak         (det_peak),
    .est_start        (est_start),
    .est_done         (est_done),
    .eq_start         (eq_start),
    .stream_start     (stream_start),
    .stream_abort     (stream_abort),
    .stream_done      (stream_done),
    .stream_tag       (stream_tag),
    .stream_hold      (stream_hold),
    .pl_done          (pl_done),
    .pl_crc_ok        (pl_crc_ok),
    .pl_timeout       (pl_timeout),
    .prepass_start    (prepass_start),
    .prepass_done     (prepass_done),
    .pass_start       (pass_start),
    .pass_sym0_issued (pass_sym0_issued),
    .pass_done        (pass_done),
    .pass_energy      (pass_energy),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .rpt_last         (rpt_last),
    .stat_cancelling  (stat_cancelling),
    .cnt_users        (cnt_users),
    .cnt_crc_fail     (cnt_crc_fail),
    .cnt_timeout      (cnt_timeout),
    .res_p0_clock_next (res_p0_clock_next),
    .res_p1_clock_next (res_p1_clock_next),
    .h_p0_clock_next  (h_p0_clock_next),
    .h_p1_clock_next  (h_p1_clock_next),
    .p_p0_clock_next  (p_p0_clock_next),
    .p_p1_clock_next  (p_p1_clock_next),
    .update_clock_next (update_clock_next),
    .report_clock_next (report_clock_next)
  );

  // ==================================================================
  // Report stream
  // ==================================================================

  rpt_egress u_rpt_egress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .report_clock_next (report_clock_next),
    .mac_clk        (mac_clk),
    .mac_rst_n      (mac_rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .mac_rpt_valid  (mac_rpt_valid),
    .mac_rpt_data   (mac_rpt_data),
    .mac_rpt_last   (mac_rpt_last),
    .mac_rpt_ready  (mac_rpt_ready),
    .rpt_lost       (rpt_lost),
    .mac_reset_seen (mac_reset_seen)
  );

  // ==================================================================
  // Register port
  // ==================================================================

  reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_max_users   (cfg_max_users),
    .cfg_mod         (cfg_mod),
    .cfg_rv          (cfg_rv),
    .cfg_k           (cfg_k),
    .cfg_cinit       (cfg_cinit),
    .cfg_threshold   (cfg_threshold),
    .cfg_llr_shift   (cfg_llr_shift),
    .stat_cancelling (stat_cancelling),
    .stat_window     (cancel_window),
    .fe_reset_seen   (fe_reset_seen),
    .mac_reset_seen  (mac_reset_seen),
    .cnt_win_ok      (win_accepted),
    .cnt_win_drop    (win_dropped),
    .cnt_rpt_lost    (rpt_lost),
    .cnt_timeout     (cnt_timeout),
    .cnt_crc_fail    (cnt_crc_fail),
    .cnt_users       (cnt_users),
    .cnt_pl_discard  (pl_discard)
  );

endmodule
