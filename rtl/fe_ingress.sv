// ------------------------------------------------------------------
// fe_ingress.sv
// Front-end RE crossing and window framing
// ------------------------------------------------------------------

module fe_ingress (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        fe_last,
  output logic        fe_ready,

  output logic        fill_valid,
  output logic [1:0]  fill_clock_next,
  output logic        fill_window,
  output logic [10:0] fill_index,
  output logic [31:0] fill_data,
  output logic        win_accepted,
  output logic        win_accepted_id,
  output logic        win_dropped,
  output logic        fe_reset_seen
);

  localparam logic [10:0] LAST_RE = 11'd1119;

  // ==================================================================
  // Reset handshake
  // ==================================================================

  // Each end holds its clearing flag from its own reset until the other
  // end reflects it back, so a short reset pulse still clears both ends.
  logic fe_clearing;
  logic fe_clearing_core;
  logic fe_clearing_seen;
  logic core_clearing;
  logic core_clearing_fe;
  logic core_clear_ack;
  logic core_clearing_seen;
  logic fe_hold;
  logic core_hold;
  logic wr_cleared;

  sync_2ff u_fe_clearing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_clearing),
    .q     (fe_clearing_core)
  );

  sync_2ff u_fe_clearing_echo (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (fe_clearing_core),
    .q     (fe_clearing_seen)
  );

  sync_2ff u_core_clearing_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (core_clearing),
    .q     (core_clearing_fe)
  );

  sync_2ff u_core_clearing_echo (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_clear_ack),
    .q     (core_clearing_seen)
  );

  // The write pointer is cleared at the first edge of the echo, while the
  // core end holds, and the flag falls one clk_fe edge later. The cleared
  // pointer leads the fall by a clk_fe period (36.2 ns), which covers the
  // 11.1 ns crossing bound, a first stage that resolves a cycle late and
  // wr_gray_core.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      wr_cleared <= 1'b0;
    end else if (fe_clearing_seen) begin
      wr_cleared <= 1'b1;
    end
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_clearing <= 1'b1;
    end else if (fe_clearing_seen & wr_cleared) begin
      fe_clearing <= 1'b0;
    end
  end

  // The core flag is acknowledged from the edge that clears the write
  // pointer. rst_fe_n sets the acknowledge, which then stays up as long as
  // the front-end flag, so an rst_fe_n during a core reset leaves the core
  // end holding without a gap. The port stays closed while the acknowledge
  // is up, since a second core reset can still take it as its own.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      core_clear_ack <= 1'b1;
    end else begin
      core_clear_ack <= core_clearing_fe | fe_clearing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clearing <= 1'b1;
    end else if (core_clearing_seen) begin
      core_clearing <= 1'b0;
    end
  end

  assign fe_hold   = fe_clearing | fe_clearing_seen | core_clearing_fe | core_clear_ack;
  assign core_hold = core_clearing | core_clearing_seen | fe_clearing_core;

  // ==================================================================
  // Front-end side
  // ==================================================================

  logic        fe_open;
  logic        port_open;
  logic        skid_in_ready;
  logic        skid_valid;
  logic        skid_ready;
  logic [32:0] skid_data;
  logic        fifo_write;
  logic        fifo_full;
  logic        wr_clear;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_bin_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray_fe;
  logic [32:0] fifo_mem [16];

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_open <= 1'b0;
    end else begin
      fe_open <= !fe_hold;
    end
  end

  // The core clearing flag closes the port at once, since its synchronized
  // copy arrives only after two clk_fe edges. The flag rises only with the
  // asynchronous core reset and falls only while the copy is high, so the
  // port opens on clk_fe edges alone.
  assign port_open = fe_open & !core_clearing_fe & !core_clearing;
  assign fe_ready  = skid_in_ready & port_open;

  skid_buffer #(
    .WIDTH (33)
  ) u_fe_skid (
    .clk       (fe_clk),
    .rst_n     (fe_rst_n),
    .in_valid  (fe_valid & port_open),
    .in_ready  (skid_in_ready),
    .in_data   ({fe_last, fe_data}),
    .out_valid (skid_valid),
    .out_ready (skid_ready),
    .out_data  (skid_data)
  );

  // A core reset flushes the skid entries without writing them
  assign fifo_full  = (wr_gray == {~rd_gray_fe[4:3], rd_gray_fe[2:0]});
  assign skid_ready = core_clearing_fe | !fifo_full;
  assign fifo_write = skid_valid & !fifo_full & !core_clearing_fe;

  assign wr_bin_next = wr_bin + 5'd1;

  // The pointer has no reset, so that it jumps to zero only while the core
  // end holds, at a core reset and at the echo of rst_fe_n. Until the core
  // end sees rst_fe_n it still reads the words written ahead of it.
  assign wr_clear = core_clearing_fe | (fe_clearing_seen & !wr_cleared);

  always_ff @(posedge fe_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (fifo_write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (fifo_write) begin
      fifo_mem[wr_bin[3:0]] <= skid_data;
    end
  end

  // ==================================================================
  // Pointer crossings
  // ==================================================================

  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_sync;
  logic [4:0] wr_gray_core;

  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_fe)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Third pointer stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_core <= '0;
    end else begin
      wr_gray_core <= wr_gray_sync;
    end
  end

  // ==================================================================
  // Core side read
  // ==================================================================

  logic        pop;
  logic [32:0] head;
  logic        head_last;

  assign pop         = (rd_gray != wr_gray_core) & !core_hold;
  assign head        = fifo_mem[rd_bin[3:0]];
  assign head_last   = head[32];
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (core_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // ==================================================================
  // Window framing
  // ==================================================================

  logic        discard;
  logic [10:0] index;
  logic        fe_clearing_prev;
  logic        index_last;
  logic        started;

  assign index_last = (index == LAST_RE);
  assign started    = !discard & (index != 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard      <= 1'b1;
      index        <= '0;
      fill_valid   <= 1'b0;
      win_accepted <= 1'b0;
      win_dropped  <= 1'b0;
    end else begin
      fill_valid   <= pop & !discard;
      win_accepted <= pop & !discard & head_last & index_last;
      win_dropped  <= (pop & !discard & (head_last ^ index_last)) | (core_hold & started);

      if (core_hold) begin
        discard <= 1'b1;
        index   <= '0;
      end else if (pop) begin
        if (discard) begin
          discard <= !head_last;
        end else if (head_last) begin
          index <= '0;
        end else if (index_last) begin
          discard <= 1'b1;
          index   <= '0;
        end else begin
          index <= index + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fill_index <= index;
      fill_data  <= head[31:0];
    end
  end

  // Toggle after the accepted pulse, so the last RE and the pulse both
  // carry the window that was filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_window <= 1'b0;
    end else if (win_accepted) begin
      fill_window <= !fill_window;
    end
  end

  assign win_accepted_id = fill_window;

  // Port 0 clock of the filling window's banks: open for a word popped
  // now, written at the next edge, and for one edge after each write
  logic fill_window_next;

  assign fill_window_next = win_accepted ? !fill_window : fill_window;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      fill_clock_next[w] = (pop & !discard & (fill_window_next == 1'(w)))
                         | (fill_valid & (fill_window == 1'(w)));
    end
  end

  // ==================================================================
  // Front-end reset report
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_clearing_prev <= 1'b0;
      fe_reset_seen    <= 1'b0;
    end else begin
      fe_clearing_prev <= fe_clearing_core;
      fe_reset_seen    <= fe_clearing_core & !fe_clearing_prev;
    end
  end

  // ==================================================================
  // Checks
  // ==================================================================

  // The checks are off while in reset, the only place rst_n meets a clock
  /* verilator lint_off SYNCASYNCNET */
  a_accept_writes : assert property (@(posedge clk) disable iff (!rst_n) !win_accepted || fill_valid);
  a_index_range   : assert property (@(posedge clk) disable iff (!rst_n) !fill_valid || (fill_index <= LAST_RE));

  // The clearing flag falls only while the clk_fe end still holds the port
  // closed, so no clocked change of the flag reaches fe_ready
  a_port_closed_at_clearing_fall : assert property (@(posedge clk) disable iff (!rst_n)
    !$fell(core_clearing) || core_clearing_fe || !fe_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
