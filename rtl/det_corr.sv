// ------------------------------------------------------------------
// det_corr.sv
// STF correlator bank, peak search and threshold
// ------------------------------------------------------------------

module det_corr
  import pampero_tables_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        det_start,
  input  logic        work_abort,
  input  logic [31:0] threshold,

  input  logic [2:0]  p1_busy,
  output logic        det_rd_valid,
  output logic [10:0] det_rd_index,
  input  logic        det_fwd_valid,
  // The four low bits of each part drop out in the y >>> 4 scaling
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] det_fwd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        det_done,
  output logic        det_found,
  output logic [3:0]  det_hyp,
  output logic [31:0] det_peak
);

  localparam int ROUNDS = (16 + LANES - 1) / LANES;

  localparam logic signed [11:0] MAG  = t16_re(4'd0);
  localparam logic signed [11:0] COS1 = t16_re(4'd1);
  localparam logic signed [11:0] SIN1 = t16_im(4'd1);
  localparam logic signed [11:0] DIAG = t16_re(4'd2);

  // ==================================================================
  // Run control and lane clock
  // ==================================================================

  logic running;
  logic lane_clk;
  logic last_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (work_abort || last_metric) begin
      running <= 1'b0;
    end else if (det_start) begin
      running <= 1'b1;
    end
  end

  clk_gate u_lane_gate (
    .clk     (clk),
    .en      (running),
    .test_en (test_mode),
    .gclk    (lane_clk)
  );

  // ==================================================================
  // STF read order
  // ==================================================================

  // Per round, each bank walks its own STF REs by descending k (RE 4k
  // lies in bank k mod 3), and the lowest free bank is read each cycle.
  localparam logic [4:0] FIRST_K [3] = '{5'd27, 5'd25, 5'd26};

  logic       issuing;
  logic       round_fresh;
  logic [2:0] round;
  logic [4:0] bank_k    [3];
  logic [2:0] bank_left;
  logic [2:0] bank_free;
  logic [2:0] bank_pick;
  logic [2:0] bank_spent;
  logic [2:0] next_left;
  logic [4:0] issue_k;
  logic       round_end;

  assign bank_free = issuing ? (bank_left & ~p1_busy) : 3'b000;
  assign bank_pick = bank_free & (~bank_free + 3'd1);

  always_comb begin
    issue_k = '0;
    for (int b = 0; b < 3; b++) begin
      issue_k    = issue_k | ({5{bank_pick[b]}} & bank_k[b]);
      bank_spent[b] = bank_k[b] < 5'd3;
    end
  end

  assign next_left    = bank_left & ~(bank_pick & bank_spent);
  assign det_rd_valid = (bank_free != 3'b000) && !work_abort;
  assign det_rd_index = {4'b0000, issue_k, 2'b00};
  assign round_end    = det_rd_valid && (next_left == 3'b000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      round_fresh <= 1'b0;
      round       <= '0;
      bank_left   <= '0;
      for (int b = 0; b < 3; b++) begin
        bank_k[b] <= '0;
      end
    end else if (work_abort) begin
      issuing <= 1'b0;
    end else if (det_start || (round_end && (round != 3'(ROUNDS - 1)))) begin
      issuing     <= 1'b1;
      round_fresh <= 1'b1;
      round       <= det_start ? 3'd0 : round + 3'd1;
      bank_left   <= 3'b111;
      for (int b = 0; b < 3; b++) begin
        bank_k[b] <= FIRST_K[b];
      end
    end else if (det_rd_valid) begin
      issuing     <= !round_end;
      round_fresh <= 1'b0;
      bank_left   <= next_left;
      for (int b = 0; b < 3; b++) begin
        if (bank_pick[b] && !bank_spent[b]) begin
          bank_k[b] <= bank_k[b] - 5'd3;
        end
      end
    end
  end

  // ==================================================================
  // Read tags to the forwarded data
  // ==================================================================

  logic [4:0] tag_k     [3];
  logic       tag_first [3];
  logic       tag_last  [3];

  always_ff @(posedge lane_clk) begin
    tag_k[0]     <= issue_k;
    tag_first[0] <= round_fresh;
    tag_last[0]  <= round_end;
    for (int stage = 1; stage < 3; stage++) begin
      tag_k[stage]     <= tag_k[stage - 1];
      tag_first[stage] <= tag_first[stage - 1];
      tag_last[stage]  <= tag_last[stage - 1];
    end
  end

  // ==================================================================
  // Shared products, stage 1
  // ==================================================================

  // Every lane multiplies the same RE by one of the 16 coefficients, so
  // the four rotations y T16[0..3] are formed once here and the lanes
  // only pick and turn them.
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;

  assign y_re = det_fwd_data[31:20];
  assign y_im = det_fwd_data[15:4];

  logic               prod_valid;
  logic [4:0]         prod_k;
  logic               prod_first;
  logic               prod_last;
  logic signed [11:0] prod_y_re;
  logic signed [11:0] prod_y_im;
  logic signed [22:0] prod_cos_re;
  logic signed [22:0] prod_cos_im;
  logic signed [22:0] prod_sin_re;
  logic signed [22:0] prod_sin_im;

  always_ff @(posedge lane_clk) begin
    prod_k      <= tag_k[2];
    prod_first  <= tag_first[2];
    prod_last   <= tag_last[2];
    prod_y_re   <= y_re;
    prod_y_im   <= y_im;
    prod_cos_re <= 23'(y_re) * 23'(COS1);
    prod_cos_im <= 23'(y_im) * 23'(COS1);
    prod_sin_re <= 23'(y_re) * 23'(SIN1);
    prod_sin_im <= 23'(y_im) * 23'(SIN1);
  end

  // ==================================================================
  // Rotations, stage 2
  // ==================================================================

  logic               rot_valid;
  logic [3:0]         rot_k_low;
  logic [3:0]         rot_offset;
  logic               rot_first;
  logic               rot_last;
  logic signed [22:0] rot_re [4];
  logic signed [22:0] rot_im [4];
  logic signed [12:0] rot_diag_re;
  logic signed [12:0] rot_diag_im;

  // (k h - 2 - 4 q) mod 16 = k h + {~q, 2'b10}
  always_ff @(posedge lane_clk) begin
    rot_k_low   <= prod_k[3:0];
    rot_offset  <= {~stf_q(prod_k), 2'b10};
    rot_first   <= prod_first;
    rot_last    <= prod_last;
    rot_re[0]   <= 23'(prod_y_re) * 23'(MAG);
    rot_im[0]   <= 23'(prod_y_im) * 23'(MAG);
    rot_re[1]   <= prod_cos_re - prod_sin_im;
    rot_im[1]   <= prod_sin_re + prod_cos_im;
    rot_diag_re <= 13'(prod_y_re) - 13'(prod_y_im);
    rot_diag_im <= 13'(prod_y_re) + 13'(prod_y_im);
    rot_re[3]   <= prod_sin_re - prod_cos_im;
    rot_im[3]   <= prod_cos_re + prod_sin_im;
  end

  always_comb begin
    rot_re[2] = 23'(rot_diag_re) * 23'(DIAG);
    rot_im[2] = 23'(rot_diag_im) * 23'(DIAG);
  end

  logic [3:0][22:0] lane_rot_re;
  logic [3:0][22:0] lane_rot_im;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      lane_rot_re[v] = rot_re[v];
      lane_rot_im[v] = rot_im[v];
    end
  end

  // ==================================================================
  // Lanes
  // ==================================================================

  logic [3:0] select_base;
  logic       acc_valid;
  logic       acc_first;
  logic       acc_last;
  logic [3:0] acc_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid  <= 1'b0;
      rot_valid   <= 1'b0;
      acc_valid   <= 1'b0;
      select_base <= '0;
    end else if (work_abort) begin
      prod_valid  <= 1'b0;
      rot_valid   <= 1'b0;
      acc_valid   <= 1'b0;
    end else begin
      prod_valid <= det_fwd_valid;
      rot_valid  <= prod_valid;
      acc_valid  <= rot_valid;
      if (det_start) begin
        select_base <= '0;
      end else if (rot_valid && rot_last) begin
        select_base <= select_base + 4'(LANES);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    acc_first <= rot_first;
    acc_last  <= rot_last;
    acc_base  <= select_base;
  end

  logic acc_clk;

  clk_gate u_acc_gate (
    .clk     (clk),
    .en      (acc_valid),
    .test_en (test_mode),
    .gclk    (acc_clk)
  );

  logic [15:0] lane_sum_re [LANES];
  logic [15:0] lane_sum_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    det_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (lane_clk),
      .acc_clk     (acc_clk),
      .rotated_re  (lane_rot_re),
      .rotated_im  (lane_rot_im),
      .k_low       (rot_k_low),
      .coef_offset (rot_offset),
      .hyp_base    (select_base),
      .acc_valid   (acc_valid),
      .acc_first   (acc_first),
      .acc_last    (acc_last),
      .sum_re      (lane_sum_re[lane]),
      .sum_im      (lane_sum_im[lane])
    );
  end

  // ==================================================================
  // Metric
  // ==================================================================

  // Lane results of a round are scanned one per cycle through a shared
  // squarer, in ascending hypothesis order.
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;

  logic                 scan_active;
  logic [LANE_BITS-1:0] scan_lane;
  logic [3:0]           scan_base;
  logic [3:0]           scan_hyp;
  logic                 scan_end;

  assign scan_hyp = scan_base + 4'(scan_lane);
  assign scan_end = (scan_lane == LANE_BITS'(LANES - 1)) || (scan_hyp == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_lane   <= '0;
      scan_base   <= '0;
    end else if (work_abort) begin
      scan_active <= 1'b0;
    end else if (acc_valid && acc_last) begin
      scan_active <= 1'b1;
      scan_lane   <= '0;
      scan_base   <= acc_base;
    end else if (scan_active) begin
      scan_active <= !scan_end;
      scan_lane   <= scan_lane + 1'b1;
    end
  end

  logic signed [15:0] scan_re;
  logic signed [15:0] scan_im;

  always_comb begin
    scan_re = '0;
    scan_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scan_lane == LANE_BITS'(lane)) begin
        scan_re = lane_sum_re[lane];
        scan_im = lane_sum_im[lane];
      end
    end
  end

  // x^2 = hi^2 2^16 + hi lo 2^9 + lo^2, with hi signed and lo unsigned
  logic               square_valid;
  logic [3:0]         square_hyp;
  logic signed [15:0] high_re;
  logic signed [15:0] high_im;
  logic signed [15:0] cross_re;
  logic signed [15:0] cross_im;
  logic [15:0]        low_re;
  logic [15:0]        low_im;

  always_ff @(posedge lane_clk) begin
    square_hyp <= scan_hyp;
    high_re    <= 16'($signed(scan_re[15:8]) * $signed(scan_re[15:8]));
    high_im    <= 16'($signed(scan_im[15:8]) * $signed(scan_im[15:8]));
    cross_re   <= 16'($signed(scan_re[15:8]) * $signed({1'b0, scan_re[7:0]}));
    cross_im   <= 16'($signed(scan_im[15:8]) * $signed({1'b0, scan_im[7:0]}));
    low_re     <= 16'(scan_re[7:0] * scan_re[7:0]);
    low_im     <= 16'(scan_im[7:0] * scan_im[7:0]);
  end

  logic               metric_valid;
  logic [3:0]         metric_hyp;
  logic [31:0]        metric;
  logic [31:0]        metric_sum;

  assign metric_sum = ((32'(high_re) + 32'(high_im)) << 16) + ((32'(cross_re) + 32'(cross_im)) << 9) + 32'(low_re) + 32'(low_im);

  always_ff @(posedge lane_clk) begin
    metric_hyp <= square_hyp;
    metric     <= metric_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else if (work_abort) begin
      square_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      square_valid <= scan_active;
      metric_valid <= square_valid;
    end
  end

  // ==================================================================
  // Peak and threshold
  // ==================================================================

  // The peak restarts at hypothesis 0 and is replaced only by a strictly
  // larger metric, so the lowest hypothesis wins a tie. The outputs hold
  // until the next detection reaches its first metric.
  logic first_metric;
  logic above_peak;
  logic above_threshold;

  assign first_metric    = metric_hyp == 4'd0;
  assign above_peak      = metric > det_peak;
  assign above_threshold = metric > threshold;
  assign last_metric     = metric_valid && (metric_hyp == 4'd15);

  always_ff @(posedge lane_clk) begin
    if (metric_valid && (first_metric || above_peak)) begin
      det_peak <= metric;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_hyp   <= '0;
      det_found <= 1'b0;
      det_done  <= 1'b0;
    end else begin
      det_done <= last_metric && !work_abort;
      if (metric_valid && !work_abort) begin
        if (first_metric || above_peak) begin
          det_hyp <= metric_hyp;
        end
        det_found <= (det_found && !first_metric) || above_threshold;
      end
    end
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  // Reset only disables the checks
  /* verilator lint_off SYNCASYNCNET */
  a_scan_before_next_round : assert property (@(posedge clk) disable iff (!rst_n)
    !(acc_valid && acc_last) || !scan_active);

endmodule
