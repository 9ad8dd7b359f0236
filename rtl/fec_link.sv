// ------------------------------------------------------------------
// fec_link.sv
// LLR and payload links, stream tags, payload store
// ------------------------------------------------------------------

module fec_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        p_p0_clock_next,
  input  logic        p_p1_clock_next,

  input  logic        stream_start,
  input  logic        stream_abort,
  input  logic [2:0]  user_slot,
  input  logic [3:0]  user_hyp,
  input  logic [3:0]  window_number,
  input  logic [1:0]  cur_mod,
  input  logic [1:0]  cur_rv,
  input  logic [11:0] cur_k,
  output logic        stream_done,
  output logic [7:0]  stream_tag,
  input  logic        fe_reset_seen,
  output logic        stream_hold,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic        llr_last,

  output logic        fec_llr_valid,
  output logic [47:0] fec_llr_data,
  output logic        fec_llr_last,
  input  logic        fec_llr_ready,

  input  logic        fec_pl_valid,
  input  logic [31:0] fec_pl_data,
  input  logic        fec_pl_last,
  input  logic        fec_pl_crc_ok,
  output logic        fec_pl_ready,

  output logic        pl_done,
  output logic        pl_crc_ok,
  output logic        pl_timeout,
  output logic        pl_half,
  output logic        pl_discard,

  input  logic        rc_p_rd_valid0,
  input  logic [7:0]  rc_p_rd_addr0,
  input  logic        rc_p_rd_valid1,
  input  logic [7:0]  rc_p_rd_addr1,
  output logic [31:0] p_rd_data0,
  output logic [31:0] p_rd_data1
);

  localparam logic [47:0] ABORT_BEAT    = 48'h820820820820;
  localparam logic [12:0] TIMEOUT_LAST  = 13'd7999;

  // ==================================================================
  // LLR link
  // ==================================================================

  typedef enum logic [1:0] {
    LLR_IDLE,
    LLR_HEADER,
    LLR_DATA,
    LLR_FLUSH
  } llr_state_t;

  llr_state_t  llr_state;
  logic        abort_pending;
  logic [7:0]  tag;

  logic        link_in_valid;
  logic        link_in_ready;
  logic [48:0] link_in_data;
  logic [48:0] link_out_data;
  logic [47:0] header;
  logic [1:0]  header_mod;
  logic [12:0] header_e;
  logic        send_header;
  logic        cut;
  logic        last_taken;

  // Header fields
  always_comb begin
    case (cur_mod)
      2'd0:    header_e = 13'd1036;
      2'd1:    header_e = 13'd2072;
      default: header_e = 13'd4144;
    endcase
  end

  assign header_mod = cur_mod[1] ? 2'd2 : cur_mod;

  assign header = {tag, user_slot, header_mod, cur_rv, cur_k, header_e, user_hyp, window_number};

  // Beat select into the link buffer
  assign send_header = ~abort_pending & (llr_state == LLR_HEADER);

  assign link_in_valid = abort_pending | send_header | ((llr_state == LLR_DATA) & llr_valid & ~stream_abort);

  always_comb begin
    if (abort_pending) begin
      link_in_data = {1'b1, ABORT_BEAT};
    end else if (send_header) begin
      link_in_data = {1'b0, header};
    end else begin
      link_in_data = {llr_last, llr_data};
    end
  end

  // A stream_abort blocks the beat offered in its own cycle, because the
  // equalizer is stopped in that cycle too.
  assign llr_ready = link_in_ready & (llr_state == LLR_DATA) & ~stream_abort;

  skid_buffer #(
    .WIDTH (49)
  ) u_llr_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (link_in_valid),
    .in_ready  (link_in_ready),
    .in_data   (link_in_data),
    .out_valid (fec_llr_valid),
    .out_ready (fec_llr_ready),
    .out_data  (link_out_data)
  );

  assign fec_llr_last = link_out_data[48];
  assign fec_llr_data = link_out_data[47:0];

  // Stream sequence. A deadline in the cycle whose closing edge takes the
  // last beat arrives as stream_abort together with stream_done, so the
  // cut also holds while stream_done is high.
  assign cut        = stream_abort & ((llr_state != LLR_IDLE) | stream_done);
  assign last_taken = fec_llr_valid & fec_llr_ready & fec_llr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_state   <= LLR_IDLE;
      tag         <= 8'd0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      if (cut) begin
        llr_state <= LLR_IDLE;
      end else begin
        case (llr_state)
          LLR_IDLE: begin
            if (stream_start) begin
              llr_state <= LLR_HEADER;
              tag       <= (tag == 8'd255) ? 8'd1 : tag + 8'd1;
            end
          end
          LLR_HEADER: begin
            if (send_header & link_in_ready) begin
              llr_state <= LLR_DATA;
            end
          end
          LLR_DATA: begin
            if (llr_valid & llr_ready & llr_last) begin
              llr_state <= LLR_FLUSH;
            end
          end
          default: begin
            if (last_taken) begin
              llr_state   <= LLR_IDLE;
              stream_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // The reset value sends the abort beat that must lead the link after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
    end else if (cut) begin
      abort_pending <= 1'b1;
    end else if (link_in_ready) begin
      abort_pending <= 1'b0;
    end
  end

  assign stream_tag = tag;

  // ==================================================================
  // Payloads across a core reset
  // ==================================================================

  // The FEC block is not on the core reset, so it can still return the
  // payload of a stream that it took whole, with the tag that the next
  // stream reuses after the reset. payload_due has no reset and records
  // across a core reset that such a payload can still be in time: from the
  // last beat of a stream, and from any front-end reset, after which the
  // block cannot know whether one is due, as at power-up. The clearing
  // handshake holds the front-end flag until the core end has seen it, so
  // a front-end reset before or with a core reset reaches the core within
  // the first cycles after the release, which the hold covers.
  logic        stream_end;
  logic        payload_due;
  logic [12:0] due_count;
  logic        due_over;
  logic [2:0]  since_release;
  logic        settling;

  assign stream_end = last_taken & (fec_llr_data != ABORT_BEAT);
  assign due_over   = (due_count == TIMEOUT_LAST);
  assign settling   = (since_release != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_count <= 13'd0;
    end else if (stream_end | fe_reset_seen) begin
      due_count <= 13'd0;
    end else if (!due_over) begin
      due_count <= due_count + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 3'd0;
    end else if (settling) begin
      since_release <= since_release + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_end | fe_reset_seen) begin
      payload_due <= 1'b1;
    end else if (due_over) begin
      payload_due <= 1'b0;
    end
  end

  // Streams held after the release while a payload may be due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_hold <= 1'b1;
    end else begin
      stream_hold <= stream_hold & (settling | payload_due);
    end
  end

  // ==================================================================
  // Payload link
  // ==================================================================

  typedef enum logic [1:0] {
    PL_HEADER,
    PL_TAKE,
    PL_DROP
  } pl_state_t;

  pl_state_t   pl_state;
  logic        beat_valid;
  logic [33:0] beat;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_crc_ok;

  logic        in_flight;
  logic [12:0] timer;
  logic        timer_run;
  logic        timeout_fire;

  logic        header_beat;
  logic        header_take;
  logic        data_beat;
  logic        copy;
  logic [6:0]  word;
  logic [6:0]  word_last;
  logic        copy_end;
  logic        overrun;
  logic        length_ok;
  logic        payload_taken;

  skid_buffer #(
    .WIDTH (34)
  ) u_pl_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fec_pl_valid),
    .in_ready  (fec_pl_ready),
    .in_data   ({fec_pl_crc_ok, fec_pl_last, fec_pl_data}),
    .out_valid (beat_valid),
    .out_ready (1'b1),
    .out_data  (beat)
  );

  assign beat_crc_ok = beat[33];
  assign beat_last   = beat[32];
  assign beat_data   = beat[31:0];

  // Packet decode
  assign word_last = 7'((cur_k - 12'd1) >> 5);

  assign header_beat   = beat_valid & (pl_state == PL_HEADER);
  assign header_take   = header_beat & in_flight & (beat_data[31:24] == tag) & ~beat_last;
  assign data_beat     = beat_valid & (pl_state == PL_TAKE);
  assign copy_end      = copy & (word == word_last);
  assign length_ok     = copy_end & ~overrun;
  assign payload_taken = data_beat & beat_last & length_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_state   <= PL_HEADER;
      pl_done    <= 1'b0;
      pl_discard <= 1'b0;
      pl_half    <= 1'b1;
    end else begin
      pl_done    <= payload_taken;
      pl_discard <= (header_beat & ~header_take) | (data_beat & beat_last & ~length_ok);
      if (payload_taken) begin
        pl_half <= ~pl_half;
      end
      case (pl_state)
        PL_HEADER: begin
          if (header_take) begin
            pl_state <= PL_TAKE;
          end else if (header_beat & ~beat_last) begin
            pl_state <= PL_DROP;
          end
        end
        PL_TAKE: begin
          if (data_beat & beat_last) begin
            pl_state <= PL_HEADER;
          end
        end
        default: begin
          if (beat_valid & beat_last) begin
            pl_state <= PL_HEADER;
          end
        end
      endcase
    end
  end

  // Word position in the packet
  always_ff @(posedge clk) begin
    if (header_beat) begin
      copy      <= 1'b0;
      word      <= 7'd0;
      overrun   <= 1'b0;
      pl_crc_ok <= beat_crc_ok;
    end else if (data_beat) begin
      if (copy_end) begin
        overrun <= 1'b1;
      end
      if (~copy & (word == word_last)) begin
        copy <= 1'b1;
        word <= 7'd0;
      end else begin
        word <= word + 7'd1;
      end
    end
  end

  // Exchange and time-out
  assign timer_run    = in_flight & (pl_state != PL_TAKE) & ~header_take;
  assign timeout_fire = timer_run & (timer == TIMEOUT_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight  <= 1'b0;
      timer      <= 13'd0;
      pl_timeout <= 1'b0;
    end else begin
      pl_timeout <= timeout_fire;
      if (stream_abort | payload_taken | timeout_fire) begin
        in_flight <= 1'b0;
      end else if (stream_done) begin
        in_flight <= 1'b1;
        timer     <= 13'd1;
      end else if (timer_run) begin
        timer <= timer + 13'd1;
      end
    end
  end

  // ==================================================================
  // Payload store
  // ==================================================================

  logic        p0_csb;
  logic        p0_web;
  logic [7:0]  p0_addr;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic [7:0]  write_addr;

  assign write_addr = {~pl_half, copy, word[5:0]};

  assign p0_csb  = ~(data_beat | rc_p_rd_valid0);
  assign p0_web  = ~data_beat;
  assign p0_addr = data_beat ? write_addr : rc_p_rd_addr0;

  // Port 0 runs for the re-encoder's phase and while a payload packet is
  // taken, one edge longer than either
  logic take_next;

  assign take_next = (pl_state == PL_HEADER) ? header_take :
                     (pl_state == PL_TAKE)   ? ~(data_beat & beat_last) : 1'b0;

  logic p0_clock_en;
  logic p1_clock_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_clock_en <= 1'b0;
      p1_clock_en <= 1'b0;
    end else begin
      p0_clock_en <= p_p0_clock_next | take_next | (pl_state == PL_TAKE);
      p1_clock_en <= p_p1_clock_next;
    end
  end

  sram_256x32 u_payload_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_mode),
    .p0_clock_en (p0_clock_en),
    .p1_clock_en (p1_clock_en),
    .p0_csb   (p0_csb),
    .p0_web   (p0_web),
    .p0_wmask (4'hF),
    .p0_addr  (p0_addr),
    .p0_din   (beat_data),
    .p0_dout  (p0_dout),
    .p1_csb   (~rc_p_rd_valid1),
    .p1_addr  (rc_p_rd_addr1),
    .p1_dout  (p1_dout)
  );

  // Raw capture, nothing in front of these flops
  always_ff @(posedge clk) begin
    p_rd_data0 <= p0_dout;
    p_rd_data1 <= p1_dout;
  end

  // ==================================================================
  // Checks
  // ==================================================================

  /* verilator lint_off SYNCASYNCNET */
  a_no_read_during_write : assert property (@(posedge clk) disable iff (!rst_n) !(data_beat && rc_p_rd_valid0));
  a_start_when_idle      : assert property (@(posedge clk) disable iff (!rst_n) !stream_start || (llr_state == LLR_IDLE));
  /* verilator lint_on SYNCASYNCNET */

endmodule
