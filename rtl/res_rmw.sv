// ------------------------------------------------------------------
// res_rmw.sv
// Pass sequencer, residual update and detection forward
// ------------------------------------------------------------------

module res_rmw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        update_clock_next,

  input  logic        pass_start,
  input  logic        work_abort,
  output logic        pass_sym0_issued,
  output logic        pass_done,
  output logic [31:0] pass_energy,

  input  logic        yh_valid,
  output logic        yh_ready,
  input  logic [31:0] yh_data0,
  input  logic [31:0] yh_data1,

  output logic        pass_rd_valid,
  output logic [10:0] pass_rd_index0,
  output logic [10:0] pass_rd_index1,
  input  logic [31:0] prd_data0,
  input  logic [31:0] prd_data1,

  output logic        wb_valid,
  output logic [10:0] wb_index0,
  output logic [10:0] wb_index1,
  output logic [31:0] wb_data0,
  output logic [31:0] wb_data1,

  input  logic        det_rd_valid,
  input  logic [10:0] det_rd_index,
  input  logic [31:0] det_raw_data,
  output logic        det_fwd_valid,
  output logic [31:0] det_fwd_data
);

  localparam logic [9:0] LAST_PAIR     = 10'd559;
  localparam logic [9:0] LAST_STF_PAIR = 10'd54;

  // ==================================================================
  // Pass sequencer
  // ==================================================================

  logic       pass_active;
  logic [9:0] issue_pair;
  logic       issue;
  logic       issue_last;

  assign yh_ready       = pass_active && !work_abort;
  assign issue          = yh_valid && yh_ready;
  assign issue_last     = issue_pair == LAST_PAIR;
  assign pass_rd_valid  = issue;
  assign pass_rd_index0 = {issue_pair, 1'b0};
  assign pass_rd_index1 = {issue_pair, 1'b1};

  // Pulsed with the read of pair (108, 109), the last one holding an STF
  // RE. Detection then reads RE 108 while its write-back is still in the
  // forward window, whether det_start follows in the same cycle or the next.
  assign pass_sym0_issued = issue && (issue_pair == LAST_STF_PAIR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      issue_pair  <= '0;
    end else if (work_abort) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      issue_pair  <= '0;
    end else if (issue) begin
      issue_pair <= issue_pair + 10'd1;
      if (issue_last) begin
        pass_active <= 1'b0;
      end
    end
  end

  // ==================================================================
  // Datapath clock
  // ==================================================================

  // The datapath registers run in the pass and while detection reads,
  // and stop through the FEC turnaround and between windows
  logic update_clock_en;
  logic update_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_clock_en <= 1'b0;
    end else begin
      update_clock_en <= update_clock_next;
    end
  end

  clk_gate u_update_gate (
    .clk     (clk),
    .en      (update_clock_en),
    .test_en (test_mode),
    .gclk    (update_clk)
  );

  // ==================================================================
  // Update pipeline control
  // ==================================================================

  // stages: 1 read sampled, 2 data captured, 3 write-back presented,
  // 4 squares, 5 energy sum
  logic [5:1] stage_valid;
  logic [5:1] stage_last;
  logic [9:0] read_pair [2];
  logic [9:0] wb_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else if (work_abort) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue};
      stage_last  <= {stage_last[4:1], issue && issue_last};
    end
  end

  always_ff @(posedge update_clk) begin
    read_pair[0] <= issue_pair;
    read_pair[1] <= read_pair[0];
    wb_pair      <= read_pair[1];
  end

  assign wb_valid  = stage_valid[3] && !work_abort;
  assign wb_index0 = {wb_pair, 1'b0};
  assign wb_index1 = {wb_pair, 1'b1};

  // ==================================================================
  // Subtract and saturate
  // ==================================================================

  function automatic logic [15:0] subtract_sat(input logic [15:0] residual, input logic [15:0] estimate);
    logic [16:0] difference;
    difference = {residual[15], residual} - {estimate[15], estimate};
    if (difference[16] != difference[15]) begin
      subtract_sat = difference[16] ? 16'h8000 : 16'h7fff;
    end else begin
      subtract_sat = difference[15:0];
    end
  endfunction

  logic [31:0] estimate0 [2];
  logic [31:0] estimate1 [2];

  always_ff @(posedge update_clk) begin
    estimate0[0] <= yh_data0;
    estimate1[0] <= yh_data1;
    estimate0[1] <= estimate0[0];
    estimate1[1] <= estimate1[0];
    wb_data0     <= {subtract_sat(prd_data0[31:16], estimate0[1][31:16]), subtract_sat(prd_data0[15:0], estimate0[1][15:0])};
    wb_data1     <= {subtract_sat(prd_data1[31:16], estimate1[1][31:16]), subtract_sat(prd_data1[15:0], estimate1[1][15:0])};
  end

  // ==================================================================
  // Residual energy
  // ==================================================================

  function automatic logic [18:0] scaled_square(input logic signed [9:0] scaled);
    scaled_square = 19'(scaled * scaled);
  endfunction

  logic [18:0] square [4];
  logic [20:0] square_sum;

  always_ff @(posedge update_clk) begin
    square[0]  <= scaled_square(wb_data0[31:22]);
    square[1]  <= scaled_square(wb_data0[15:6]);
    square[2]  <= scaled_square(wb_data1[31:22]);
    square[3]  <= scaled_square(wb_data1[15:6]);
    square_sum <= 21'(square[0]) + 21'(square[1]) + 21'(square[2]) + 21'(square[3]);
  end

  always_ff @(posedge update_clk) begin
    if (pass_start) begin
      pass_energy <= '0;
    end else if (stage_valid[5]) begin
      pass_energy <= pass_energy + 32'(square_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= stage_valid[5] && stage_last[5] && !work_abort;
    end
  end

  // ==================================================================
  // Detection forward
  // ==================================================================

  // Write-backs landing at the three edges from a detection read's own
  // edge on are missing from its word (the macro leaves a same-edge read
  // undefined). They are the write-back register and two older copies.
  // Detection reads STF REs only, which are even and sit in slot 0.
  logic        det_valid [2];
  logic [9:0]  det_pair  [2];
  logic        landed_valid [2];
  logic [9:0]  landed_pair  [2];
  logic [31:0] landed_data  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid[0]    <= 1'b0;
      det_valid[1]    <= 1'b0;
      det_fwd_valid   <= 1'b0;
      landed_valid[0] <= 1'b0;
      landed_valid[1] <= 1'b0;
    end else if (work_abort) begin
      det_valid[0]    <= 1'b0;
      det_valid[1]    <= 1'b0;
      det_fwd_valid   <= 1'b0;
      landed_valid[0] <= 1'b0;
      landed_valid[1] <= 1'b0;
    end else begin
      det_valid[0]    <= det_rd_valid;
      det_valid[1]    <= det_valid[0];
      det_fwd_valid   <= det_valid[1];
      landed_valid[0] <= wb_valid;
      landed_valid[1] <= landed_valid[0];
    end
  end

  always_ff @(posedge update_clk) begin
    det_pair[0]    <= det_rd_index[10:1];
    det_pair[1]    <= det_pair[0];
    landed_pair[0] <= wb_pair;
    landed_pair[1] <= landed_pair[0];
    landed_data[0] <= wb_data0;
    landed_data[1] <= landed_data[0];
  end

  logic forward_new;
  logic forward_mid;
  logic forward_old;

  assign forward_new = wb_valid && (wb_pair == det_pair[1]);
  assign forward_mid = landed_valid[0] && (landed_pair[0] == det_pair[1]);
  assign forward_old = landed_valid[1] && (landed_pair[1] == det_pair[1]);

  always_ff @(posedge update_clk) begin
    if (forward_new) begin
      det_fwd_data <= wb_data0;
    end else if (forward_mid) begin
      det_fwd_data <= landed_data[0];
    end else if (forward_old) begin
      det_fwd_data <= landed_data[1];
    end else begin
      det_fwd_data <= det_raw_data;
    end
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  // Reset only disables the checks
  /* verilator lint_off SYNCASYNCNET */
  // Read sampled at the next edge, write lands three edges later. A read is
  // skipped when reset was sampled at any edge up to its write-back, because
  // reset clears the pipeline, and a short pulse covers only two edges.
  a_write_back_latency : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 1) !== 1'b1) || ($past(rst_n, 2) !== 1'b1) || ($past(rst_n, 3) !== 1'b1)
      || !$past(pass_rd_valid, 3) || $past(work_abort, 2) || $past(work_abort, 1) || work_abort
      || (wb_valid && (wb_index0 == $past(pass_rd_index0, 3)) && (wb_index1 == $past(pass_rd_index1, 3))));

  a_det_reads_even : assert property (@(posedge clk) disable iff (!rst_n)
    !det_rd_valid || !det_rd_index[0]);

  a_no_pass_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !pass_start || !pass_active);

  c_forward_hit : cover property (@(posedge clk) disable iff (!rst_n)
    det_valid[1] && (forward_new || forward_mid || forward_old));

endmodule
