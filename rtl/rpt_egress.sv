// ------------------------------------------------------------------
// rpt_egress.sv
// Report FIFO to the MAC clock domain
// ------------------------------------------------------------------

module rpt_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        report_clock_next,
  input  logic        mac_clk,
  input  logic        mac_rst_n,

  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [31:0] rpt_data,
  input  logic        rpt_last,

  output logic        mac_rpt_valid,
  output logic [31:0] mac_rpt_data,
  output logic        mac_rpt_last,
  input  logic        mac_rpt_ready,

  output logic [3:0]  rpt_lost,
  output logic        mac_reset_seen
);

  // ==================================================================
  // Reset handshake
  // ==================================================================

  // A core reset is acknowledged by the MAC end only once the report it
  // is sending has left the link. A MAC reset is acknowledged as soon as
  // the core end has cleared.
  logic core_clearing;
  logic core_clearing_mac;
  logic core_clearing_seen;
  logic core_clear_done;
  logic mac_clearing;
  logic mac_clearing_core;
  logic mac_clearing_seen;
  logic core_hold;
  logic mac_hold;

  sync_2ff u_core_clearing_sync (
    .clk   (mac_clk),
    .rst_n (mac_rst_n),
    .d     (core_clearing),
    .q     (core_clearing_mac)
  );

  sync_2ff u_core_clear_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_clear_done),
    .q     (core_clearing_seen)
  );

  sync_2ff u_mac_clearing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mac_clearing),
    .q     (mac_clearing_core)
  );

  sync_2ff u_mac_clearing_echo (
    .clk   (mac_clk),
    .rst_n (mac_rst_n),
    .d     (mac_clearing_core),
    .q     (mac_clearing_seen)
  );

  // A MAC end that is itself in reset has nothing left to send, so the
  // core end need not wait for its acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clearing <= 1'b1;
    end else if (core_clearing_seen | mac_clearing_core) begin
      core_clearing <= 1'b0;
    end
  end

  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      mac_clearing <= 1'b1;
    end else if (mac_clearing_seen) begin
      mac_clearing <= 1'b0;
    end
  end

  assign core_hold = core_clearing | core_clearing_seen;
  assign mac_hold  = mac_clearing | mac_clearing_seen;

  // ==================================================================
  // Core side write
  // ==================================================================

  logic       accept;
  logic       drop_word;
  logic       fifo_write;
  logic       fifo_full;
  logic       mid_report;
  logic       dropping;
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic [4:0] commit_gray;
  logic [3:0] committed;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_core;
  logic [32:0] fifo_mem [16];

  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_core)
  );

  assign wr_gray   = wr_bin ^ (wr_bin >> 1);
  assign fifo_full = (wr_gray == {~rd_gray_core[4:3], rd_gray_core[2:0]});

  // Reports are taken and dropped whole while the MAC end is in reset
  assign drop_word  = dropping | mac_clearing_core;
  assign rpt_ready  = !core_hold & (drop_word | !fifo_full);
  assign accept     = rpt_valid & rpt_ready;
  assign fifo_write = accept & !drop_word;

  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_report <= 1'b0;
      dropping   <= 1'b0;
    end else begin
      if (accept) begin
        mid_report <= !rpt_last;
      end
      dropping <= drop_word & (accept ? !rpt_last : mid_report);
    end
  end

  // The commit pointer only moves past whole reports, so the MAC end never
  // sees a partial one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin      <= '0;
      commit_gray <= '0;
      committed   <= '0;
    end else if (mac_clearing_core) begin
      wr_bin      <= '0;
      commit_gray <= '0;
      committed   <= '0;
    end else if (fifo_write) begin
      wr_bin <= wr_bin_next;
      if (rpt_last) begin
        commit_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        committed   <= committed + 4'd1;
      end
    end
  end

  // The FIFO words are clocked only while the controller reports
  logic report_clock_en;
  logic mem_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_clock_en <= 1'b0;
    end else begin
      report_clock_en <= report_clock_next;
    end
  end

  clk_gate u_mem_gate (
    .clk     (clk),
    .en      (report_clock_en),
    .test_en (test_mode),
    .gclk    (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    if (fifo_write) begin
      fifo_mem[wr_bin[3:0]] <= {rpt_last, rpt_data};
    end
  end

  // ==================================================================
  // Loss count
  // ==================================================================

  logic [3:0] delivered_gray;
  logic [3:0] delivered;
  logic       mac_clearing_prev;
  logic       mac_reset_edge;
  logic [3:0] lost_in_fifo;

  assign delivered = {delivered_gray[3],
                      ^delivered_gray[3:2],
                      ^delivered_gray[3:1],
                      ^delivered_gray[3:0]};

  // The core end reads the delivered count without a synchronizer, and only
  // at the rising edge of the synchronized MAC clearing flag. The count
  // stops at the MAC reset that raises the flag and is cleared only when
  // the flag's echo returns, so it has been still for two clk_core cycles,
  // against the 11.1 ns bound of its path, when it is taken.
  assign mac_reset_edge = mac_clearing_core & !mac_clearing_prev;

  // Committed reports not yet taken by the MAC are lost: the one on the
  // link and those still in the FIFO. Nothing was committed during a core
  // reset, so an edge seen then adds nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_in_fifo <= '0;
    end else if (mac_reset_edge) begin
      lost_in_fifo <= core_hold ? 4'd0 : (committed - delivered);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_clearing_prev <= 1'b0;
      mac_reset_seen    <= 1'b0;
      rpt_lost          <= '0;
    end else begin
      mac_clearing_prev <= mac_clearing_core;
      mac_reset_seen    <= mac_reset_edge;
      rpt_lost          <= (mac_reset_seen ? lost_in_fifo : 4'd0) + {3'd0, accept & drop_word & rpt_last};
    end
  end

  // ==================================================================
  // MAC side read
  // ==================================================================

  logic [4:0]  commit_gray_sync;
  logic [4:0]  commit_gray_mac;
  logic [4:0]  rd_bin;
  logic [4:0]  rd_bin_next;
  logic        in_report;
  logic        start;
  logic        fifo_read;
  logic        skid_in_ready;
  logic [32:0] word;
  logic        mac_clear;
  logic [3:0]  delivered_next;
  logic [32:0] skid_out;

  sync_2ff #(
    .WIDTH (5)
  ) u_commit_gray_sync (
    .clk   (mac_clk),
    .rst_n (mac_rst_n),
    .d     (commit_gray),
    .q     (commit_gray_sync)
  );

  // Extra stage for the same reason as the delivered count: after a core
  // reset the hold arrives no later than the pointer jump
  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      commit_gray_mac <= '0;
    end else begin
      commit_gray_mac <= commit_gray_sync;
    end
  end

  assign word        = fifo_mem[rd_bin[3:0]];
  assign start       = (rd_gray != commit_gray_mac) & !in_report & !core_clearing_mac & !mac_hold;
  assign fifo_read   = (in_report | start) & skid_in_ready;
  assign rd_bin_next = rd_bin + 5'd1;

  // After a core reset the report on the link is finished first
  assign mac_clear = core_clearing_mac & !in_report & !mac_rpt_valid;

  assign delivered_next = delivered + 4'd1;

  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      in_report       <= 1'b0;
      rd_bin          <= '0;
      rd_gray         <= '0;
      core_clear_done <= 1'b0;
    end else begin
      core_clear_done <= mac_clear;
      if (fifo_read) begin
        in_report <= !word[32];
      end
      if (mac_clear) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end else if (fifo_read) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // The delivered count has no reset, so that a MAC reset leaves it for the
  // core end to take. It is cleared once the core end has seen the MAC
  // reset, which also sets it after power-up, and when the MAC end clears
  // for a core reset. Gray steps leave a MAC reset that meets the edge of a
  // last word with the old or the new count, never a mix.
  always_ff @(posedge mac_clk) begin
    if (mac_clear | mac_clearing_seen) begin
      delivered_gray <= '0;
    end else if (mac_rpt_valid & mac_rpt_ready & mac_rpt_last) begin
      delivered_gray <= delivered_next ^ (delivered_next >> 1);
    end
  end

  skid_buffer #(
    .WIDTH (33)
  ) u_mac_skid (
    .clk       (mac_clk),
    .rst_n     (mac_rst_n),
    .in_valid  (in_report | start),
    .in_ready  (skid_in_ready),
    .in_data   (word),
    .out_valid (mac_rpt_valid),
    .out_ready (mac_rpt_ready),
    .out_data  (skid_out)
  );

  // The skid words have no reset, so last is qualified by valid to be known
  // from reset on
  assign mac_rpt_last = skid_out[32] & mac_rpt_valid;
  assign mac_rpt_data = skid_out[31:0];

  // ==================================================================
  // Checks
  // ==================================================================

  /* verilator lint_off SYNCASYNCNET */
  a_write_clocked : assert property (@(posedge clk) disable iff (!rst_n)
    !fifo_write || report_clock_en || test_mode);
  /* verilator lint_on SYNCASYNCNET */

endmodule
