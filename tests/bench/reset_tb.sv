// ----------------------------------------------------------------
// reset_tb.sv
// Port behaviour around core and MAC resets
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

  // ==============================================================
  // Constants
  // ==============================================================

  localparam int RES       = 1120;
  localparam int USERS     = 8;
  localparam int MAX_BEATS = 520;
  localparam int MAX_WORDS = 128;
  localparam int PARAMS    = 96;
  localparam int REPORTS   = 3 * USERS + 2;

  localparam bit [15:0] A_CTRL           = 16'h0004;
  localparam bit [15:0] A_STATUS         = 16'h0008;
  localparam bit [15:0] A_FMT_MOD        = 16'h0010;
  localparam bit [15:0] A_FMT_K          = 16'h0014;
  localparam bit [15:0] A_FMT_CINIT      = 16'h001C;
  localparam bit [15:0] A_DET_THRESHOLD  = 16'h0020;
  localparam bit [15:0] A_LLR_SHIFT      = 16'h0024;
  localparam bit [15:0] A_CNT_WIN_OK     = 16'h0030;
  localparam bit [15:0] A_CNT_RPT_LOST   = 16'h0038;
  localparam bit [15:0] A_CNT_TIMEOUT    = 16'h003C;
  localparam bit [15:0] A_CNT_CRC_FAIL   = 16'h0040;
  localparam bit [15:0] A_CNT_USERS      = 16'h0044;
  localparam bit [15:0] A_CNT_PL_DISCARD = 16'h0048;

  localparam bit [47:0] ABORT         = 48'h8208_2082_0820;
  localparam real       DRIVE_NS      = 1.0;
  localparam real       SAMPLE_NS     = 0.02;
  localparam int        PAYLOAD_DELAY = 40;
  localparam int        WINDOW_LIMIT  = 8000;

  // Parameter words of a case
  localparam int P_MOD       = 0;
  localparam int P_RV        = 1;
  localparam int P_K         = 2;
  localparam int P_CINIT     = 3;
  localparam int P_THRESHOLD = 4;
  localparam int P_SHIFT     = 5;
  localparam int P_MAX_USERS = 6;
  localparam int P_BEATS     = 11;
  localparam int P_WORDS     = 12;
  localparam int P_USERS     = 16;
  localparam int P_FLAGS     = 32;

  // ==============================================================
  // Ports
  // ==============================================================

  logic        clk_core;
  logic        clk_fe;
  logic        clk_mac;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        rst_mac_n;

  logic        fe_valid;
  logic [31:0] fe_data;
  logic        fe_last;
  wire         fe_ready;

  wire         fec_llr_valid;
  wire  [47:0] fec_llr_data;
  wire         fec_llr_last;
  logic        fec_llr_ready;

  logic        fec_pl_valid;
  logic [31:0] fec_pl_data;
  logic        fec_pl_last;
  logic        fec_pl_crc_ok;
  wire         fec_pl_ready;

  wire         mac_rpt_valid;
  wire  [31:0] mac_rpt_data;
  wire         mac_rpt_last;
  logic        mac_rpt_ready;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  pampero_sic dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .clk_mac       (clk_mac),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .rst_mac_n     (rst_mac_n),
    .fe_valid      (fe_valid),
    .fe_data       (fe_data),
    .fe_last       (fe_last),
    .fe_ready      (fe_ready),
    .fec_llr_valid (fec_llr_valid),
    .fec_llr_data  (fec_llr_data),
    .fec_llr_last  (fec_llr_last),
    .fec_llr_ready (fec_llr_ready),
    .fec_pl_valid  (fec_pl_valid),
    .fec_pl_data   (fec_pl_data),
    .fec_pl_last   (fec_pl_last),
    .fec_pl_crc_ok (fec_pl_crc_ok),
    .fec_pl_ready  (fec_pl_ready),
    .mac_rpt_valid (mac_rpt_valid),
    .mac_rpt_data  (mac_rpt_data),
    .mac_rpt_last  (mac_rpt_last),
    .mac_rpt_ready (mac_rpt_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==============================================================
  // Run state and failure reporting
  // ==============================================================

  string  test_name;
  string  cases_dir;
  string  step;
  int     fail_count;
  real    core_period_ns;
  real    fe_period_ns;
  real    mac_period_ns;
  longint edge_count;
  real    core_edge_at;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL: %s (at %0.1f ns, clk_core edge %0d)", message, $realtime, edge_count);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in %s", fail_count, test_name);
    $finish;
  endtask

  // ==============================================================
  // Clocks
  // ==============================================================

  initial begin
    core_period_ns = 13.333;
    fe_period_ns   = 36.169;
    mac_period_ns  = 20.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    #(3.1);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fe = 1'b0;
    #(7.9);
    forever #(fe_period_ns / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    clk_mac = 1'b0;
    #(1.3);
    forever #(mac_period_ns / 2.0) clk_mac = ~clk_mac;
  end

  // ==============================================================
  // Case data
  // ==============================================================

  // Window 0 of a case, sent again for every window of a run
  bit [31:0] case_param  [PARAMS];
  bit [31:0] case_re     [RES];
  int        case_users;
  bit [47:0] case_header [USERS];
  bit [47:0] case_llr    [USERS][MAX_BEATS];
  bit [31:0] case_pl     [USERS][MAX_WORDS];
  bit [31:0] case_rpt    [REPORTS];
  bit [31:0] case_mask   [REPORTS];
  int        case_beats;
  int        case_words;

  bit [63:0] scratch[$];

  // A missing or short file fails the run
  function automatic void read_hex(input string path, input int lines);
    int        fd;
    bit [63:0] value;
    scratch.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    while ($fscanf(fd, "%h", value) == 1)
      scratch.push_back(value);
    $fclose(fd);
    if (scratch.size() != lines)
      fail($sformatf("%s holds %0d lines, expected %0d", path, scratch.size(), lines));
    while (scratch.size() < lines)
      scratch.push_back(64'h0);
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {cases_dir, "/", name, "/"};
    read_hex({base, "params.hex"}, PARAMS);
    foreach (case_param[i])
      case_param[i] = scratch[i][31:0];
    case_beats = int'(case_param[P_BEATS]);
    case_words = 2 * int'(case_param[P_WORDS]);
    case_users = int'(case_param[P_USERS]);
    if (case_beats > MAX_BEATS || case_words > MAX_WORDS || case_users > USERS)
      fail($sformatf("%s: %0d users, %0d LLR beats and %0d payload words exceed the tables", name,
                     case_users, case_beats, case_words));

    read_hex({base, "window0.hex"}, RES);
    for (int i = 0; i < RES; i++)
      case_re[i] = scratch[i][31:0];
    read_hex({base, "report_w0.hex"}, 3 * case_users + 2);
    for (int i = 0; i < 3 * case_users + 2; i++)
      case_rpt[i] = scratch[i][31:0];
    read_hex({base, "report_mask_w0.hex"}, 3 * case_users + 2);
    for (int i = 0; i < 3 * case_users + 2; i++)
      case_mask[i] = scratch[i][31:0];
    read_hex({base, "llr_header_w0.hex"}, case_users);
    for (int u = 0; u < case_users; u++)
      case_header[u] = scratch[u][47:0];
    for (int u = 0; u < case_users; u++) begin
      read_hex({base, $sformatf("llr_w0_u%0d.hex", u)}, case_beats);
      for (int i = 0; i < case_beats; i++)
        case_llr[u][i] = scratch[i][47:0];
      read_hex({base, $sformatf("payload_w0_u%0d.hex", u)}, case_words);
      for (int i = 0; i < case_words; i++)
        case_pl[u][i] = scratch[i][31:0];
    end
  endtask

  function automatic int flags_of(int u);
    return int'(case_param[P_FLAGS + u]);
  endfunction

  // ==============================================================
  // Register port
  // ==============================================================

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 32'h0;
    #(1.0);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      #(0.5);
      if (++waited > 4000) begin
        fail($sformatf("no reg_ack for access to 0x%04h", addr));
        break;
      end
    end
    #(2.0);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      #(0.5);
      if (++waited > 4000) begin
        fail($sformatf("reg_ack stuck high after access to 0x%04h", addr));
        break;
      end
    end
    #(1.5);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  task automatic check_reg(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                           input string name);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h (%s)", name, value, expected,
                     mask, step));
  endtask

  task automatic configure();
    reg_write(A_FMT_MOD, {26'h0, case_param[P_RV][1:0], 2'b00, case_param[P_MOD][1:0]});
    reg_write(A_FMT_K, case_param[P_K]);
    reg_write(A_FMT_CINIT, case_param[P_CINIT]);
    reg_write(A_DET_THRESHOLD, case_param[P_THRESHOLD]);
    reg_write(A_LLR_SHIFT, case_param[P_SHIFT]);
    reg_write(A_CTRL, {24'h0, case_param[P_MAX_USERS][3:0], 3'b000, 1'b1});
  endtask

  // ==============================================================
  // Front end
  // ==============================================================

  bit  fe_busy;
  bit  fe_holding;
  bit  fe_release;
  int  fe_index;
  real fe_last_taken_at;

  // Inputs change 1 ns after the rising edge, and fe_ready is sampled
  // 20 ps before the next one, so a fe_ready that falls with a reset
  // between the edges is seen as the block sees it
  task automatic fe_send(input int count, input bit hold_last);
    bit taken;
    fe_busy = 1'b1;
    @(posedge clk_fe);
    #(DRIVE_NS);
    for (int i = 0; i < count; i++) begin
      if (i == count - 1 && hold_last) begin
        fe_valid = 1'b0;
        fe_holding = 1'b1;
        wait (fe_release);
        fe_release = 1'b0;
        fe_holding = 1'b0;
        @(posedge clk_fe);
        #(DRIVE_NS);
      end
      fe_valid = 1'b1;
      fe_data = case_re[i % RES];
      fe_last = (i == count - 1);
      fe_index = i;
      do begin
        @(negedge clk_fe);
        #(fe_period_ns / 2.0 - SAMPLE_NS);
        taken = (fe_ready === 1'b1);
        @(posedge clk_fe);
        #(DRIVE_NS);
      end while (!taken);
      if (fe_last)
        fe_last_taken_at = $realtime - DRIVE_NS;
      fe_valid = 1'b0;
      fe_last = 1'b0;
    end
    fe_index = -1;
    fe_busy = 1'b0;
  endtask

  // ==============================================================
  // Core reset at the ports
  // ==============================================================

  // The core end leaves reset at the second clk_core edge after
  // rst_core_n rises, through its synchronizer, so fe_ready is checked
  // low at every clk_fe edge up to then
  bit  core_in_reset;
  int  core_resets;
  int  fe_edges_in_reset;
  real core_fall_at;
  real core_rise_at;

  always @(negedge clk_fe) begin
    #(fe_period_ns / 2.0 - SAMPLE_NS);
    if (core_in_reset) begin
      fe_edges_in_reset++;
      if (fe_ready !== 1'b0)
        fail($sformatf("fe_ready is %b at clk_fe edge %0d after rst_core_n fell, %0.2f ns after the fall (%s)",
                       fe_ready, fe_edges_in_reset, $realtime + SAMPLE_NS - core_fall_at, step));
    end
  end

  task automatic core_fall();
    rst_core_n = 1'b0;
    core_fall_at = $realtime;
    core_in_reset = 1'b1;
    fe_edges_in_reset = 0;
    core_resets++;
    core_reset_state();
  endtask

  task automatic core_rise();
    int resets;
    rst_core_n = 1'b1;
    core_rise_at = $realtime;
    resets = core_resets;
    fork
      begin
        repeat (2) @(posedge clk_core);
        if (core_resets == resets)
          core_in_reset = 1'b0;
      end
    join_none
  endtask

  // ==============================================================
  // FEC model
  // ==============================================================

  // Streams expected in order, by user and window number
  int        stream_u  [$];
  int        stream_wn [$];
  bit        expect_abort;
  bit        in_stream;
  int        beat_index;
  int        beat_errors;
  bit [7:0]  next_tag;
  bit [7:0]  stream_tag [256][USERS];

  typedef struct packed {
    int       u;
    bit [7:0] tag;
    longint   start;
  } packet_t;

  packet_t pl_queue[$];
  bit      pl_busy;
  int      payloads_done;
  longint  payload_end_edge;

  function automatic void stream_header(bit [47:0] beat, bit last);
    bit [47:0] expected;
    int        u;
    int        wn;
    if (stream_u.size() == 0) begin
      fail($sformatf("unexpected LLR header 0x%012h (%s)", beat, step));
      in_stream = !last;
      return;
    end
    u = stream_u[0];
    wn = stream_wn[0];
    expected = case_header[u];
    expected[47:40] = next_tag;
    expected[3:0] = wn[3:0];
    if (beat !== expected)
      fail($sformatf("LLR header of window %0d user %0d is 0x%012h, expected 0x%012h", wn, u, beat, expected));
    if (last)
      fail("LLR header carries fec_llr_last");
    stream_tag[wn][u] = beat[47:40];
    next_tag = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
    in_stream = 1'b1;
    beat_index = 0;
    beat_errors = 0;
  endfunction

  function automatic void stream_data(bit [47:0] beat, bit last);
    packet_t p;
    int      u;
    int      wn;
    u = stream_u[0];
    wn = stream_wn[0];
    if (beat == ABORT)
      fail($sformatf("abort beat ends the stream of window %0d user %0d", wn, u));
    else if (beat_index >= case_beats) begin
      if (beat_errors++ == 0)
        fail($sformatf("LLR stream of window %0d user %0d runs past %0d beats", wn, u, case_beats));
    end else if (beat !== case_llr[u][beat_index]) begin
      if (beat_errors++ < 3)
        fail($sformatf("LLR beat %0d of window %0d user %0d is 0x%012h, expected 0x%012h",
                       beat_index, wn, u, beat, case_llr[u][beat_index]));
    end
    beat_index++;
    if (!last)
      return;

    in_stream = 1'b0;
    if (beat_index != case_beats)
      fail($sformatf("LLR stream of window %0d user %0d ends after %0d beats, expected %0d",
                     wn, u, beat_index, case_beats));
    p.u = u;
    p.tag = stream_tag[wn][u];
    p.start = edge_count + PAYLOAD_DELAY;
    pl_queue.push_back(p);
    void'(stream_u.pop_front());
    void'(stream_wn.pop_front());
  endfunction

  always @(posedge clk_core) begin
    edge_count++;
    core_edge_at = $realtime;
    if (rst_core_n === 1'b1 && fec_llr_valid === 1'b1 && fec_llr_ready === 1'b1) begin
      if (expect_abort) begin
        if (fec_llr_data !== ABORT || fec_llr_last !== 1'b1)
          fail($sformatf("first LLR beat after a core reset is 0x%012h, not an abort beat (%s)",
                         fec_llr_data, step));
        expect_abort = 1'b0;
      end else if (!in_stream) begin
        stream_header(fec_llr_data, fec_llr_last);
      end else begin
        stream_data(fec_llr_data, fec_llr_last);
      end
    end
  end

  task automatic pl_beat(input bit [31:0] data, input bit last, input bit crc_ok);
    bit taken;
    fec_pl_valid = 1'b1;
    fec_pl_data = data;
    fec_pl_last = last;
    fec_pl_crc_ok = crc_ok;
    do begin
      @(negedge clk_core);
      taken = (fec_pl_ready === 1'b1);
      @(posedge clk_core);
      #(DRIVE_NS);
    end while (!taken);
  endtask

  task automatic send_packet(input packet_t p);
    pl_beat({p.tag, 24'h0}, 1'b0, (flags_of(p.u) & 1) != 0);
    for (int i = 0; i < case_words; i++)
      pl_beat(case_pl[p.u][i], i == case_words - 1, 1'b0);
    fec_pl_valid = 1'b0;
    fec_pl_last = 1'b0;
    payload_end_edge = edge_count;
    payloads_done++;
  endtask

  // The header of a packet due at edge N is driven after edge N - 1
  initial begin
    fec_pl_valid = 1'b0;
    fec_pl_data = 32'h0;
    fec_pl_last = 1'b0;
    fec_pl_crc_ok = 1'b0;
    pl_busy = 1'b0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      while (pl_queue.size() > 0 && pl_queue[0].start <= edge_count + 1) begin
        pl_busy = 1'b1;
        send_packet(pl_queue.pop_front());
        pl_busy = 1'b0;
      end
    end
  end

  // ==============================================================
  // MAC model
  // ==============================================================

  // Expected reports in order, with the user whose stream gives the tag
  // (-1 for a window report)
  typedef struct packed {
    bit [31:0] w0;
    bit [31:0] w1;
    bit [31:0] w2;
    bit [31:0] m0;
    bit [31:0] m1;
    bit [31:0] m2;
    int        len;
    int        wn;
    int        u;
  } report_t;

  report_t   exp_q[$];
  bit [31:0] mac_words [3];
  int        mac_count;
  int        reports_seen;
  int        users_reconstructed;
  int        window_number;
  longint    user_report_edge;
  int        last_words;
  real       last_word_at;

  // Ready policies: hold a window report back before its first word,
  // and stop a user or window report after its first word
  bit        hold_window;
  bit        cut_user;
  bit        cut_window;

  function automatic void expect_window();
    report_t r;
    int      wn;
    wn = window_number;
    window_number = (window_number + 1) % 256;
    for (int u = 0; u <= case_users; u++) begin
      r.len = (u < case_users) ? 3 : 2;
      r.w0 = case_rpt[3 * u];
      r.w1 = case_rpt[3 * u + 1];
      r.w2 = (r.len == 3) ? case_rpt[3 * u + 2] : 32'h0;
      r.m0 = case_mask[3 * u];
      r.m1 = case_mask[3 * u + 1];
      r.m2 = (r.len == 3) ? case_mask[3 * u + 2] : 32'h0;
      r.w0[27:20] = wn[7:0];
      r.wn = wn;
      r.u = (u < case_users) ? u : -1;
      exp_q.push_back(r);
      if (u < case_users) begin
        stream_u.push_back(u);
        stream_wn.push_back(wn);
      end
    end
  endfunction

  function automatic void check_report();
    report_t e;
    bit      ok;
    reports_seen++;
    if (exp_q.size() == 0) begin
      fail($sformatf("unexpected report %08h %08h (%s)", mac_words[0], mac_words[1], step));
      return;
    end
    e = exp_q.pop_front();
    ok = (mac_count == e.len);
    ok &= (mac_words[0] & e.m0) == (e.w0 & e.m0);
    ok &= (mac_words[1] & e.m1) == (e.w1 & e.m1);
    if (mac_count == 3)
      ok &= (mac_words[2] & e.m2) == (e.w2 & e.m2);
    if (e.u >= 0 && mac_words[0][7:0] !== stream_tag[e.wn][e.u])
      ok = 1'b0;
    if (!ok)
      fail($sformatf("report %08h %08h %08h (%0d words), expected %08h %08h %08h (%0d words) with tag %0d",
                     mac_words[0], mac_words[1], mac_words[2], mac_count, e.w0, e.w1, e.w2, e.len,
                     (e.u >= 0) ? stream_tag[e.wn][e.u] : 8'd0));
    if (e.u >= 0)
      users_reconstructed += int'(e.w0[10]);
  endfunction

  function automatic bit next_is_window_report();
    return exp_q.size() > 0 && exp_q[0].u < 0;
  endfunction

  always @(posedge clk_mac) begin
    if (rst_mac_n !== 1'b1) begin
      mac_count = 0;
    end else if (mac_rpt_valid === 1'b1 && mac_rpt_ready === 1'b1) begin
      if (mac_count == 0 && exp_q.size() > 0 && exp_q[0].u >= 0)
        user_report_edge = edge_count;
      if (mac_count < 3)
        mac_words[mac_count] = mac_rpt_data;
      mac_count++;
      if (mac_rpt_last === 1'b1) begin
        check_report();
        mac_count = 0;
        last_word_at = $realtime;
        last_words++;
      end else if (mac_count >= 3) begin
        fail("report longer than three words");
        mac_count = 0;
      end
    end
    mac_rpt_ready <= (rst_mac_n === 1'b1)
                     && !(hold_window && mac_count == 0 && next_is_window_report())
                     && !(mac_count > 0 && (next_is_window_report() ? cut_window : cut_user));
  end

  // ==============================================================
  // Resets and waits
  // ==============================================================

  // Expectations that a core reset ends
  function automatic void core_reset_state();
    exp_q.delete();
    stream_u.delete();
    stream_wn.delete();
    pl_queue.delete();
    in_stream = 1'b0;
    expect_abort = 1'b1;
    next_tag = 8'd1;
    window_number = 0;
    users_reconstructed = 0;
  endfunction

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_mac_n = 1'b0;
    #(173.0);
    rst_fe_n = 1'b1;
    #(41.0);
    rst_mac_n = 1'b1;
    #(27.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic mac_reset(input int cycles);
    @(posedge clk_mac);
    #(0.4 * mac_period_ns);
    rst_mac_n = 1'b0;
    repeat (cycles) @(posedge clk_mac);
    #(0.3 * mac_period_ns);
    rst_mac_n = 1'b1;
  endtask

  function automatic bit window_done();
    return exp_q.size() == 0 && stream_u.size() == 0 && !in_stream && pl_queue.size() == 0
           && !pl_busy && mac_count == 0;
  endfunction

  task automatic wait_done(input int limit);
    longint start;
    start = edge_count;
    while (!window_done()) begin
      @(posedge clk_core);
      if (edge_count - start > limit) begin
        fail($sformatf("%s: not done after %0d cycles, %0d reports and %0d LLR streams outstanding",
                       step, limit, exp_q.size(), stream_u.size()));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // The counters after one window accepted since the last core reset
  task automatic check_one_window();
    check_reg(A_CNT_WIN_OK, 1, 32'hFFFF_FFFF, "CNT_WIN_OK");
    check_reg(A_CNT_RPT_LOST, 0, 32'hFFFF_FFFF, "CNT_RPT_LOST");
    check_reg(A_CNT_TIMEOUT, 0, 32'hFFFF_FFFF, "CNT_TIMEOUT");
    check_reg(A_CNT_CRC_FAIL, 0, 32'hFFFF_FFFF, "CNT_CRC_FAIL");
    check_reg(A_CNT_USERS, users_reconstructed, 32'hFFFF_FFFF, "CNT_USERS");
    check_reg(A_CNT_PL_DISCARD, 0, 32'hFFFF_FFFF, "CNT_PL_DISCARD");
  endtask

  // ==============================================================
  // Runs
  // ==============================================================

  // rst_core_n falls while the front end offers the last REs of a window
  // at full rate, so that the edge that would take fe_last is the first,
  // second or third clk_fe edge after the fall. The held REs go on after
  // the reset, and their fe_last ends the discard. The next whole window
  // must be accepted, cancelled and reported.
  task automatic run_fe_last_in_reset();
    real phases [3];
    int  holds  [3];
    int  cases;
    phases = '{0.1, 0.5, 0.9};
    holds = '{2, 5, 8};
    load_case("single_bpsk_rv2");
    configure();
    cases = 0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      for (int p = 0; p < 3; p++) begin
        step = $sformatf("rst_core_n falling %0.2f of a clk_fe cycle after an edge, fe_last due at clk_fe edge %0d after the fall, held %0d clk_core cycles",
                         phases[p], edge_number, holds[(edge_number + p) % 3]);
        $display("edge %0d: %s", edge_count, step);

        // The window cut by the reset
        fork
          fe_send(RES, 1'b0);
        join_none
        wait (fe_index == RES - edge_number);
        #(phases[p] * fe_period_ns - DRIVE_NS);
        core_fall();
        repeat (holds[(edge_number + p) % 3]) @(posedge clk_core);
        #(0.4 * core_period_ns);
        core_rise();
        configure();
        wait (!fe_busy);
        $display("edge %0d: fe_last taken %0.1f ns after rst_core_n rose", edge_count,
                 fe_last_taken_at - core_rise_at);

        // The next window, whole
        expect_window();
        fe_send(RES, 1'b0);
        wait_done(WINDOW_LIMIT);
        check_one_window();
        cases++;
      end
    end
    $display("%0d cases of fe_last after rst_core_n", cases);
  endtask

  // The next window's fe_last is held until the case before it has ended
  task automatic release_window();
    wait (fe_holding);
    expect_window();
    fe_release = 1'b1;
    wait (!fe_busy);
    fork
      fe_send(RES, 1'b1);
    join_none
  endtask

  // CNT_RPT_LOST must step by the reports lost since the last read
  int counted;

  task automatic check_lost(input int lost, input string what);
    bit [31:0] value;
    wait_cycles(100);
    reg_read(A_CNT_RPT_LOST, value);
    $display("edge %0d: CNT_RPT_LOST reads %0d after %s", edge_count, value, what);
    if (value != counted + lost)
      fail($sformatf("CNT_RPT_LOST stepped from %0d to %0d, expected a step of %0d, after %s", counted, value,
                     lost, what));
    counted = value;
  endtask

  task automatic cut_report(input bit in_user_report);
    int dropped;
    step = in_user_report ? "rst_mac_n with the user report cut after its first word"
                          : "rst_mac_n with the window report cut after its first word";
    cut_user = in_user_report;
    cut_window = !in_user_report;
    release_window();
    do
      @(negedge clk_mac);
    while (!(mac_count == 1 && (in_user_report || next_is_window_report())));

    // The window report is made and in the FIFO well within 100 cycles
    wait_cycles(100);
    mac_reset(4);
    cut_user = 1'b0;
    cut_window = 1'b0;
    dropped = exp_q.size();
    if (dropped != (in_user_report ? 2 : 1))
      fail($sformatf("%0d reports outstanding at the MAC reset, expected %0d", dropped, in_user_report ? 2 : 1));
    exp_q.delete();
    check_lost(dropped, step);
  endtask

  // The MAC end is reset a given time after the clk_mac edge that takes
  // the last word of a window report, with no report left to send or being
  // made. The window report is held on the link for some clk_mac cycles
  // first, so that the edge meets clk_core at other phases. CNT_RPT_LOST
  // must not count it. Reports cut on the link are counted with those in
  // the FIFO behind them.
  task automatic run_mac_reset_after_report();
    real       delays [11];
    int        whole;
    int        taken_before;
    real       fall_at;
    real       phase;

    // The sweep starts at 0.1 ns, since a reset in the time step of the
    // clk_mac edge would race the edge
    delays = '{0.1, 0.6, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0};
    load_case("single_bpsk_rv2");
    configure();
    fork
      fe_send(RES, 1'b1);
    join_none
    counted = 0;

    // Reports cut on the link
    cut_report(1'b1);
    cut_report(1'b0);

    // Window report held whole on the link
    step = "rst_mac_n with the window report held on the link";
    hold_window = 1'b1;
    release_window();
    do
      @(negedge clk_mac);
    while (!(mac_rpt_valid === 1'b1 && mac_count == 0 && next_is_window_report()));
    repeat (5) @(posedge clk_mac);
    mac_reset(3);
    hold_window = 1'b0;
    exp_q.delete();
    check_lost(1, step);

    // Resets after a window report taken whole
    whole = 0;
    for (int stall = 0; stall < 3; stall++) begin
      foreach (delays[d]) begin
        step = $sformatf("rst_mac_n %0.1f ns after the last word of a whole report", delays[d]);
        hold_window = 1'b1;
        release_window();
        do
          @(negedge clk_mac);
        while (!(mac_rpt_valid === 1'b1 && mac_count == 0 && next_is_window_report()));
        repeat (stall) @(posedge clk_mac);
        @(posedge clk_mac);
        #(DRIVE_NS);
        taken_before = last_words;
        hold_window = 1'b0;
        wait (last_words != taken_before);
        #(last_word_at + delays[d] - $realtime);
        rst_mac_n = 1'b0;
        fall_at = $realtime;
        phase = core_edge_at + core_period_ns - fall_at;
        step = $sformatf("rst_mac_n %0.1f ns after the last word of a whole report, %0.2f ns before a clk_core edge, %0d clk_mac cycles held",
                         delays[d], phase, 3 + (d % 4));
        repeat (3 + (d % 4)) @(posedge clk_mac);
        #(0.3 * mac_period_ns);
        rst_mac_n = 1'b1;
        if (!window_done())
          fail($sformatf("reports outstanding at %s", step));
        check_lost(0, step);
        whole++;
      end
    end

    // A cut report is still counted after the sweep
    cut_report(1'b0);
    $display("%0d MAC resets after whole reports, CNT_RPT_LOST at %0d", whole, counted);
  endtask

  // rst_core_n pulses low for 50 ps to 2 ns between two clk_core edges
  // in the reconstruction pass of a window, while the next window fills.
  // The pass is placed from the delay between the last payload beat and
  // the user report of an undisturbed window. After the pulse the block
  // must send an abort beat, discard the filling window through its
  // fe_last, and accept, cancel and report the next whole window.
  task automatic run_core_pulse_in_pass();
    real    lengths [3];
    real    phases  [3];
    int     ahead   [3];
    longint report_delay;
    longint target;
    int     payloads;
    int     cases;
    lengths = '{0.05, 0.5, 2.0};
    phases = '{0.15, 0.45, 0.75};
    ahead = '{450, 300, 150};
    load_case("single_bpsk_rv2");
    configure();

    // Undisturbed window
    step = "reference window";
    expect_window();
    fe_send(RES, 1'b0);
    wait_done(WINDOW_LIMIT);
    report_delay = user_report_edge - payload_end_edge;
    $display("edge %0d: user report taken %0d edges after the last payload beat", edge_count, report_delay);
    if (report_delay < 600 || report_delay > 1000)
      fail($sformatf("user report %0d edges after the last payload beat, the pass cannot be placed", report_delay));
    check_one_window();

    cases = 0;
    foreach (lengths[l]) begin
      foreach (phases[p]) begin
        step = $sformatf("%0.2f ns rst_core_n pulse %0.2f of a cycle after a clk_core edge, %0d edges before the report",
                         lengths[l], phases[p], ahead[(l + p) % 3]);

        // The window whose pass takes the pulse, and the next one behind it
        expect_window();
        payloads = payloads_done;
        fe_send(RES, 1'b0);
        fork
          fe_send(RES, 1'b0);
        join_none
        wait (payloads_done != payloads);
        target = payload_end_edge + report_delay - ahead[(l + p) % 3];
        while (edge_count < target)
          @(posedge clk_core);
        #(phases[p] * core_period_ns);
        $display("edge %0d: %s", edge_count, step);
        core_fall();
        #(lengths[l]);
        core_rise();

        // Registers back at their reset values
        wait_cycles(4);
        check_reg(A_STATUS, 32'h0000_0001, 32'h0000_000F, "STATUS after the pulse");
        check_reg(A_CTRL, 32'h0000_0040, 32'hFFFF_FFFF, "CTRL after the pulse");
        reg_write(A_STATUS, 32'h0000_0001);
        configure();
        wait (!fe_busy);

        // The next whole window
        expect_window();
        fe_send(RES, 1'b0);
        wait_done(WINDOW_LIMIT);
        if (expect_abort)
          fail($sformatf("no abort beat after %s", step));
        check_one_window();
        cases++;
      end
    end
    $display("%0d rst_core_n pulses in the pass", cases);
  endtask

  // ==============================================================
  // Main
  // ==============================================================

  initial begin
    fail_count = 0;
    edge_count = 0;
    core_edge_at = 0.0;
    step = "power-up";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    fe_valid = 1'b0;
    fe_data = 32'h0;
    fe_last = 1'b0;
    fe_busy = 1'b0;
    fe_holding = 1'b0;
    fe_release = 1'b0;
    fe_index = -1;
    core_in_reset = 1'b0;
    core_resets = 0;
    fe_edges_in_reset = 0;
    core_fall_at = 0.0;
    core_rise_at = 0.0;
    fe_last_taken_at = 0.0;
    fec_llr_ready = 1'b1;
    mac_rpt_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    expect_abort = 1'b1;
    in_stream = 1'b0;
    next_tag = 8'd1;
    payloads_done = 0;
    payload_end_edge = 0;
    mac_count = 0;
    reports_seen = 0;
    users_reconstructed = 0;
    window_number = 0;
    user_report_edge = 0;
    last_words = 0;
    last_word_at = 0.0;
    hold_window = 1'b0;
    cut_user = 1'b0;
    cut_window = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "fe_last_in_reset";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";

    power_on();

    // REs up to the first fe_last after reset are discarded
    fe_send(1, 1'b0);

    case (test_name)
      "fe_last_in_reset":       run_fe_last_in_reset();
      "mac_reset_after_report": run_mac_reset_after_report();
      "core_pulse_in_pass":     run_core_pulse_in_pass();
      default:                  fail($sformatf("unknown test %s", test_name));
    endcase

    step = "the end of the run";
    wait_cycles(50);
    if (expect_abort)
      fail("no abort beat after the last core reset");
    if (in_stream)
      fail("LLR stream left open at the end of the run");
    $display("%0d reports taken", reports_seen);
    finish_run();
  end

  // Watchdog
  initial begin
    #(4000.0 * 1000.0);
    fail($sformatf("watchdog: run still going after 4000 us, during %s", step));
    finish_run();
  end

endmodule
