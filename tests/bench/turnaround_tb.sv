// ----------------------------------------------------------------
// turnaround_tb.sv
// Payload link and time-out through the FEC turnaround
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module turnaround_tb;

  // ==============================================================
  // Constants
  // ==============================================================

  localparam int RES       = 1120;
  localparam int WINDOWS   = 2;
  localparam int USERS     = 8;
  localparam int MAX_BEATS = 520;
  localparam int MAX_WORDS = 128;
  localparam int PARAMS    = 96;
  localparam int EXCHANGES = 64;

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

  localparam bit [47:0] ABORT    = 48'h8208_2082_0820;
  localparam real       DRIVE_NS = 1.0;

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

  // Payload packets
  localparam int PL_GOOD      = 0;
  localparam int PL_WRONG_TAG = 1;
  localparam int PL_SHORT     = 2;
  localparam int PL_ONE_BEAT  = 3;
  localparam int PL_STALE     = 4;

  // Offsets of RE 1,119 from the last LLR beat swept by the deadline run,
  // in clk_core cycles, and its most windows
  localparam int SWEEP_FIRST   = -14;
  localparam int SWEEP_LAST    = 0;
  localparam int SWEEP_WINDOWS = 30;

  // Last edge after its LLR stream at which a payload header is in time
  localparam int IN_TIME_LAST = 7999;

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
  string  run_label;
  int     fail_count;
  real    core_period_ns;
  real    fe_period_ns;
  real    mac_period_ns;
  longint edge_count;
  real    watchdog_us = 1500.0;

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

  // Edge times, measured since the half periods are rounded to the picosecond
  real core_edge_at;
  real core_step;
  real fe_edge_at;
  real fe_step;

  always @(posedge clk_fe) begin
    fe_step = $realtime - fe_edge_at;
    fe_edge_at = $realtime;
  end

  initial begin
    clk_mac = 1'b0;
    #(1.3);
    forever #(mac_period_ns / 2.0) clk_mac = ~clk_mac;
  end

  // ==============================================================
  // Case data
  // ==============================================================

  bit [31:0] case_param  [PARAMS];
  bit [31:0] case_re     [WINDOWS][RES];
  int        case_users  [WINDOWS];
  bit [47:0] case_header [WINDOWS][USERS];
  bit [47:0] case_llr    [WINDOWS][USERS][MAX_BEATS];
  bit [31:0] case_pl     [WINDOWS][USERS][MAX_WORDS];
  bit [31:0] case_rpt    [WINDOWS][3 * USERS + 2];
  bit [31:0] case_mask   [WINDOWS][3 * USERS + 2];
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
    int    users;
    base = {cases_dir, "/", name, "/"};
    read_hex({base, "params.hex"}, PARAMS);
    foreach (case_param[i])
      case_param[i] = scratch[i][31:0];
    case_beats = int'(case_param[P_BEATS]);
    case_words = 2 * int'(case_param[P_WORDS]);
    if (case_beats > MAX_BEATS || case_words > MAX_WORDS)
      fail($sformatf("%s: %0d LLR beats and %0d payload words exceed the tables", name, case_beats, case_words));

    for (int w = 0; w < WINDOWS; w++) begin
      users = int'(case_param[P_USERS + w]);
      case_users[w] = users;
      read_hex({base, $sformatf("window%0d.hex", w)}, RES);
      for (int i = 0; i < RES; i++)
        case_re[w][i] = scratch[i][31:0];
      read_hex({base, $sformatf("report_w%0d.hex", w)}, 3 * users + 2);
      for (int i = 0; i < 3 * users + 2; i++)
        case_rpt[w][i] = scratch[i][31:0];
      read_hex({base, $sformatf("report_mask_w%0d.hex", w)}, 3 * users + 2);
      for (int i = 0; i < 3 * users + 2; i++)
        case_mask[w][i] = scratch[i][31:0];
      read_hex({base, $sformatf("llr_header_w%0d.hex", w)}, users);
      for (int u = 0; u < users; u++)
        case_header[w][u] = scratch[u][47:0];
      for (int u = 0; u < users; u++) begin
        read_hex({base, $sformatf("llr_w%0d_u%0d.hex", w, u)}, case_beats);
        for (int i = 0; i < case_beats && i < MAX_BEATS; i++)
          case_llr[w][u][i] = scratch[i][47:0];
        read_hex({base, $sformatf("payload_w%0d_u%0d.hex", w, u)}, case_words);
        for (int i = 0; i < case_words && i < MAX_WORDS; i++)
          case_pl[w][u][i] = scratch[i][31:0];
      end
    end
  endtask

  function automatic int flags_of(int w, int u);
    return int'(case_param[P_FLAGS + 8 * w + u]);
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

  task automatic check_reg(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                           input string name);
    bit [31:0] value;
    reg_access(1'b0, addr, 32'h0, value);
    $display("edge %0d: %s reads 0x%08h", edge_count, name, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, value, expected, mask));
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
  real fe_last_at;

  // Inputs change 1 ns after the rising edge, fe_ready is sampled at the falling edge
  task automatic fe_send(input int w, input int count, input bit hold_last);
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
      fe_data = (w < 0) ? 32'h0 : case_re[w][i];
      fe_last = (i == count - 1);
      do begin
        @(negedge clk_fe);
        taken = (fe_ready === 1'b1);
        @(posedge clk_fe);
        #(DRIVE_NS);
      end while (!taken);
      if (i == count - 1)
        fe_last_at = $realtime - DRIVE_NS;
      fe_valid = 1'b0;
      fe_last = 1'b0;
    end
    fe_busy = 1'b0;
  endtask

  // ==============================================================
  // Exchange plan
  // ==============================================================

  // Each exchange, in the order of the LLR streams, has a plan for its
  // payload. The offset counts edges from the one that takes the last LLR
  // beat to the first at which the header can be taken. A stray packet
  // with the stream's tag can also be sent some edges after its header.
  // A stale packet is answered as usual but never taken, since a core
  // reset follows its stream.
  int plan_offset    [EXCHANGES];
  int plan_gap       [EXCHANGES];
  int plan_pause     [EXCHANGES];
  int plan_burst     [EXCHANGES];
  int plan_last_wait [EXCHANGES];
  bit plan_lead      [EXCHANGES];
  bit plan_repeat    [EXCHANGES];
  int plan_stray_at  [EXCHANGES];
  bit plan_stale     [EXCHANGES];

  task automatic clear_plan();
    for (int x = 0; x < EXCHANGES; x++) begin
      plan_offset[x] = 1;
      plan_gap[x] = 0;
      plan_pause[x] = 0;
      plan_burst[x] = 0;
      plan_last_wait[x] = 0;
      plan_lead[x] = 1'b0;
      plan_repeat[x] = 1'b0;
      plan_stray_at[x] = 0;
      plan_stale[x] = 1'b0;
    end
  endtask

  // ==============================================================
  // FEC model, payload side
  // ==============================================================

  typedef struct packed {
    int       kind;
    int       w;
    int       u;
    bit [7:0] tag;
    longint   start;
    int       gap;
    int       pause;
    int       burst;
    int       last_wait;
  } packet_t;

  packet_t pl_queue[$];
  bit      pl_busy;
  int      expected_discards;
  int      pl_beats_taken;
  int      pl_held_cycles;
  longint  pl_header_edge;

  function automatic packet_t make_packet(int kind, int w, int u, bit [7:0] tag, longint start);
    packet_t p;
    p.kind = kind;
    p.w = w;
    p.u = u;
    p.tag = tag;
    p.start = start;
    p.gap = 0;
    p.pause = 0;
    p.burst = 0;
    p.last_wait = 0;
    return p;
  endfunction

  // Every packet but a good one sent to its exchange in time is discarded
  function automatic void queue_packet(packet_t p, bit discarded);
    pl_queue.push_back(p);
    if (discarded)
      expected_discards++;
  endfunction

  // Idle cycles before a beat, the header being beat 0. A burst ends in two.
  function automatic int idle_before(packet_t p, int beat, int beats);
    int count;
    count = 0;
    if (beat == 0)
      return 0;
    if (beat == 1)
      count += p.pause;
    if (p.gap > 0)
      count += p.gap;
    if (p.burst > 0 && beat > 1 && (beat - 1) % p.burst == 0)
      count += 2;
    if (beat == beats - 1)
      count += p.last_wait;
    return count;
  endfunction

  task automatic pl_beat(input bit [31:0] data, input bit last, input bit crc_ok, input int idle);
    bit taken;
    repeat (idle) begin
      fec_pl_valid = 1'b0;
      @(posedge clk_core);
      #(DRIVE_NS);
    end
    fec_pl_valid = 1'b1;
    fec_pl_data = data;
    fec_pl_last = last;
    fec_pl_crc_ok = crc_ok;
    do begin
      @(negedge clk_core);
      taken = (fec_pl_ready === 1'b1);
      if (!taken && rst_core_n === 1'b1)
        pl_held_cycles++;
      @(posedge clk_core);
      #(DRIVE_NS);
    end while (!taken);
    pl_beats_taken++;
  endtask

  task automatic send_packet(input packet_t p);
    int       words;
    int       beats;
    bit       crc_ok;
    bit [7:0] tag;
    words = case_words;
    if (p.kind == PL_SHORT)
      words = words - 1;
    if (p.kind == PL_ONE_BEAT)
      words = 0;
    beats = words + 1;
    crc_ok = (flags_of(p.w, p.u) & 1) != 0;
    tag = (p.kind == PL_WRONG_TAG) ? p.tag + 8'd1 : p.tag;
    pl_beat({tag, 24'h0}, p.kind == PL_ONE_BEAT, crc_ok, 0);
    pl_header_edge = edge_count;
    if (p.kind == PL_STALE && run_label != "")
      run_label = {run_label, $sformatf("; payload of tag %0d from before the reset taken at edge %0d", tag, edge_count)};
    $display("edge %0d: payload header tag %0d kind %0d taken", edge_count, tag, p.kind);
    for (int i = 0; i < words; i++)
      pl_beat(case_pl[p.w][p.u][i], i == words - 1, 1'b0, idle_before(p, i + 1, beats));
    $display("edge %0d: payload of %0d beats ends", edge_count, beats);
    fec_pl_valid = 1'b0;
    fec_pl_last = 1'b0;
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
  // FEC model, LLR side
  // ==============================================================

  // Streams expected in order: window of the case, user, window number
  int        stream_w   [$];
  int        stream_u   [$];
  int        stream_wn  [$];
  bit        stream_cut [$];
  bit        expect_abort;
  bit        in_stream;
  int        exchange;
  int        beat_index;
  int        beat_errors;
  bit [7:0]  next_tag;
  bit [7:0]  stream_tag [WINDOWS][USERS];
  longint    last_beat_edge [EXCHANGES];
  longint    header_edge    [EXCHANGES];
  int        stale_lag;
  bit        note_stream;

  // Streams that a deadline may cut, by window number
  bit        cut_stream;
  bit        lone_allowed;
  int        lone_wn;
  bit        cut_mid   [SWEEP_WINDOWS];
  bit        cut_whole [SWEEP_WINDOWS];
  bit        cut_lone  [SWEEP_WINDOWS];

  function automatic void stream_header(bit [47:0] beat, bit last);
    bit [47:0] expected;
    int        w;
    int        u;
    if (stream_w.size() == 0) begin
      fail($sformatf("unexpected LLR header 0x%012h", beat));
      in_stream = !last;
      return;
    end
    w = stream_w[0];
    u = stream_u[0];
    expected = case_header[w][u];
    expected[47:40] = next_tag;
    expected[3:0] = stream_wn[0][3:0];
    $display("edge %0d: LLR header 0x%012h, window %0d user %0d", edge_count, beat, stream_wn[0], u);
    if (beat !== expected)
      fail($sformatf("LLR header of window %0d user %0d is 0x%012h, expected 0x%012h",
                     stream_wn[0], u, beat, expected));
    if (last)
      fail("LLR header carries fec_llr_last");
    stream_tag[w][u] = beat[47:40];
    next_tag = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
    header_edge[exchange] = edge_count;
    cut_stream = stream_cut[0];
    lone_allowed = 1'b0;
    in_stream = 1'b1;
    beat_index = 0;
    beat_errors = 0;
    if (plan_stray_at[exchange] > 0)
      queue_packet(make_packet(PL_GOOD, w, u, beat[47:40], edge_count + plan_stray_at[exchange]), 1'b1);
  endfunction

  function automatic void plan_payload(int x, int w, int u, bit [7:0] tag);
    packet_t p;
    bit      answered;
    longint  start;
    answered = (flags_of(w, u) & 2) == 0;
    start = edge_count + plan_offset[x];
    if (plan_lead[x]) begin
      queue_packet(make_packet(PL_ONE_BEAT, w, u, tag, start), 1'b1);
      queue_packet(make_packet(PL_WRONG_TAG, w, u, tag, start), 1'b1);
      queue_packet(make_packet(PL_SHORT, w, u, tag, start), 1'b1);
    end
    p = make_packet(plan_stale[x] ? PL_STALE : PL_GOOD, w, u, tag, start);
    p.gap = plan_gap[x];
    p.pause = plan_pause[x];
    p.burst = plan_burst[x];
    p.last_wait = plan_last_wait[x];
    queue_packet(p, !answered || plan_stale[x]);
    if (plan_repeat[x])
      queue_packet(make_packet(PL_GOOD, w, u, tag, start), 1'b1);
  endfunction

  function automatic void stream_data(bit [47:0] beat, bit last);
    int w;
    int u;
    w = stream_w[0];
    u = stream_u[0];
    if (beat == ABORT)
      fail($sformatf("abort beat ends the stream of window %0d user %0d", stream_wn[0], u));
    else if (beat_index >= case_beats) begin
      if (beat_errors++ == 0)
        fail($sformatf("LLR stream of window %0d user %0d runs past %0d beats", stream_wn[0], u, case_beats));
    end else if (beat !== case_llr[w][u][beat_index]) begin
      if (beat_errors++ < 3)
        fail($sformatf("LLR beat %0d of window %0d user %0d is 0x%012h, expected 0x%012h",
                       beat_index, stream_wn[0], u, beat, case_llr[w][u][beat_index]));
    end
    beat_index++;
    if (!last)
      return;

    in_stream = 1'b0;
    if (beat_index != case_beats)
      fail($sformatf("LLR stream of window %0d user %0d ends after %0d beats, expected %0d",
                     stream_wn[0], u, beat_index, case_beats));
    last_beat_edge[exchange] = edge_count;
    $display("edge %0d: last LLR beat of window %0d user %0d", edge_count, stream_wn[0], u);
    plan_payload(exchange, w, u, stream_tag[w][u]);
    if (cut_stream) begin
      cut_whole[stream_wn[0]] = 1'b1;
      lone_allowed = 1'b1;
      lone_wn = stream_wn[0];
    end
    if (stale_lag >= 0)
      retime_stale();
    if (note_stream && run_label != "") begin
      run_label = {run_label, $sformatf("; first stream after it, tag %0d, ended at edge %0d", stream_tag[w][u], edge_count)};
      note_stream = 1'b0;
    end
    next_stream();
  endfunction

  function automatic void next_stream();
    exchange++;
    void'(stream_w.pop_front());
    void'(stream_u.pop_front());
    void'(stream_wn.pop_front());
    void'(stream_cut.pop_front());
  endfunction

  // A stale packet is brought forward to stale_lag edges after the first
  // stream that ends after the core reset, if that is sooner than its time
  function automatic void retime_stale();
    foreach (pl_queue[i])
      if (pl_queue[i].kind == PL_STALE && pl_queue[i].start > edge_count + stale_lag)
        pl_queue[i].start = edge_count + stale_lag;
    stale_lag = -1;
  endfunction

  // An abort beat inside a stream that may be cut ends it, one after such a
  // whole stream stands alone and its payload is then discarded
  function automatic void cut_beat();
    int wn;
    if (in_stream) begin
      wn = stream_wn[0];
      cut_mid[wn] = 1'b1;
      $display("edge %0d: abort beat after %0d data beats of window %0d user %0d", edge_count, beat_index,
               wn, stream_u[0]);
      in_stream = 1'b0;
      next_stream();
    end else begin
      cut_lone[lone_wn] = 1'b1;
      lone_allowed = 1'b0;
      expected_discards++;
      $display("edge %0d: abort beat after the whole stream of window %0d", edge_count, lone_wn);
    end
  endfunction

  // Edges are numbered from 1, and every event is logged with the edge that takes it
  always @(posedge clk_core) begin
    edge_count++;
    core_step = $realtime - core_edge_at;
    core_edge_at = $realtime;
    if (rst_core_n === 1'b1 && fec_llr_valid === 1'b1 && fec_llr_ready === 1'b1) begin
      if (expect_abort) begin
        if (fec_llr_data !== ABORT || fec_llr_last !== 1'b1)
          fail($sformatf("first LLR beat after reset is 0x%012h, not an abort beat", fec_llr_data));
        expect_abort = 1'b0;
      end else if (fec_llr_data === ABORT && fec_llr_last === 1'b1 && (in_stream ? cut_stream : lone_allowed)) begin
        cut_beat();
      end else if (!in_stream && fec_llr_data === ABORT) begin
        fail("abort beat outside a stream and not after a core reset or a deadline");
      end else if (!in_stream) begin
        stream_header(fec_llr_data, fec_llr_last);
      end else begin
        stream_data(fec_llr_data, fec_llr_last);
      end
    end
  end

  // ==============================================================
  // MAC model
  // ==============================================================

  // Expected reports in order, with the window of the case and the user
  // whose stream gives the tag (-1 for a window report). A held report is
  // kept by window number and judged at the end of the run.
  typedef struct packed {
    bit [31:0] w0;
    bit [31:0] w1;
    bit [31:0] w2;
    bit [31:0] m0;
    bit [31:0] m1;
    bit [31:0] m2;
    int        len;
    int        w;
    int        u;
    bit        held;
  } report_t;

  report_t   exp_q[$];
  bit [31:0] mac_words [3];
  int        mac_count;
  int        reports_seen;
  int        users_reconstructed;
  int        users_crc_failed;

  bit [31:0] held_words [SWEEP_WINDOWS][3];
  int        held_len   [SWEEP_WINDOWS];
  bit [7:0]  held_tag   [SWEEP_WINDOWS];
  bit        held_seen  [SWEEP_WINDOWS];

  // User u of a window of the case, or its window report for u = users
  function automatic report_t case_report(int w, int u, int wn);
    report_t r;
    int      first;
    first = 3 * u;
    r.len = (u < case_users[w]) ? 3 : 2;
    r.w0 = case_rpt[w][first];
    r.w1 = case_rpt[w][first + 1];
    r.w2 = (r.len == 3) ? case_rpt[w][first + 2] : 32'h0;
    r.m0 = case_mask[w][first];
    r.m1 = case_mask[w][first + 1];
    r.m2 = (r.len == 3) ? case_mask[w][first + 2] : 32'h0;
    r.w0[27:20] = wn[7:0];
    r.w = w;
    r.u = (u < case_users[w]) ? u : -1;
    r.held = 1'b0;
    return r;
  endfunction

  function automatic void expect_stream(int w, int u, int wn, bit cut);
    stream_w.push_back(w);
    stream_u.push_back(u);
    stream_wn.push_back(wn);
    stream_cut.push_back(cut);
  endfunction

  function automatic void expect_window(int w, int wn);
    report_t r;
    for (int u = 0; u <= case_users[w]; u++) begin
      r = case_report(w, u, wn);
      exp_q.push_back(r);
      if (u < case_users[w]) begin
        users_reconstructed += int'(r.w0[10]);
        users_crc_failed += int'(!r.w0[12] && !r.w0[11]);
        expect_stream(w, u, wn, 1'b0);
      end
    end
  endfunction

  // A window whose second user is met by the deadline near the end of its
  // LLR stream. That user's report depends on which side of the last beat
  // the deadline falls, so it is held.
  function automatic void expect_cut_window(int w, int wn);
    report_t r;
    r = case_report(w, 0, wn);
    exp_q.push_back(r);
    users_reconstructed += int'(r.w0[10]);
    users_crc_failed += int'(!r.w0[12] && !r.w0[11]);
    expect_stream(w, 0, wn, 1'b0);
    r = case_report(w, 1, wn);
    r.held = 1'b1;
    exp_q.push_back(r);
    expect_stream(w, 1, wn, 1'b1);
    r = case_report(w, case_users[w], wn);
    r.w0[19:16] = 4'd2;
    r.w0[15:13] = 3'd4;
    r.w1 = case_rpt[w][4];
    exp_q.push_back(r);
  endfunction

  function automatic void check_report();
    report_t e;
    bit      ok;
    int      wn;
    reports_seen++;
    $display("edge %0d: report %08h %08h %08h (%0d words)", edge_count, mac_words[0], mac_words[1],
             (mac_count == 3) ? mac_words[2] : 32'h0, mac_count);
    if (exp_q.size() == 0) begin
      fail($sformatf("unexpected report %08h %08h", mac_words[0], mac_words[1]));
      return;
    end
    e = exp_q.pop_front();
    if (e.held) begin
      wn = int'(e.w0[27:20]);
      held_words[wn] = mac_words;
      held_len[wn] = mac_count;
      held_tag[wn] = stream_tag[e.w][e.u];
      held_seen[wn] = 1'b1;
      return;
    end
    ok = (mac_count == e.len);
    ok &= (mac_words[0] & e.m0) == (e.w0 & e.m0);
    ok &= (mac_words[1] & e.m1) == (e.w1 & e.m1);
    if (mac_count == 3)
      ok &= (mac_words[2] & e.m2) == (e.w2 & e.m2);
    if (e.u >= 0 && mac_words[0][7:0] !== stream_tag[e.w][e.u])
      ok = 1'b0;
    if (!ok)
      fail($sformatf("report %08h %08h %08h (%0d words), expected %08h %08h %08h (%0d words) with tag %0d%s",
                     mac_words[0], mac_words[1], mac_words[2], mac_count, e.w0, e.w1, e.w2, e.len,
                     (e.u >= 0) ? stream_tag[e.w][e.u] : 8'd0,
                     (run_label == "") ? "" : {", ", run_label}));
  endfunction

  always @(posedge clk_mac) begin
    if (rst_mac_n === 1'b1 && mac_rpt_valid === 1'b1 && mac_rpt_ready === 1'b1) begin
      if (mac_count < 3)
        mac_words[mac_count] = mac_rpt_data;
      mac_count++;
      if (mac_rpt_last === 1'b1) begin
        check_report();
        mac_count = 0;
      end else if (mac_count >= 3) begin
        fail("report longer than three words");
        mac_count = 0;
      end
    end
    mac_rpt_ready <= (rst_mac_n === 1'b1);
  end

  // ==============================================================
  // Resets and waits
  // ==============================================================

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

  function automatic bit window_done();
    return exp_q.size() == 0 && stream_w.size() == 0 && !in_stream && pl_queue.size() == 0
           && !pl_busy && mac_count == 0;
  endfunction

  task automatic wait_done(input int limit, input string what);
    longint start;
    start = edge_count;
    while (!window_done()) begin
      @(posedge clk_core);
      if (edge_count - start > limit) begin
        fail($sformatf("%s not done after %0d cycles: %0d reports and %0d LLR streams outstanding, %0d payloads queued",
                       what, limit, exp_q.size(), stream_w.size(), pl_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_streams(input int count, input int limit, input string what);
    longint start;
    start = edge_count;
    while (exchange < count) begin
      @(exchange or posedge clk_core);
      if (edge_count - start > limit) begin
        fail($sformatf("%s: %0d LLR streams after %0d cycles, expected %0d", what, exchange, limit, count));
        return;
      end
    end
  endtask

  // Window 0 is sent whole. Window 1 is sent while window 0 is cancelled,
  // and its last RE is held until window 0 has ended, so no deadline falls.
  task automatic run_case(input int limit);
    expect_window(0, 0);
    fe_send(0, RES, 1'b0);
    fork
      fe_send(1, RES, 1'b1);
    join_none
    wait (fe_holding);
    wait_done(limit, "window 0");
    between_windows();
    wait_done(limit, "the gap between the windows");
    expect_window(1, 1);
    fe_release = 1'b1;
    wait (!fe_busy);
    wait_done(limit, "window 1");
    repeat (200) @(posedge clk_core);
  endtask

  // ==============================================================
  // Runs
  // ==============================================================

  bit stray_between;

  function automatic void between_windows();
    if (stray_between)
      queue_packet(make_packet(PL_GOOD, 0, case_users[0] - 1, stream_tag[0][case_users[0] - 1], 0), 1'b1);
  endfunction

  task automatic check_counters(input int windows, input int timeouts);
    check_reg(A_CNT_WIN_OK, windows, 32'hFFFF_FFFF, "CNT_WIN_OK");
    check_reg(A_CNT_RPT_LOST, 0, 32'hFFFF_FFFF, "CNT_RPT_LOST");
    check_reg(A_CNT_TIMEOUT, timeouts, 32'hFFFF_FFFF, "CNT_TIMEOUT");
    check_reg(A_CNT_CRC_FAIL, users_crc_failed, 32'hFFFF_FFFF, "CNT_CRC_FAIL");
    check_reg(A_CNT_USERS, users_reconstructed, 32'hFFFF_FFFF, "CNT_USERS");
    check_reg(A_CNT_PL_DISCARD, expected_discards, 32'hFFFF_FFFF, "CNT_PL_DISCARD");
  endtask

  // Headers at the first four edges after the last LLR beat, beats at full rate
  task automatic run_prompt();
    load_case("two_users");
    for (int x = 0; x < 4; x++)
      plan_offset[x] = x + 1;
    configure();
    run_case(12000);
    check_counters(2, 0);
  endtask

  // Idle cycles inside the packets
  task automatic run_gaps();
    load_case("two_users");
    plan_gap[0] = 1;
    plan_pause[1] = 200;
    plan_offset[2] = 50;
    plan_burst[2] = 3;
    plan_last_wait[3] = 1000;
    configure();
    run_case(12000);
    check_counters(2, 0);
  endtask

  // Packets that no exchange takes, back to back with the one that it takes
  task automatic run_stray();
    load_case("two_users");
    plan_stray_at[0] = 20;
    plan_lead[0] = 1'b1;
    plan_repeat[0] = 1'b1;
    plan_repeat[2] = 1'b1;
    stray_between = 1'b1;
    configure();
    queue_packet(make_packet(PL_GOOD, 0, 0, 8'd1, 0), 1'b1);
    wait (pl_queue.size() == 0 && !pl_busy);
    run_case(12000);
    check_counters(2, 0);
  endtask

  // The first exchange of the timeout case has no answer in the model. Its
  // payload comes one edge after the exchange has timed out, and the header
  // of the next exchange on the last edge at which that one is in flight.
  task automatic run_timeout_edge();
    load_case("timeout");
    plan_offset[0] = 8001;
    plan_offset[1] = 7999;
    configure();
    expect_window(0, 0);
    fe_send(0, RES, 1'b0);
    fork
      fe_send(1, RES, 1'b1);
    join_none
    wait (fe_holding);
    wait_done(20000, "window 0");
    check_reg(A_STATUS, 32'h0000_0008, 32'h0000_0008, "STATUS after the time-out");
    reg_write(A_STATUS, 32'h0000_0008);
    expect_window(1, 1);
    fe_release = 1'b1;
    wait (!fe_busy);
    wait_done(20000, "window 1");
    repeat (200) @(posedge clk_core);
    check_reg(A_STATUS, 32'h0000_0000, 32'h0000_0008, "STATUS after the header on the last edge");
    check_counters(2, 1);
  endtask

  // ==============================================================
  // Core reset with an exchange in flight
  // ==============================================================

  // The FEC model is not reset, so its queued packets are sent after the
  // reset and each stale one is discarded
  function automatic void core_reset_model();
    exp_q.delete();
    stream_w.delete();
    stream_u.delete();
    stream_wn.delete();
    stream_cut.delete();
    in_stream = 1'b0;
    lone_allowed = 1'b0;
    expect_abort = 1'b1;
    next_tag = 8'd1;
    users_reconstructed = 0;
    users_crc_failed = 0;
    expected_discards = 0;
    foreach (pl_queue[i])
      if (pl_queue[i].kind == PL_STALE)
        expected_discards++;
  endfunction

  // Three clk_core cycles, from the edge after the call
  task automatic reset_core();
    #(0.3 * core_period_ns);
    rst_core_n = 1'b0;
    core_reset_model();
    repeat (3) @(posedge clk_core);
    #(0.4 * core_period_ns);
    rst_core_n = 1'b1;
  endtask

  // After a core reset, window 0 runs to the last beat of its first LLR
  // stream, tag 1, and the next core reset starts after edges later. The
  // FEC model answers that stream due edges after its last beat, or lag
  // edges after the first stream that ends after the reset if that is
  // sooner. Window 1 then follows at full rate, its first stream tag 1
  // again and each stream answered after answer edges, and it must be
  // cancelled from its own payloads.
  task automatic reset_flight_case(input int after, input int due, input int lag, input int answer);
    int     first;
    longint last_edge;
    @(posedge clk_core);
    reset_core();
    configure();
    fe_send(-1, 1, 1'b0);

    // Window 0 up to the reset
    first = exchange;
    plan_offset[first] = due;
    plan_stale[first] = 1'b1;
    expect_window(0, 0);
    fe_send(0, RES, 1'b0);
    wait_streams(first + 1, 20000, "stream before the core reset");
    if (exchange <= first)
      return;
    last_edge = last_beat_edge[first];
    run_label = $sformatf("core reset from edge %0d, %0d after the last LLR beat of tag %0d, whose payload is due by edge %0d",
                          last_edge + after, after, stream_tag[0][0], last_edge + due);
    $display("edge %0d: %s", edge_count, run_label);
    repeat (after - 1) @(posedge clk_core);
    stale_lag = lag;
    note_stream = 1'b1;
    reset_core();

    // Next window, however long the block waits to start its streams
    configure();
    fe_send(-1, 1, 1'b0);
    for (int x = exchange; x < exchange + case_users[1]; x++)
      plan_offset[x] = answer;
    expect_window(1, 0);
    fe_send(1, RES, 1'b0);
    wait_done(20000, "window after the core reset");
    repeat (200) @(posedge clk_core);
    check_counters(1, 0);
    run_label = "";
  endtask

  task automatic run_reset_flight();
    watchdog_us = 4000.0;
    load_case("two_users");
    reset_flight_case(1, IN_TIME_LAST, 5, 1);
    reset_flight_case(2, IN_TIME_LAST, 1, 1);
    reset_flight_case(4, IN_TIME_LAST, 150, 300);
    reset_flight_case(40, IN_TIME_LAST, -1, 3500);
    reset_flight_case(3, 600, -1, 1);
    reset_flight_case(900, IN_TIME_LAST, 20, 60);
  endtask

  // ==============================================================
  // Core reset with rst_fe_n, an exchange in flight
  // ==============================================================

  // rst_fe_n falls with rst_core_n and is released release_offset clk_fe
  // periods after it, or before it for a negative offset. rst_core_n is
  // low for three clk_core cycles, from the edge after the call.
  task automatic reset_core_and_front_end(input real release_offset);
    #(0.3 * core_period_ns);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    core_reset_model();
    fork
      begin
        repeat (3) @(posedge clk_core);
        #(0.4 * core_period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(3.1 * core_period_ns + release_offset * fe_period_ns);
        rst_fe_n = 1'b1;
      end
    join
  endtask

  function automatic string fe_release_text(real release_offset);
    if (release_offset < 0.0)
      return $sformatf("rst_fe_n released %0.1f ns before rst_core_n", -release_offset * fe_period_ns);
    return $sformatf("rst_fe_n released %0.1f ns after rst_core_n", release_offset * fe_period_ns);
  endfunction

  // As reset_flight_case, with rst_fe_n asserted together with the core
  // reset. With in_fill set, the front end starts the next window at the
  // header of tag 1, at full rate, and the reset drops it part way. The
  // REs left of it, through its fe_last, then bring the ingress back to a
  // window start, so no lone fe_last is sent after the reset. The next
  // window is not started earlier because its stream would then come too
  // late for the stale payload.
  task automatic reset_flight_fe_case(input int after, input int due, input int lag, input int answer,
                                      input real release_offset, input bit in_fill);
    int     first;
    longint last_edge;
    @(posedge clk_core);
    reset_core();
    configure();
    fe_send(-1, 1, 1'b0);

    // Window 0 up to the reset
    first = exchange;
    plan_offset[first] = due;
    plan_stale[first] = 1'b1;
    expect_window(0, 0);
    fe_send(0, RES, 1'b0);
    if (in_fill) begin
      wait (in_stream || exchange > first);
      fork
        fe_send(1, RES, 1'b0);
      join_none
    end
    wait_streams(first + 1, 20000, "stream before the core reset");
    if (exchange <= first)
      return;
    last_edge = last_beat_edge[first];
    run_label = $sformatf("core and front-end reset from edge %0d, %0d after the last LLR beat of tag %0d, whose payload is due by edge %0d, %s%s",
                          last_edge + after, after, stream_tag[0][0], last_edge + due,
                          fe_release_text(release_offset), in_fill ? ", next window in its fill" : "");
    $display("edge %0d: %s", edge_count, run_label);
    repeat (after - 1) @(posedge clk_core);
    stale_lag = lag;
    note_stream = 1'b1;
    if (in_fill && !fe_busy)
      fail("the next window was filled before the reset");
    reset_core_and_front_end(release_offset);

    // Next window
    configure();
    if (in_fill)
      wait (!fe_busy);
    else
      fe_send(-1, 1, 1'b0);
    for (int x = exchange; x < exchange + case_users[1]; x++)
      plan_offset[x] = answer;
    expect_window(1, 0);
    fe_send(1, RES, 1'b0);
    wait_done(20000, "window after the core reset");
    repeat (200) @(posedge clk_core);
    check_counters(1, 0);
    run_label = "";
  endtask

  task automatic run_reset_flight_fe();
    watchdog_us = 6000.0;
    load_case("two_users");
    reset_flight_fe_case(1, IN_TIME_LAST, 5, 1, 2.0, 1'b0);
    reset_flight_fe_case(1, IN_TIME_LAST, 1, 1, -0.5, 1'b0);
    reset_flight_fe_case(2, IN_TIME_LAST, 150, 300, 30.0, 1'b0);
    reset_flight_fe_case(40, IN_TIME_LAST, -1, 4500, 2.0, 1'b0);
    reset_flight_fe_case(3, 600, -1, 1, 2.0, 1'b0);
    reset_flight_fe_case(1, IN_TIME_LAST, 5, 1, 2.0, 1'b1);
    reset_flight_fe_case(600, IN_TIME_LAST, 20, 60, -0.5, 1'b1);
    reset_flight_fe_case(900, IN_TIME_LAST, 300, 1, 30.0, 1'b0);
  endtask

  // ==============================================================
  // Deadline at the last LLR beat
  // ==============================================================

  localparam int SWEEP_OFFSETS = SWEEP_LAST - SWEEP_FIRST + 1;

  int     sweep_offset [SWEEP_WINDOWS];
  bit     sweep_seen   [SWEEP_OFFSETS];
  longint header_gap;

  // First rising edge of clk_fe after low and not after high, or -1
  function automatic real fe_edge_in(real low, real high);
    real edge_at;
    edge_at = fe_edge_at + fe_step * $ceil((low - fe_edge_at) / fe_step);
    if (edge_at <= low)
      edge_at += fe_step;
    return (edge_at <= high) ? edge_at : -1.0;
  endfunction

  // clk_core cycles from the last LLR beat to the edge that takes RE 1,119, rounded up
  function automatic int beat_offset(real taken_at, real last_at);
    return int'($ceil((taken_at - last_at) / core_step));
  endfunction

  // A clk_fe edge that puts RE 1,119 at the lowest offset not yet swept,
  // or at any offset of the sweep
  function automatic real sweep_edge(input real last_at, input bit new_only, output int offset);
    real edge_at;
    offset = SWEEP_LAST + 1;
    for (int j = SWEEP_FIRST; j <= SWEEP_LAST; j++) begin
      if (new_only && sweep_seen[j - SWEEP_FIRST])
        continue;
      edge_at = fe_edge_in(last_at + (j - 1) * core_step, last_at + j * core_step);
      if (edge_at > 0.0) begin
        offset = j;
        return edge_at;
      end
    end
    return -1.0;
  endfunction

  function automatic bit sweep_complete();
    foreach (sweep_seen[i])
      if (!sweep_seen[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Outcomes of a deadline at the end of a stream, in the order of time
  function automatic string outcome_name(int outcome);
    case (outcome)
      1:       return "cut by an abort beat";
      2:       return "whole, then a lone abort beat";
      3:       return "whole, exchange completed";
      default: return "not seen";
    endcase
  endfunction

  // The second user of window wn against the abort beat rule and the user
  // report of a deadline
  function automatic int judge_cut(int wn);
    report_t   r;
    int        outcome;
    bit [2:0]  flags;
    bit        ok;
    string     name;
    outcome = cut_mid[wn] ? 1 : cut_lone[wn] ? 2 : cut_whole[wn] ? 3 : 0;
    name = outcome_name(outcome);
    r = case_report(wn % 2, 1, wn);
    r.w0[7:0] = held_tag[wn];
    r.w0[12:10] = 3'b000;
    if (outcome == 3)
      r.w0[12] = (flags_of(wn % 2, 1) & 1) != 0;
    r.w2 = 32'h0;
    flags = held_words[wn][0][12:10];
    $display("offset %0d: window %0d user 1 %s, report %08h %08h %08h", sweep_offset[wn], wn, name,
             held_words[wn][0], held_words[wn][1], held_words[wn][2]);

    if (outcome == 0) begin
      fail($sformatf("no LLR stream of window %0d user 1", wn));
      return outcome;
    end
    if (!held_seen[wn]) begin
      fail($sformatf("no user report for window %0d user 1", wn));
      return outcome;
    end
    if (outcome == 3 && flags == 3'b000) begin
      fail($sformatf("RE 1,119 taken %0d cycles from the last LLR beat: window %0d user 1 is reported cut in its LLR stream (tag %0d, no flags), but no abort beat follows its whole stream",
                     sweep_offset[wn], wn, held_tag[wn]));
      return outcome;
    end
    if (outcome != 3 && flags != 3'b000) begin
      fail($sformatf("RE 1,119 taken %0d cycles from the last LLR beat: window %0d user 1 %s, but its report has flags %03b",
                     sweep_offset[wn], wn, name, flags));
      return outcome;
    end
    ok = (held_len[wn] == 3);
    ok &= (held_words[wn][0] & r.m0) == (r.w0 & r.m0) && held_words[wn][0][7:0] == r.w0[7:0];
    ok &= (held_words[wn][1] & r.m1) == (r.w1 & r.m1);
    ok &= held_words[wn][2] == r.w2;
    if (!ok)
      fail($sformatf("RE 1,119 taken %0d cycles from the last LLR beat: report %08h %08h %08h (%0d words) of window %0d user 1, expected %08h %08h %08h",
                     sweep_offset[wn], held_words[wn][0], held_words[wn][1], held_words[wn][2], held_len[wn], wn,
                     r.w0, r.w1, r.w2));
    return outcome;
  endfunction

  function automatic void judge_sweep(int windows);
    int outcome [SWEEP_WINDOWS];
    int count   [4];
    foreach (count[i])
      count[i] = 0;
    for (int wn = 0; wn < windows; wn++) begin
      outcome[wn] = judge_cut(wn);
      count[outcome[wn]]++;
    end

    // A later deadline never gives an earlier outcome
    for (int a = 0; a < windows; a++)
      for (int b = 0; b < windows; b++)
        if (sweep_offset[a] < sweep_offset[b] && outcome[a] > outcome[b])
          fail($sformatf("window %0d %s at offset %0d, but window %0d %s at the later offset %0d",
                         a, outcome_name(outcome[a]), sweep_offset[a], b, outcome_name(outcome[b]), sweep_offset[b]));

    for (int j = SWEEP_FIRST; j <= SWEEP_LAST; j++)
      if (!sweep_seen[j - SWEEP_FIRST])
        fail($sformatf("no window took RE 1,119 at offset %0d from the last LLR beat", j));
    for (int i = 1; i < 4; i++)
      if (count[i] == 0)
        fail($sformatf("no offset of the sweep gave the outcome %s", outcome_name(i)));
  endfunction

  // Each window is met by the acceptance of the next near the end of the
  // LLR stream of its second user, with fec_llr_ready high. The payload of
  // its first user waits until the next window is filled but for RE 1,119,
  // and is then timed so that the edges of clk_fe reach an offset not yet
  // swept. The last window runs to its end.
  task automatic run_deadline_edge();
    int     wn;
    int     x;
    int     next_w;
    int     stream_len;
    int     offset;
    bit     last;
    longint start;
    longint last_edge;
    real    last_at;
    real    edge_at;

    watchdog_us = 4000.0;
    load_case("two_users");
    configure();
    header_gap = 0;
    // The first user's payload is held, and brought forward later
    expect_cut_window(0, 0);
    plan_offset[0] = IN_TIME_LAST - 500;
    fe_send(0, RES, 1'b0);
    wn = 0;
    last = 1'b0;
    while (!last) begin
      next_w = (wn + 1) % 2;
      fork
        fe_send(next_w, RES, 1'b1);
      join_none
      x = 2 * wn;

      // First user, answered once the next window is filled
      wait_streams(x + 1, 20000, $sformatf("window %0d user 0", wn));
      if (exchange <= x)
        return;
      stream_len = int'(last_beat_edge[x] - header_edge[x]);
      wait (fe_holding);
      start = edge_count + 20;
      for (int delay = 0; header_gap > 0 && delay < 8; delay++) begin
        last_edge = edge_count + 20 + delay + header_gap + stream_len;
        last_at = core_edge_at + (last_edge - edge_count) * core_step;
        if (sweep_edge(last_at, 1'b1, offset) > 0.0) begin
          start = edge_count + 20 + delay;
          break;
        end
      end
      foreach (pl_queue[i])
        if (pl_queue[i].start > start)
          pl_queue[i].start = start;

      // Second user, RE 1,119 placed against its last beat
      start = edge_count;
      while (!(exchange > x + 1 || (exchange == x + 1 && in_stream))) begin
        @(exchange or in_stream or posedge clk_core);
        if (edge_count - start > 20000) begin
          fail($sformatf("no LLR stream of window %0d user 1", wn));
          return;
        end
      end
      header_gap = header_edge[x + 1] - pl_header_edge;
      last_edge = header_edge[x + 1] + stream_len;
      last_at = core_edge_at + (last_edge - edge_count) * core_step;
      edge_at = sweep_edge(last_at, 1'b1, offset);
      if (edge_at < 0.0)
        edge_at = sweep_edge(last_at, 1'b0, offset);
      if (edge_at < $realtime + 2.0 * fe_step) begin
        fail($sformatf("no clk_fe edge left for RE 1,119 of window %0d", wn + 1));
        return;
      end
      sweep_seen[offset - SWEEP_FIRST] = 1'b1;
      last = sweep_complete() || wn + 2 >= SWEEP_WINDOWS;
      #(edge_at - 1.5 * fe_step - $realtime);
      if (last) begin
        expect_window(next_w, wn + 1);
      end else begin
        expect_cut_window(next_w, wn + 1);
        plan_offset[x + 2] = IN_TIME_LAST - 500;
      end
      fe_release = 1'b1;
      wait (!fe_busy);
      sweep_offset[wn] = beat_offset(fe_last_at, last_at);
      $display("edge %0d: RE 1,119 of window %0d taken %0d cycles from the last LLR beat of window %0d, due at edge %0d",
               edge_count, wn + 1, sweep_offset[wn], wn, last_edge);
      if (sweep_offset[wn] != offset) begin
        sweep_seen[offset - SWEEP_FIRST] = 1'b0;
        if (sweep_offset[wn] >= SWEEP_FIRST && sweep_offset[wn] <= SWEEP_LAST)
          sweep_seen[sweep_offset[wn] - SWEEP_FIRST] = 1'b1;
      end
      wn++;
    end

    wait_done(20000, "windows of the deadline sweep");
    repeat (200) @(posedge clk_core);
    judge_sweep(wn);
    check_counters(wn + 1, 0);
  endtask

  // Window 0 with DET_THRESHOLD at the first detection's peak, so that
  // detection finds no user, then again one below it, so that the first
  // user is taken and the detection under its pass finds none. Each
  // window must end on its own, with no other window to cut it, and the
  // first within one iteration's budget of its last RE.
  localparam int NO_USER_LIMIT = 1624;

  task automatic run_no_user();
    report_t   r;
    bit [31:0] peak;
    longint    start;
    load_case("two_users");
    configure();
    peak = case_rpt[0][1];

    reg_write(A_DET_THRESHOLD, peak);
    r = case_report(0, case_users[0], 0);
    r.w0[19:16] = 4'd0;
    r.w0[15:13] = 3'd0;
    r.w1 = peak;
    exp_q.push_back(r);
    fe_send(0, RES, 1'b0);
    start = edge_count;
    wait_done(NO_USER_LIMIT, "window 0, no peak above the threshold");
    $display("edge %0d: window 0 reported %0d cycles after its last RE", edge_count, edge_count - start);

    reg_write(A_DET_THRESHOLD, peak - 32'd1);
    r = case_report(0, 0, 1);
    exp_q.push_back(r);
    users_reconstructed += int'(r.w0[10]);
    expect_stream(0, 0, 1, 1'b0);
    r = case_report(0, case_users[0], 1);
    r.w0[19:16] = 4'd1;
    r.w0[15:13] = 3'd0;
    r.w1 = case_rpt[0][4];
    exp_q.push_back(r);
    fe_send(0, RES, 1'b0);
    wait_done(12000, "window 1, one peak above the threshold");
    repeat (200) @(posedge clk_core);
    check_counters(2, 0);
  endtask

  // ==============================================================
  // Main
  // ==============================================================

  initial begin
    fail_count = 0;
    edge_count = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    fe_valid = 1'b0;
    fe_data = 32'h0;
    fe_last = 1'b0;
    fe_busy = 1'b0;
    fe_holding = 1'b0;
    fe_release = 1'b0;
    fec_llr_ready = 1'b1;
    mac_rpt_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    expect_abort = 1'b1;
    in_stream = 1'b0;
    exchange = 0;
    next_tag = 8'd1;
    mac_count = 0;
    reports_seen = 0;
    users_reconstructed = 0;
    users_crc_failed = 0;
    expected_discards = 0;
    pl_beats_taken = 0;
    pl_held_cycles = 0;
    stray_between = 1'b0;
    run_label = "";
    stale_lag = -1;
    note_stream = 1'b0;
    cut_stream = 1'b0;
    lone_allowed = 1'b0;
    pl_header_edge = 0;
    core_edge_at = 0.0;
    core_step = 0.0;
    fe_edge_at = 0.0;
    fe_step = 0.0;
    fe_last_at = 0.0;
    clear_plan();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "prompt";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";

    power_on();

    // REs up to the first fe_last after reset are discarded
    fe_send(-1, 1, 1'b0);

    case (test_name)
      "prompt":          run_prompt();
      "gaps":            run_gaps();
      "stray":           run_stray();
      "timeout_edge":    run_timeout_edge();
      "reset_flight":    run_reset_flight();
      "reset_flight_fe": run_reset_flight_fe();
      "deadline_edge":   run_deadline_edge();
      "no_user":         run_no_user();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    if (expect_abort)
      fail("no abort beat after reset");
    if (in_stream)
      fail("LLR stream left open at the end of the run");
    $display("payload link: %0d beats taken, %0d cycles held by fec_pl_ready, %0d reports",
             pl_beats_taken, pl_held_cycles, reports_seen);
    finish_run();
  end

  // Watchdog, whose limit a run can raise
  initial begin
    while ($realtime < watchdog_us * 1000.0)
      #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
