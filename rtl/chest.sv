// ------------------------------------------------------------------
// chest.sv
// Channel estimator and channel store H0, H1
// ------------------------------------------------------------------

module chest
  import pampero_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        h_p0_clock_next,
  input  logic        h_p1_clock_next,

  input  logic        est_start,
  input  logic        work_abort,
  input  logic [2:0]  user_slot,
  input  logic [3:0]  user_hyp,
  output logic        est_done,

  output logic        est_rd_valid,
  output logic [10:0] est_rd_index0,
  output logic [10:0] est_rd_index1,
  input  logic [31:0] prd_data0,
  input  logic [31:0] prd_data1,

  input  logic        eq_h_rd_valid,
  input  logic [6:0]  eq_h_rd_sc0,
  input  logic [6:0]  eq_h_rd_sc1,
  input  logic        rc_h_rd_valid,
  input  logic [6:0]  rc_h_rd_sc0,
  input  logic [6:0]  rc_h_rd_sc1,
  output logic [31:0] h_rd_data0,
  output logic [31:0] h_rd_data1
);

  // ==================================================================
  // Schedule
  // ==================================================================

  // Pilots 2m and 2m + 1 are read together at tick 2m. Pilot p reaches
  // the raw stage at tick p + 3, and H[2p] and H[2p + 1] are written at
  // tick p + 15.
  localparam logic [6:0] READ_END    = 7'd55;
  localparam logic [6:0] RAW_TICK    = 7'd3;
  localparam logic [6:0] FIRST_TICK  = 7'd6;
  localparam logic [6:0] TAIL_TICK   = 7'd62;
  localparam logic [6:0] HOLD_TICK   = 7'd66;
  localparam logic [6:0] INTERP_TICK = 7'd12;
  localparam logic [6:0] WRITE_TICK  = 7'd15;
  localparam logic [6:0] LAST_TICK   = 7'd70;

  localparam logic [10:0] EVEN_PILOT_RE = 11'd112;
  localparam logic [10:0] ODD_PILOT_RE  = 11'd674;

  logic       running;
  logic [6:0] tick;
  logic       est_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick    <= '0;
    end else if (work_abort) begin
      running <= 1'b0;
    end else if (est_start) begin
      running <= 1'b1;
      tick    <= '0;
    end else if (running) begin
      tick <= tick + 7'd1;
      if (tick == LAST_TICK) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_done <= 1'b0;
    end else begin
      est_done <= running & ~work_abort & (tick == LAST_TICK);
    end
  end

  clk_gate u_est_gate (
    .clk     (clk),
    .en      (est_start | running),
    .test_en (test_mode),
    .gclk    (est_clk)
  );

  // ==================================================================
  // Pilot reads
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_valid <= 1'b0;
    end else if (work_abort) begin
      est_rd_valid <= 1'b0;
    end else if (est_start) begin
      est_rd_valid <= 1'b1;
    end else begin
      est_rd_valid <= running & tick[0] & (tick < READ_END);
    end
  end

  logic [3:0] hyp;
  logic [8:0] write_addr;

  always_ff @(posedge est_clk) begin
    if (est_start) begin
      est_rd_index0 <= EVEN_PILOT_RE;
      est_rd_index1 <= ODD_PILOT_RE;
    end else if (est_rd_valid) begin
      est_rd_index0 <= est_rd_index0 + 11'd4;
      est_rd_index1 <= est_rd_index1 + 11'd4;
    end
  end

  // Pair data come in on even ticks. pilot_b holds the odd pilot for
  // one cycle, so the raw stage always takes pilot_a.
  logic [31:0] pilot_a;
  logic [31:0] pilot_b;

  always_ff @(posedge est_clk) begin
    pilot_b <= prd_data1;
    pilot_a <= tick[0] ? pilot_b : prd_data0;
  end

  // ==================================================================
  // Raw estimate and de-rotation
  // ==================================================================

  logic [5:0]         raw_pilot;
  logic [1:0]         raw_q;
  logic               re_sign;
  logic               im_sign;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;
  logic signed [17:0] raw_re_sum;
  logic signed [17:0] raw_im_sum;
  logic [5:0]         derot_phase;
  logic signed [16:0] raw_re;
  logic signed [16:0] raw_im;
  logic signed [11:0] derot_re;
  logic signed [11:0] derot_im;

  assign raw_pilot = 6'(tick - RAW_TICK);
  assign raw_q     = drs_q(raw_pilot);
  assign re_sign   = raw_q[0] ^ raw_q[1];
  assign im_sign   = raw_q[1];
  assign y_re      = 18'($signed(pilot_a[31:16]));
  assign y_im      = 18'($signed(pilot_a[15:0]));

  // R = y conj(d) / 2 with d = (+-1, +-1)
  assign raw_re_sum = (re_sign ? -y_re : y_re) + (im_sign ? -y_im : y_im);
  assign raw_im_sum = (re_sign ? -y_im : y_im) - (im_sign ? -y_re : y_re);

  assign derot_phase = {5'(raw_pilot[4:0] * hyp), 1'b0};

  always_ff @(posedge est_clk) begin
    raw_re   <= 17'(raw_re_sum >>> 1);
    raw_im   <= 17'(raw_im_sum >>> 1);
    derot_re <= t64_re(derot_phase);
    derot_im <= t64_im(derot_phase);
  end

  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;

  cmul_pipe #(
    .A_WIDTH (17),
    .B_WIDTH (12),
    .CONJ    (1'b0),
    .SHIFT   (11),
    .P_WIDTH (16)
  ) u_derotate (
    .clk  (est_clk),
    .a_re (raw_re),
    .a_im (raw_im),
    .b_re (derot_re),
    .b_im (derot_im),
    .p_re (pilot_re),
    .p_im (pilot_im)
  );

  // ==================================================================
  // Smoother
  // ==================================================================

  // The sum over pilots p - 4 to p + 3 is kept as a running total. The
  // first pilot fills the window eight times over, which gives the clamp
  // at pilot 0. Three repeats of pilot 55 give the clamp at the top, and
  // the total then holds S[55] for the last interpolation.
  logic               smooth_first;
  logic               smooth_tail;
  logic               acc_first;
  logic signed [15:0] window_re [8];
  logic signed [15:0] window_im [8];
  logic signed [15:0] entry_re;
  logic signed [15:0] entry_im;
  logic signed [18:0] delta_re;
  logic signed [18:0] delta_im;
  logic signed [18:0] acc_re;
  logic signed [18:0] acc_im;

  assign smooth_first = (tick == FIRST_TICK);
  assign smooth_tail  = (tick >= TAIL_TICK);
  assign entry_re     = smooth_tail ? window_re[0] : pilot_re;
  assign entry_im     = smooth_tail ? window_im[0] : pilot_im;

  always_ff @(posedge est_clk) begin
    if (smooth_first) begin
      for (int k = 0; k < 8; k++) begin
        window_re[k] <= pilot_re;
        window_im[k] <= pilot_im;
      end
      delta_re <= 19'(pilot_re) <<< 3;
      delta_im <= 19'(pilot_im) <<< 3;
    end else begin
      window_re[0] <= entry_re;
      window_im[0] <= entry_im;
      for (int k = 1; k < 8; k++) begin
        window_re[k] <= window_re[k-1];
        window_im[k] <= window_im[k-1];
      end
      delta_re <= 19'(entry_re) - 19'(window_re[7]);
      delta_im <= 19'(entry_im) - 19'(window_im[7]);
    end
    acc_first <= smooth_first;
  end

  always_ff @(posedge est_clk) begin
    if (tick != HOLD_TICK) begin
      acc_re <= acc_first ? delta_re : acc_re + delta_re;
      acc_im <= acc_first ? delta_im : acc_im + delta_im;
    end
  end

  // ==================================================================
  // Interpolation and re-rotation
  // ==================================================================

  logic signed [15:0] smooth_re;
  logic signed [15:0] smooth_im;
  logic signed [15:0] prev_re;
  logic signed [15:0] prev_im;
  logic signed [16:0] mid_re;
  logic signed [16:0] mid_im;
  logic signed [15:0] even_re;
  logic signed [15:0] even_im;
  logic signed [15:0] odd_re;
  logic signed [15:0] odd_im;
  logic [4:0]         interp_pilot;
  logic [5:0]         even_phase;
  logic [5:0]         odd_phase;
  logic signed [11:0] even_tw_re;
  logic signed [11:0] even_tw_im;
  logic signed [11:0] odd_tw_re;
  logic signed [11:0] odd_tw_im;

  assign smooth_re    = acc_re[18:3];
  assign smooth_im    = acc_im[18:3];
  assign mid_re       = 17'(prev_re) + 17'(smooth_re);
  assign mid_im       = 17'(prev_im) + 17'(smooth_im);
  assign interp_pilot = 5'(tick - INTERP_TICK);
  assign even_phase   = {5'(interp_pilot * hyp), 1'b0};
  assign odd_phase    = even_phase + 6'(hyp);

  always_ff @(posedge est_clk) begin
    prev_re    <= smooth_re;
    prev_im    <= smooth_im;
    even_re    <= prev_re;
    even_im    <= prev_im;
    odd_re     <= 16'(mid_re >>> 1);
    odd_im     <= 16'(mid_im >>> 1);
    even_tw_re <= t64_re(even_phase);
    even_tw_im <= t64_im(even_phase);
    odd_tw_re  <= t64_re(odd_phase);
    odd_tw_im  <= t64_im(odd_phase);
  end

  logic signed [15:0] h_even_re;
  logic signed [15:0] h_even_im;
  logic signed [15:0] h_odd_re;
  logic signed [15:0] h_odd_im;

  cmul_pipe #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .CONJ    (1'b1),
    .SHIFT   (11),
    .P_WIDTH (16)
  ) u_rotate_even (
    .clk  (est_clk),
    .a_re (even_re),
    .a_im (even_im),
    .b_re (even_tw_re),
    .b_im (even_tw_im),
    .p_re (h_even_re),
    .p_im (h_even_im)
  );

  cmul_pipe #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .CONJ    (1'b1),
    .SHIFT   (11),
    .P_WIDTH (16)
  ) u_rotate_odd (
    .clk  (est_clk),
    .a_re (odd_re),
    .a_im (odd_im),
    .b_re (odd_tw_re),
    .b_im (odd_tw_im),
    .p_re (h_odd_re),
    .p_im (h_odd_im)
  );

  // ==================================================================
  // Estimate writes
  // ==================================================================

  logic       h_write;
  logic [8:0] slot_base;

  assign h_write   = running & (tick >= WRITE_TICK);
  assign slot_base = 9'(user_slot) * 9'd56;

  always_ff @(posedge est_clk) begin
    if (est_start) begin
      hyp        <= user_hyp;
      write_addr <= slot_base;
    end else if (h_write) begin
      write_addr <= write_addr + 9'd1;
    end
  end

  // ==================================================================
  // Channel reads
  // ==================================================================

  // Even subcarriers live in H0 and odd ones in H1. Two subcarriers of
  // one macro are read over its ports 1 and 0.
  logic       h_rd_any;
  logic [6:0] h_rd_sc0;
  logic [6:0] h_rd_sc1;
  logic       same_macro;
  logic [8:0] word0;
  logic [8:0] word1;

  assign h_rd_any   = eq_h_rd_valid | rc_h_rd_valid;
  assign h_rd_sc0   = eq_h_rd_valid ? eq_h_rd_sc0 : rc_h_rd_sc0;
  assign h_rd_sc1   = eq_h_rd_valid ? eq_h_rd_sc1 : rc_h_rd_sc1;
  assign same_macro = (h_rd_sc0[0] == h_rd_sc1[0]);
  assign word0      = slot_base + 9'(h_rd_sc0[6:1]);
  assign word1      = slot_base + 9'(h_rd_sc1[6:1]);

  logic        h0_p0_csb;
  logic        h0_p0_web;
  logic [8:0]  h0_p0_addr;
  logic        h0_p1_csb;
  logic [8:0]  h0_p1_addr;
  logic        h1_p0_csb;
  logic        h1_p0_web;
  logic [8:0]  h1_p0_addr;
  logic        h1_p1_csb;
  logic [8:0]  h1_p1_addr;
  logic [31:0] h0_p0_dout;
  logic [31:0] h0_p1_dout;
  logic [31:0] h1_p0_dout;
  logic [31:0] h1_p1_dout;

  assign h0_p0_csb  = ~(h_write | (h_rd_any & same_macro & ~h_rd_sc0[0]));
  assign h0_p0_web  = ~h_write;
  assign h0_p0_addr = h_write ? write_addr : word1;
  assign h0_p1_csb  = ~(h_rd_any & ~(h_rd_sc0[0] & h_rd_sc1[0]));
  assign h0_p1_addr = h_rd_sc0[0] ? word1 : word0;

  assign h1_p0_csb  = ~(h_write | (h_rd_any & same_macro & h_rd_sc0[0]));
  assign h1_p0_web  = ~h_write;
  assign h1_p0_addr = h_write ? write_addr : word1;
  assign h1_p1_csb  = ~(h_rd_any & (h_rd_sc0[0] | h_rd_sc1[0]));
  assign h1_p1_addr = h_rd_sc0[0] ? word0 : word1;

  // port clock enables, shared by H0 and H1
  logic h_p0_clock_en;
  logic h_p1_clock_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_p0_clock_en <= 1'b0;
      h_p1_clock_en <= 1'b0;
    end else begin
      h_p0_clock_en <= h_p0_clock_next;
      h_p1_clock_en <= h_p1_clock_next;
    end
  end

  sram_512x32 u_h0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_mode),
    .p0_clock_en (h_p0_clock_en),
    .p1_clock_en (h_p1_clock_en),
    .p0_csb   (h0_p0_csb),
    .p0_web   (h0_p0_web),
    .p0_wmask (4'hf),
    .p0_addr  (h0_p0_addr),
    .p0_din   ({h_even_re, h_even_im}),
    .p0_dout  (h0_p0_dout),
    .p1_csb   (h0_p1_csb),
    .p1_addr  (h0_p1_addr),
    .p1_dout  (h0_p1_dout)
  );

  sram_512x32 u_h1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_mode),
    .p0_clock_en (h_p0_clock_en),
    .p1_clock_en (h_p1_clock_en),
    .p0_csb   (h1_p0_csb),
    .p0_web   (h1_p0_web),
    .p0_wmask (4'hf),
    .p0_addr  (h1_p0_addr),
    .p0_din   ({h_odd_re, h_odd_im}),
    .p0_dout  (h1_p0_dout),
    .p1_csb   (h1_p1_csb),
    .p1_addr  (h1_p1_addr),
    .p1_dout  (h1_p1_dout)
  );

  // Raw capture of all four ports, then the select
  logic        h_rd_pending;
  logic        capture_clk;
  logic [31:0] h0_p0_data;
  logic [31:0] h0_p1_data;
  logic [31:0] h1_p0_data;
  logic [31:0] h1_p1_data;
  logic [1:0]  odd_first;
  logic [1:0]  same_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_rd_pending <= 1'b0;
    end else begin
      h_rd_pending <= h_rd_any;
    end
  end

  clk_gate u_capture_gate (
    .clk     (clk),
    .en      (h_rd_pending),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    h0_p0_data <= h0_p0_dout;
    h0_p1_data <= h0_p1_dout;
    h1_p0_data <= h1_p0_dout;
    h1_p1_data <= h1_p1_dout;
  end

  always_ff @(posedge clk) begin
    odd_first <= {odd_first[0], h_rd_sc0[0]};
    same_pair <= {same_pair[0], same_macro};
  end

  always_comb begin
    h_rd_data0 = odd_first[1] ? h1_p1_data : h0_p1_data;
    case ({same_pair[1], odd_first[1]})
      2'b00:   h_rd_data1 = h1_p1_data;
      2'b01:   h_rd_data1 = h0_p1_data;
      2'b10:   h_rd_data1 = h0_p0_data;
      default: h_rd_data1 = h1_p0_data;
    endcase
  end

  // ==================================================================
  // Checks
  // ==================================================================

  // The reset only disables these checks, so the lint rule on mixed
  // reset use is waived here.
  /* verilator lint_off SYNCASYNCNET */
  a_one_reader : assert property (@(posedge clk) disable iff (!rst_n)
    !(eq_h_rd_valid & rc_h_rd_valid));

  a_no_read_while_estimating : assert property (@(posedge clk) disable iff (!rst_n)
    !(h_rd_any & running));
  /* verilator lint_on SYNCASYNCNET */

endmodule
