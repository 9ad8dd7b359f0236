// ----------------------------------------------------------------
// rmw_latency_tb.sv
// Residual update latency and forward unit testbench
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module rmw_latency_tb;

  // ==============================================================
  // Constants
  // ==============================================================

  localparam int  RES           = 1120;
  localparam int  PAIRS         = RES / 2;
  localparam int  STF_RES       = 28;
  localparam int  LATENCY_LIMIT = 4;
  localparam real HALF_PERIOD   = 6.6665;

  // ==============================================================
  // Clock, reset and units
  // ==============================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  logic        fill_valid = 1'b0;
  logic        fill_window = 1'b0;
  logic [10:0] fill_index = '0;
  logic [31:0] fill_data = '0;
  logic        cancel_window = 1'b1;

  logic        pass_start = 1'b0;
  logic        pass_sym0_issued;
  logic        pass_done;
  logic [31:0] pass_energy;
  logic        yh_valid = 1'b0;
  logic        yh_ready;
  logic [31:0] yh_data0 = '0;
  logic [31:0] yh_data1 = '0;

  logic        pass_rd_valid;
  logic [10:0] pass_rd_index0;
  logic [10:0] pass_rd_index1;
  logic [31:0] prd_data0;
  logic [31:0] prd_data1;
  logic        wb_valid;
  logic [10:0] wb_index0;
  logic [10:0] wb_index1;
  logic [31:0] wb_data0;
  logic [31:0] wb_data1;

  logic        det_rd_valid = 1'b0;
  logic [10:0] det_rd_index = '0;
  logic [31:0] det_raw_data;
  logic        det_fwd_valid;
  logic [31:0] det_fwd_data;

  logic [2:0]  sp_wr_valid = '0;
  logic [8:0]  sp_wr_addr [3] = '{default: '0};
  logic [31:0] sp_wr_data [3] = '{default: '0};
  logic [31:0] sp_rd_data;
  logic [2:0]  p0_busy;
  logic [2:0]  p1_busy;

  // Every port clock and the update datapath run free here, since no
  // controller drives their enables. The block testbench runs the gates.
  res_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .fill_clock_next   (2'b11),
    .res_p0_clock_next (2'b11),
    .res_p1_clock_next (2'b11),
    .fill_valid     (fill_valid),
    .fill_window    (fill_window),
    .fill_index     (fill_index),
    .fill_data      (fill_data),
    .cancel_window  (cancel_window),
    .est_rd_valid   (1'b0),
    .est_rd_index0  (11'd0),
    .est_rd_index1  (11'd0),
    .eq_rd_valid    (1'b0),
    .eq_rd_index0   (11'd0),
    .eq_rd_index1   (11'd0),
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
    .sp_rd_valid    (1'b0),
    .sp_rd_bank     (2'd0),
    .sp_rd_addr     (9'd0),
    .sp_rd_data     (sp_rd_data),
    .p0_busy        (p0_busy),
    .p1_busy        (p1_busy)
  );

  res_rmw u_rmw (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .update_clock_next (1'b1),
    .pass_start       (pass_start),
    .work_abort       (1'b0),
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

  // ==============================================================
  // Reference residuals
  // ==============================================================

  logic [31:0] residual [RES];
  logic [31:0] estimate [RES];
  int          errors = 0;
  int          edge_count = 0;

  function automatic logic [15:0] sat_sub(input logic [15:0] a, input logic [15:0] b);
    int difference;
    difference = int'($signed(a)) - int'($signed(b));
    if (difference > 32767) begin
      return 16'h7fff;
    end
    if (difference < -32768) begin
      return 16'h8000;
    end
    return 16'(difference);
  endfunction

  function automatic logic [31:0] update(input logic [31:0] r, input logic [31:0] y);
    return {sat_sub(r[31:16], y[31:16]), sat_sub(r[15:0], y[15:0])};
  endfunction

  // Every fourth value is near full scale, so both saturation limits are hit
  function automatic logic [15:0] random_part(input int n);
    logic [15:0] value;
    value = 16'($urandom);
    if (n % 4 == 1) begin
      value = {value[15], {3{~value[15]}}, value[11:0]};
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("CHECK FAIL: %s (cycle %0d)", message, edge_count);
    end
  endtask

  // ==============================================================
  // Monitor
  // ==============================================================

  int          read_edge [RES];
  bit          written [RES];
  int          latency_min = 1000;
  int          latency_max = 0;
  int          writes = 0;
  logic [31:0] previous_prd0;
  logic [31:0] previous_prd1;
  logic [31:0] previous_raw;
  int          issued_pairs = 0;
  bit          pass_active = 1'b0;
  bit          detection_open = 1'b0;
  int          det_queue [$];
  int          det_edges [$];
  int          det_latency_max = 0;
  int          det_reads = 0;
  int          forward_hits = 0;
  // Forward hits by the distance from the detection read's edge to the
  // edge at which the RE's write-back landed: 0, 1 or 2 edges, the three
  // write-backs that the macro's word misses
  int          hits_at [3] = '{0, 0, 0};
  int          write_edge [RES];
  initial foreach (write_edge[n]) write_edge[n] = -1000;

  task automatic check_write(input logic [10:0] index, input logic [31:0] data, input logic [31:0] read_word);
    int latency;
    if (read_edge[index] < 0) begin
      fail($sformatf("write-back of RE %0d that was never read", index));
      return;
    end
    latency = edge_count - read_edge[index];
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;
    if (data !== update(residual[index], estimate[index])) begin
      fail($sformatf("RE %0d written %h, expected %h", index, data, update(residual[index], estimate[index])));
    end
    if (data !== update(read_word, estimate[index])) begin
      fail($sformatf("RE %0d written %h is not the word of the cycle before minus yhat", index, data));
    end
    written[index] = 1'b1;
    write_edge[index] = edge_count;
    read_edge[index] = -1;
    writes++;
  endtask

  // Sampled at each edge, before the units update
  always @(posedge clk) begin
    edge_count++;

    if (pass_rd_valid) begin
      read_edge[pass_rd_index0] = edge_count;
      read_edge[pass_rd_index1] = edge_count;
      issued_pairs++;
    end

    if (wb_valid) begin
      check_write(wb_index0, wb_data0, previous_prd0);
      check_write(wb_index1, wb_data1, previous_prd1);
    end

    if (pass_sym0_issued) begin
      detection_open = 1'b1;
    end

    if (det_rd_valid) begin
      det_edges.push_back(edge_count);
      det_reads++;
    end

    if (det_fwd_valid) begin
      int index;
      int latency;
      index = det_queue.pop_front();
      latency = edge_count - det_edges.pop_front();
      det_latency_max = (latency > det_latency_max) ? latency : det_latency_max;
      if (det_fwd_data !== update(residual[index], estimate[index])) begin
        fail($sformatf("detection read of RE %0d gave %h, expected the updated %h",
                       index, det_fwd_data, update(residual[index], estimate[index])));
      end
      if (det_fwd_data !== previous_raw) begin
        int distance;
        forward_hits++;
        distance = write_edge[index] - (edge_count - latency);
        if (distance >= 0 && distance <= 2) begin
          hits_at[distance]++;
        end else begin
          fail($sformatf("detection read of RE %0d forwarded, but its write-back landed %0d edges from the read",
                         index, distance));
        end
      end
    end

    previous_prd0 = prd_data0;
    previous_prd1 = prd_data1;
    previous_raw  = det_raw_data;
  end

  // ==============================================================
  // Stimulus
  // ==============================================================

  int det_pending [$];
  int det_hold = 0;
  // Cycles for which the pass stalls once detection opens, which leaves
  // every bank free for the first detection read
  bit det_stall = 1'b0;
  int stall_left = 0;

  // Detection reads go to the first STF RE, highest first, whose bank
  // the pass leaves free in this cycle.
  task automatic drive_detection();
    det_rd_valid = 1'b0;
    if (!detection_open) begin
      return;
    end
    // Held off for det_hold cycles after detection opens, which moves the
    // first read against the write-back of its RE
    if (det_hold > 0) begin
      det_hold--;
      return;
    end
    foreach (det_pending[slot]) begin
      int index;
      index = det_pending[slot];
      if (!p1_busy[index % 3]) begin
        det_rd_valid = 1'b1;
        det_rd_index = 11'(index);
        det_queue.push_back(index);
        det_pending.delete(slot);
        return;
      end
    end
  endtask

  task automatic run_pass(input bit with_detection, input int gap_percent);
    int pair;
    foreach (read_edge[n]) begin
      read_edge[n] = -1;
      written[n] = 1'b0;
    end
    det_pending.delete();
    if (with_detection) begin
      for (int k = STF_RES - 1; k >= 0; k--) begin
        det_pending.push_back(4 * k);
      end
    end
    detection_open = 1'b0;
    writes = 0;

    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;

    pair = 0;
    while (pair < PAIRS || det_pending.size() > 0) begin
      if (det_stall && detection_open && stall_left == 0 && pair <= 56) begin
        stall_left = 3;
        det_stall = 1'b0;
      end
      yh_valid = (pair < PAIRS) && (($urandom % 100) >= gap_percent) && (stall_left == 0);
      if (stall_left > 0) begin
        stall_left--;
      end
      yh_data0 = estimate[2 * (pair % PAIRS)];
      yh_data1 = estimate[2 * (pair % PAIRS) + 1];
      #1;
      drive_detection();
      @(posedge clk);
      if (yh_valid && yh_ready) begin
        pair++;
      end
      @(negedge clk);
    end
    yh_valid = 1'b0;
    det_rd_valid = 1'b0;

    wait (pass_done);
    repeat (4) @(negedge clk);

    foreach (written[n]) begin
      if (!written[n]) begin
        fail($sformatf("RE %0d never written back", n));
      end
      residual[n] = update(residual[n], estimate[n]);
    end
  endtask

  initial begin
    for (int n = 0; n < RES; n++) begin
      residual[n] = {random_part(n), random_part(n + 1)};
      estimate[n] = {random_part(n + 2), random_part(n + 3)};
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Window 0 filled, then handed to the update stage
    for (int n = 0; n < RES; n++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_index = 11'(n);
      fill_data  = residual[n];
    end
    @(negedge clk);
    fill_valid = 1'b0;
    repeat (2) @(negedge clk);
    fill_window   = 1'b1;
    cancel_window = 1'b0;
    repeat (2) @(negedge clk);

    run_pass(1'b1, 15);
    $display("pass 1: %0d write-backs, latency %0d to %0d cycles, %0d detection reads, %0d forward hits",
             writes, latency_min, latency_max, det_reads, forward_hits);

    // The second pass reads what the first wrote
    for (int n = 0; n < RES; n++) begin
      estimate[n] = {random_part(n + 5), random_part(n + 7)};
    end
    run_pass(1'b0, 0);
    $display("pass 2: %0d write-backs, latency %0d to %0d cycles", writes, latency_min, latency_max);

    // Three passes at full rate that stall for three cycles once detection
    // opens, with the first detection read held off by 0, 1 and 2 cycles,
    // so that the write-back of RE 108 lands 2, 1 and 0 edges after its
    // read
    for (int hold = 0; hold < 3; hold++) begin
      for (int n = 0; n < RES; n++) begin
        estimate[n] = {random_part(n + 11 + hold), random_part(n + 13 + hold)};
      end
      det_hold = hold;
      det_stall = 1'b1;
      run_pass(1'b1, 0);
      $display("pass %0d: read of RE 108 held off %0d cycles, forward hits at 0, 1 and 2 edges: %0d %0d %0d",
               3 + hold, hold, hits_at[0], hits_at[1], hits_at[2]);
    end

    $display("FIGURE rmw_latency_cycles %0d", latency_max);
    $display("FIGURE rmw_forward_hits %0d", forward_hits);
    $display("FIGURE det_read_latency_cycles %0d", det_latency_max);
    for (int d = 0; d < 3; d++) begin
      $display("FIGURE rmw_forward_hits_at_%0d %0d", d, hits_at[d]);
    end

    if (latency_max > LATENCY_LIMIT) begin
      errors++;
      $display("CHECK FAIL: read address to write-back takes %0d cycles, limit %0d", latency_max, LATENCY_LIMIT);
    end
    if (forward_hits == 0) begin
      errors++;
      $display("CHECK FAIL: no detection read was forwarded");
    end
    for (int d = 0; d < 3; d++) begin
      if (hits_at[d] == 0) begin
        errors++;
        $display("CHECK FAIL: no detection read was forwarded from a write-back %0d edges after it", d);
      end
    end
    if (errors > 0) begin
      $error("CHECK FAIL: %0d errors", errors);
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("CHECK FAIL: watchdog");
    $finish;
  end

endmodule
