// ------------------------------------------------------------------
// sic_ctrl.sv
// Window manager, iteration sequencer and reports
// ------------------------------------------------------------------

module sic_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic [3:0]  cfg_max_users,
  input  logic [1:0]  cfg_mod,
  input  logic [1:0]  cfg_rv,
  input  logic [11:0] cfg_k,
  input  logic [30:0] cfg_cinit,
  input  logic [31:0] cfg_threshold,
  input  logic [4:0]  cfg_llr_shift,

  input  logic        win_accepted,
  input  logic        win_accepted_id,
  output logic        cancel_window,
  output logic [3:0]  window_number,

  output logic [2:0]  user_slot,
  output logic [3:0]  user_hyp,
  output logic [1:0]  cur_mod,
  output logic [1:0]  cur_rv,
  output logic [11:0] cur_k,
  output logic [30:0] cur_cinit,
  output logic [31:0] cur_threshold,
  output logic [4:0]  cur_llr_shift,

  output logic        work_abort,
  output logic        det_start,
  input  logic        det_done,
  input  logic        det_found,
  input  logic [3:0]  det_hyp,
  input  logic [31:0] det_peak,
  output logic        est_start,
  input  logic        est_done,
  output logic        eq_start,
  output logic        stream_start,
  output logic        stream_abort,
  input  logic        stream_done,
  input  logic [7:0]  stream_tag,
  input  logic        stream_hold,
  input  logic        pl_done,
  input  logic        pl_crc_ok,
  input  logic        pl_timeout,
  output logic        prepass_start,
  input  logic        prepass_done,
  output logic        pass_start,
  input  logic        pass_sym0_issued,
  input  logic        pass_done,
  input  logic [31:0] pass_energy,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  output logic        rpt_last,

  output logic        stat_cancelling,
  output logic        cnt_users,
  output logic        cnt_crc_fail,
  output logic        cnt_timeout,

  output logic [1:0]  res_p0_clock_next,
  output logic [1:0]  res_p1_clock_next,
  output logic        h_p0_clock_next,
  output logic        h_p1_clock_next,
  output logic        p_p0_clock_next,
  output logic        p_p1_clock_next,
  output logic        update_clock_next,
  output logic        report_clock_next
);

  typedef enum logic [3:0] {
    IDLE,
    DETECT,
    ESTIMATE,
    STREAM,
    EXCHANGE,
    PREPASS,
    PASS,
    USER_REPORT,
    WINDOW_REPORT
  } state_t;

  localparam logic [2:0] CAUSE_NO_USER   = 3'd0;
  localparam logic [2:0] CAUSE_MAX_USERS = 3'd1;
  localparam logic [2:0] CAUSE_CRC       = 3'd2;
  localparam logic [2:0] CAUSE_TIMEOUT   = 3'd3;
  localparam logic [2:0] CAUSE_DEADLINE  = 3'd4;

  state_t      state;

  // ==================================================================
  // Window manager
  // ==================================================================

  logic [7:0]  accepted_count;
  logic        pending;
  logic        pending_window;
  logic [7:0]  pending_number;
  logic [7:0]  number;
  logic [3:0]  max_users;
  logic        start;
  logic        deadline;
  logic        ending;
  logic        stop;
  logic [2:0]  end_cause;

  // A window accepted in the start cycle would refill the banks being
  // started, so the start waits and the newer window replaces the pending one.
  assign start = (state == IDLE) & pending & ~win_accepted;

  assign deadline = win_accepted & (state != IDLE) & ~ending;
  assign stop     = ending | deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= 8'd0;
      pending        <= 1'b0;
    end else if (win_accepted) begin
      accepted_count <= accepted_count + 8'd1;
      pending        <= cfg_enable;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_accepted) begin
      pending_window <= win_accepted_id;
      pending_number <= accepted_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_window <= 1'b0;
    end else if (start) begin
      cancel_window <= pending_window;
    end
  end

  // Register copies for the window
  always_ff @(posedge clk) begin
    if (start) begin
      number        <= pending_number;
      cur_mod       <= cfg_mod;
      cur_rv        <= cfg_rv;
      cur_k         <= cfg_k;
      cur_cinit     <= cfg_cinit;
      cur_threshold <= cfg_threshold;
      cur_llr_shift <= cfg_llr_shift;
      max_users     <= ((cfg_max_users == 4'd0) | (cfg_max_users > 4'd8)) ? 4'd8 : cfg_max_users;
    end
  end

  assign window_number = number[3:0];

  // ==================================================================
  // End of the window
  // ==================================================================

  logic [3:0]  users;
  logic        det_ready;
  logic        take_user;
  logic        no_user;
  logic        crc_failed;
  logic        timed_out;
  logic        last_user;
  logic        end_event;
  logic [2:0]  event_cause;

  assign take_user  = (state == DETECT) & det_ready & det_found & ~deadline;
  assign no_user    = (state == DETECT) & det_ready & ~det_found;
  assign crc_failed = (state == EXCHANGE) & pl_done & ~pl_crc_ok;
  assign timed_out  = (state == EXCHANGE) & ~pl_done & pl_timeout;
  assign last_user  = (state == PASS) & pass_done & (users == max_users);
  assign end_event  = no_user | crc_failed | timed_out | last_user;

  always_comb begin
    if (no_user) begin
      event_cause = CAUSE_NO_USER;
    end else if (crc_failed) begin
      event_cause = CAUSE_CRC;
    end else if (timed_out) begin
      event_cause = CAUSE_TIMEOUT;
    end else begin
      event_cause = CAUSE_MAX_USERS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else if (start) begin
      ending <= 1'b0;
    end else if (deadline | end_event) begin
      ending <= 1'b1;
    end
  end

  // The deadline takes the cause even when another end falls in its cycle
  always_ff @(posedge clk) begin
    if (~ending & (deadline | end_event)) begin
      end_cause <= deadline ? CAUSE_DEADLINE : event_cause;
    end
  end

  // ==================================================================
  // Detection results
  // ==================================================================

  logic [31:0] last_peak;
  logic        overlap_start;

  assign overlap_start = (state == PASS) & pass_sym0_issued & (users != max_users) & ~deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else if (start | overlap_start) begin
      det_ready <= 1'b0;
    end else if (det_done) begin
      det_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_peak <= 32'd0;
    end else if (det_done) begin
      last_peak <= det_peak;
    end
  end

  // ==================================================================
  // User context
  // ==================================================================

  logic [31:0] user_peak;
  logic [31:0] user_energy;
  logic        flag_stream;
  logic        flag_crc;
  logic        flag_timeout;
  logic        flag_recon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      users <= 4'd0;
    end else if (start) begin
      users <= 4'd0;
    end else if (take_user) begin
      users <= users + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_user) begin
      user_slot <= users[2:0];
      user_hyp  <= det_hyp;
      user_peak <= det_peak;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      user_energy <= pass_energy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_stream  <= 1'b0;
      flag_crc     <= 1'b0;
      flag_timeout <= 1'b0;
      flag_recon   <= 1'b0;
    end else if (take_user) begin
      flag_stream  <= 1'b0;
      flag_crc     <= 1'b0;
      flag_timeout <= 1'b0;
      flag_recon   <= 1'b0;
    end else begin
      if (stream_start) begin
        flag_stream <= 1'b1;
      end
      if ((state == EXCHANGE) & pl_done) begin
        flag_crc <= pl_crc_ok;
      end
      if (timed_out) begin
        flag_timeout <= 1'b1;
      end
      if ((state == PASS) & pass_done & ~deadline) begin
        flag_recon <= 1'b1;
      end
    end
  end

  // ==================================================================
  // Iteration sequence
  // ==================================================================

  logic [1:0]  word;
  state_t      state_next;
  logic        estimated;
  logic        est_ready;
  logic        stream_go;

  // After a core reset the estimate waits while fec_link holds the stream
  assign est_ready = est_done | estimated;
  assign stream_go = (state == ESTIMATE) & ~deadline & est_ready & ~stream_hold;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = DETECT;
        end
      end

      DETECT: begin
        if (deadline | no_user) begin
          state_next = WINDOW_REPORT;
        end else if (take_user) begin
          state_next = ESTIMATE;
        end
      end

      ESTIMATE: begin
        if (deadline) begin
          state_next = USER_REPORT;
        end else if (est_ready & ~stream_hold) begin
          state_next = STREAM;
        end
      end

      // A stream_done in the deadline cycle leaves the exchange in flight
      STREAM: begin
        if (stream_done) begin
          state_next = EXCHANGE;
        end else if (deadline) begin
          state_next = USER_REPORT;
        end
      end

      EXCHANGE: begin
        if (pl_done & pl_crc_ok & ~stop) begin
          state_next = PREPASS;
        end else if (pl_done | pl_timeout) begin
          state_next = USER_REPORT;
        end
      end

      PREPASS: begin
        if (deadline) begin
          state_next = USER_REPORT;
        end else if (prepass_done) begin
          state_next = PASS;
        end
      end

      PASS: begin
        if (deadline | pass_done) begin
          state_next = USER_REPORT;
        end
      end

      USER_REPORT: begin
        if (rpt_ready & rpt_last) begin
          state_next = stop ? WINDOW_REPORT : DETECT;
        end
      end

      default: begin
        if (rpt_ready & rpt_last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimated <= 1'b0;
    end else begin
      estimated <= (state_next == ESTIMATE) & est_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      work_abort    <= 1'b0;
      det_start     <= 1'b0;
      est_start     <= 1'b0;
      stream_start  <= 1'b0;
      stream_abort  <= 1'b0;
      prepass_start <= 1'b0;
      pass_start    <= 1'b0;
      cnt_users     <= 1'b0;
      cnt_crc_fail  <= 1'b0;
      cnt_timeout   <= 1'b0;
    end else begin
      state         <= state_next;
      work_abort    <= deadline;
      det_start     <= start | overlap_start;
      est_start     <= take_user;
      stream_start  <= stream_go;
      stream_abort  <= (state == STREAM) & ~stream_done & deadline;
      prepass_start <= (state == EXCHANGE) & pl_done & pl_crc_ok & ~stop;
      pass_start    <= (state == PREPASS) & ~deadline & prepass_done;
      cnt_users     <= (state == PASS) & ~deadline & pass_done;
      cnt_crc_fail  <= crc_failed;
      cnt_timeout   <= timed_out;
    end
  end

  // ==================================================================
  // Macro clock phases
  // ==================================================================

  // Each macro port's clock runs through the phases whose units use that
  // port and TAIL edges longer. The tail covers accesses that a unit's
  // pipeline issues after the controller has moved on, and gives each
  // port at least one edge with its select high before its clock stops.
  // The outputs are the next values, registered beside the macros.
  localparam logic [2:0] TAIL = 3'd4;
  localparam int         PHASES = 8;

  logic       det_busy;
  logic       det_busy_next;
  logic       cancel_next;
  logic [PHASES-1:0] phase_next;
  logic [2:0]        phase_tail [PHASES];

  assign det_busy_next = start | overlap_start | (det_busy & ~det_done & ~work_abort);
  assign cancel_next   = start ? pending_window : cancel_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_busy <= 1'b0;
    end else begin
      det_busy <= det_busy_next;
    end
  end

  // residual port 1, residual port 0, H port 0, H port 1, P port 0 for
  // the re-encoder (the payload link opens it for its own writes), P
  // port 1, the residual update stage, and the report FIFO's words
  assign phase_next[0] = det_busy_next | (state_next inside {ESTIMATE, STREAM, PASS});
  assign phase_next[1] = state_next inside {PREPASS, PASS};
  assign phase_next[2] = state_next inside {ESTIMATE, STREAM};
  assign phase_next[3] = state_next inside {STREAM, PASS};
  assign phase_next[4] = state_next == PREPASS;
  assign phase_next[5] = state_next inside {PREPASS, PASS};
  assign phase_next[6] = det_busy_next | (state_next == PASS);
  assign phase_next[7] = state_next inside {USER_REPORT, WINDOW_REPORT};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        phase_tail[phase] <= 3'd0;
      end
    end else begin
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase_next[phase]) begin
          phase_tail[phase] <= TAIL;
        end else if (phase_tail[phase] != 3'd0) begin
          phase_tail[phase] <= phase_tail[phase] - 3'd1;
        end
      end
    end
  end

  logic [PHASES-1:0] clock_next;

  always_comb begin
    for (int phase = 0; phase < PHASES; phase++) begin
      clock_next[phase] = phase_next[phase] | (phase_tail[phase] > 3'd1);
    end
  end

  assign res_p1_clock_next = {cancel_next, ~cancel_next} & {2{clock_next[0]}};
  assign res_p0_clock_next = {cancel_next, ~cancel_next} & {2{clock_next[1]}};
  assign h_p0_clock_next   = clock_next[2];
  assign h_p1_clock_next   = clock_next[3];
  assign p_p0_clock_next   = clock_next[4];
  assign p_p1_clock_next   = clock_next[5];
  assign update_clock_next = clock_next[6];
  assign report_clock_next = clock_next[7];

  assign eq_start        = stream_start;
  assign stat_cancelling = (state != IDLE);

  // ==================================================================
  // Reports
  // ==================================================================

  logic [31:0] user_word0;
  logic [31:0] window_word0;
  logic [7:0]  report_tag;
  logic        user_report;

  assign user_report = (state == USER_REPORT);
  assign report_tag  = flag_stream ? stream_tag : 8'd0;

  assign user_word0   = {4'd1, number, user_slot, user_hyp, flag_crc, flag_timeout, flag_recon, 2'b00, report_tag};
  assign window_word0 = {4'd2, number, users, end_cause, 13'd0};

  assign rpt_valid = user_report | (state == WINDOW_REPORT);
  assign rpt_last  = user_report ? (word == 2'd2) : (word == 2'd1);

  always_comb begin
    case (word)
      2'd0:    rpt_data = user_report ? user_word0 : window_word0;
      2'd1:    rpt_data = user_report ? user_peak : last_peak;
      default: rpt_data = flag_recon ? user_energy : 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 2'd0;
    end else if (rpt_valid & rpt_ready) begin
      word <= rpt_last ? 2'd0 : word + 2'd1;
    end
  end

  // ==================================================================
  // Checks
  // ==================================================================

  /* verilator lint_off SYNCASYNCNET */
  a_slot_in_range : assert property (@(posedge clk) disable iff (!rst_n) !take_user || (users < 4'd8));
  /* verilator lint_on SYNCASYNCNET */

endmodule
