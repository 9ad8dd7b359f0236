// ------------------------------------------------------------------
// res_store.sv
// Residual banks, bank mapping and port arbitration
// ------------------------------------------------------------------

module res_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [1:0]  fill_clock_next,
  input  logic [1:0]  res_p0_clock_next,
  input  logic [1:0]  res_p1_clock_next,

  input  logic        fill_valid,
  input  logic        fill_window,
  input  logic [10:0] fill_index,
  input  logic [31:0] fill_data,

  input  logic        cancel_window,

  input  logic        est_rd_valid,
  input  logic [10:0] est_rd_index0,
  input  logic [10:0] est_rd_index1,
  input  logic        eq_rd_valid,
  input  logic [10:0] eq_rd_index0,
  input  logic [10:0] eq_rd_index1,
  input  logic        pass_rd_valid,
  input  logic [10:0] pass_rd_index0,
  input  logic [10:0] pass_rd_index1,
  output logic [31:0] prd_data0,
  output logic [31:0] prd_data1,

  input  logic        det_rd_valid,
  input  logic [10:0] det_rd_index,
  output logic [31:0] det_raw_data,

  input  logic        wb_valid,
  input  logic [10:0] wb_index0,
  input  logic [10:0] wb_index1,
  input  logic [31:0] wb_data0,
  input  logic [31:0] wb_data1,

  input  logic [2:0]  sp_wr_valid,
  input  logic [8:0]  sp_wr_addr [3],
  input  logic [31:0] sp_wr_data [3],
  input  logic        sp_rd_valid,
  input  logic [1:0]  sp_rd_bank,
  input  logic [8:0]  sp_rd_addr,
  output logic [31:0] sp_rd_data,

  output logic [2:0]  p0_busy,
  output logic [2:0]  p1_busy
);

  // ==================================================================
  // RE index to bank and word
  // ==================================================================

  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    residue_add = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Returns {index div 3, index mod 3}. Quotient bit i is set when the bits
  // above it leave a residue of 2, or 1 with bit i set. Those residues are
  // built as a parallel prefix over alternating bit weights (+1, -1), which
  // keeps the divide to a few gate levels on the macro address paths.
  function automatic logic [10:0] split_index(input logic [10:0] index);
    logic [1:0] prefix [11];
    logic [1:0] upper  [11];
    logic [8:0] word;
    for (int t = 0; t < 11; t++) begin
      prefix[t] = index[10 - t] ? ((t % 2 == 0) ? 2'd1 : 2'd2) : 2'd0;
    end
    for (int level = 0; level < 4; level++) begin
      for (int t = 0; t < 11; t++) begin
        if (((t >> level) & 1) == 1) begin
          prefix[t] = residue_add(prefix[t], prefix[((t >> level) << level) - 1]);
        end
      end
    end
    // weight (-1)^j back to 2^(k - j): negate odd positions (swap bits)
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (bit_index % 2 == 0) begin
        upper[bit_index] = prefix[10 - bit_index];
      end else begin
        upper[bit_index] = {prefix[10 - bit_index][0], prefix[10 - bit_index][1]};
      end
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      word[bit_index] = (upper[bit_index + 1] == 2'd2) || ((upper[bit_index + 1] == 2'd1) && index[bit_index]);
    end
    split_index = {word, upper[0]};
  endfunction

  // ==================================================================
  // Request decode
  // ==================================================================

  logic [8:0]  fill_word;
  logic [1:0]  fill_bank;
  logic        pair_valid;
  logic [8:0]  pair_word0;
  logic [1:0]  pair_bank0;
  logic [8:0]  pair_word1;
  logic [1:0]  pair_bank1;
  logic [8:0]  det_word;
  logic [1:0]  det_bank;
  logic [8:0]  wb_word0;
  logic [8:0]  wb_word1;

  assign {fill_word, fill_bank} = split_index(fill_index);

  // pair clients, one at a time
  // Each pair client's index is split on its own and the results are
  // selected after, so the valids reach the addresses through one select.
  // The pass's valid arrives late from the modulator, so it only enables
  // the selects and never steers an address.
  logic [8:0] est_word0;
  logic [1:0] est_bank0;
  logic [8:0] est_word1;
  logic [1:0] est_bank1;
  logic [8:0] eq_word0;
  logic [1:0] eq_bank0;
  logic [8:0] eq_word1;
  logic [1:0] eq_bank1;
  logic [8:0] pass_word0;
  logic [1:0] pass_bank0;
  logic [8:0] pass_word1;
  logic [1:0] pass_bank1;

  assign {est_word0, est_bank0}   = split_index(est_rd_index0);
  assign {est_word1, est_bank1}   = split_index(est_rd_index1);
  assign {eq_word0, eq_bank0}     = split_index(eq_rd_index0);
  assign {eq_word1, eq_bank1}     = split_index(eq_rd_index1);
  assign {pass_word0, pass_bank0} = split_index(pass_rd_index0);
  assign {pass_word1, pass_bank1} = split_index(pass_rd_index1);

  assign pair_valid = est_rd_valid | eq_rd_valid | pass_rd_valid;
  assign {pair_word0, pair_bank0} = est_rd_valid ? {est_word0, est_bank0} :
                                    eq_rd_valid  ? {eq_word0, eq_bank0} : {pass_word0, pass_bank0};
  assign {pair_word1, pair_bank1} = est_rd_valid ? {est_word1, est_bank1} :
                                    eq_rd_valid  ? {eq_word1, eq_bank1} : {pass_word1, pass_bank1};

  assign {det_word, det_bank}     = split_index(det_rd_index);

  // one-hot bank selects
  logic [2:0] pair_hit0;
  logic [2:0] pair_hit1;
  logic [2:0] det_hit;
  logic [2:0] wb_hit0;
  logic [2:0] wb_hit1;
  logic [2:0] spare_read_hit;
  logic [2:0] fill_hit;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      pair_hit0[b]      = pair_valid && (pair_bank0 == 2'(b));
      pair_hit1[b]      = pair_valid && (pair_bank1 == 2'(b));
      det_hit[b]        = det_rd_valid && (det_bank == 2'(b));
      spare_read_hit[b] = sp_rd_valid && (sp_rd_bank == 2'(b));
      fill_hit[b]       = fill_valid && (fill_bank == 2'(b));
    end
  end

  // A pass pair is written back three edges after its read, so its bank
  // and word are carried down from the read and the divide stays off the
  // port 0 address path
  logic [2:0] carried_hit0  [3];
  logic [2:0] carried_hit1  [3];
  logic [8:0] carried_word0 [3];
  logic [8:0] carried_word1 [3];

  always_ff @(posedge clk) begin
    carried_hit0[0]  <= pair_hit0;
    carried_hit1[0]  <= pair_hit1;
    carried_word0[0] <= pair_word0;
    carried_word1[0] <= pair_word1;
    for (int stage = 1; stage < 3; stage++) begin
      carried_hit0[stage]  <= carried_hit0[stage - 1];
      carried_hit1[stage]  <= carried_hit1[stage - 1];
      carried_word0[stage] <= carried_word0[stage - 1];
      carried_word1[stage] <= carried_word1[stage - 1];
    end
  end

  assign wb_hit0  = {3{wb_valid}} & carried_hit0[2];
  assign wb_hit1  = {3{wb_valid}} & carried_hit1[2];
  assign wb_word0 = carried_word0[2];
  assign wb_word1 = carried_word1[2];

  // banks taken by the pass
  assign p1_busy = pass_rd_valid ? (pair_hit0 | pair_hit1) : 3'b000;
  assign p0_busy = wb_hit0 | wb_hit1;

  // ==================================================================
  // Cancel window ports, per bank
  // ==================================================================

  logic [2:0]  cancel_enable0;
  logic [2:0]  cancel_write0;
  logic [8:0]  cancel_addr0 [3];
  logic [31:0] cancel_din0  [3];
  logic [2:0]  read_enable1;
  logic [8:0]  read_addr1   [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      cancel_write0[b]  = wb_hit0[b] | wb_hit1[b] | sp_wr_valid[b];
      cancel_enable0[b] = cancel_write0[b] | spare_read_hit[b];

      if (wb_hit0[b]) begin
        cancel_addr0[b] = wb_word0;
        cancel_din0[b]  = wb_data0;
      end else if (wb_hit1[b]) begin
        cancel_addr0[b] = wb_word1;
        cancel_din0[b]  = wb_data1;
      end else if (sp_wr_valid[b]) begin
        cancel_addr0[b] = sp_wr_addr[b];
        cancel_din0[b]  = sp_wr_data[b];
      end else begin
        cancel_addr0[b] = sp_rd_addr;
        cancel_din0[b]  = sp_wr_data[b];
      end

      read_enable1[b] = pair_hit0[b] | pair_hit1[b] | det_hit[b];

      if (det_hit[b]) begin
        read_addr1[b] = det_word;
      end else if (pair_bank0 == 2'(b)) begin
        read_addr1[b] = pair_word0;
      end else begin
        read_addr1[b] = pair_word1;
      end
    end
  end

  // ==================================================================
  // Macros
  // ==================================================================

  // The window being filled owns port 0 of its banks. A cancel-side
  // request on that window is dropped, which covers the cycle after a
  // deadline when the next fill already targets the old cancel window.
  logic [31:0] port0_dout [2][3];
  logic [31:0] port1_dout [2][3];

  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar b = 0; b < 3; b++) begin : g_bank
      logic fill_owner;
      logic cancel_owner;
      logic port0_enable;
      logic port0_write;
      logic port1_enable;

      assign fill_owner   = (fill_window == 1'(w));
      assign cancel_owner = (cancel_window == 1'(w)) && !fill_owner;
      assign port0_enable = fill_owner ? fill_hit[b] : (cancel_owner && cancel_enable0[b]);
      assign port0_write  = fill_owner ? fill_hit[b] : (cancel_owner && cancel_write0[b]);
      assign port1_enable = (cancel_window == 1'(w)) && read_enable1[b];

      // port clock enables, one register each beside its macro
      logic port0_clock_en;
      logic port1_clock_en;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port0_clock_en <= 1'b0;
          port1_clock_en <= 1'b0;
        end else begin
          port0_clock_en <= fill_clock_next[w] | res_p0_clock_next[w];
          port1_clock_en <= res_p1_clock_next[w];
        end
      end

      sram_512x32 u_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_en     (test_mode),
        .p0_clock_en (port0_clock_en),
        .p1_clock_en (port1_clock_en),
        .p0_csb   (!port0_enable),
        .p0_web   (!port0_write),
        .p0_wmask (4'hf),
        .p0_addr  (fill_owner ? fill_word : cancel_addr0[b]),
        .p0_din   (fill_owner ? fill_data : cancel_din0[b]),
        .p0_dout  (port0_dout[w][b]),
        .p1_csb   (!port1_enable),
        .p1_addr  (read_addr1[b]),
        .p1_dout  (port1_dout[w][b])
      );
    end
  end

  // ==================================================================
  // Read capture
  // ==================================================================

  // Each reader's word is selected by the bank registered with its read
  // and the static window select, and captured at the next edge. Each
  // port's capture runs only at the edge after one of its reads.
  logic [2:0]  pair_select0;
  logic [2:0]  pair_select1;
  logic [2:0]  det_select;
  logic [2:0]  spare_select;
  logic        port0_capture_en;
  logic        port1_capture_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_select0     <= 3'b000;
      pair_select1     <= 3'b000;
      det_select       <= 3'b000;
      spare_select     <= 3'b000;
      port0_capture_en <= 1'b0;
      port1_capture_en <= 1'b0;
    end else begin
      pair_select0     <= pair_hit0;
      pair_select1     <= pair_hit1;
      det_select       <= det_hit;
      spare_select     <= spare_read_hit;
      port0_capture_en <= |spare_read_hit;
      port1_capture_en <= |(pair_hit0 | pair_hit1 | det_hit);
    end
  end

  logic [31:0] port0_bank_word [3];
  logic [31:0] port1_bank_word [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      port0_bank_word[b] = cancel_window ? port0_dout[1][b] : port0_dout[0][b];
      port1_bank_word[b] = cancel_window ? port1_dout[1][b] : port1_dout[0][b];
    end
  end

  logic port0_capture_clk;
  logic port1_capture_clk;

  clk_gate u_port0_capture_gate (
    .clk     (clk),
    .en      (port0_capture_en),
    .test_en (test_mode),
    .gclk    (port0_capture_clk)
  );

  clk_gate u_port1_capture_gate (
    .clk     (clk),
    .en      (port1_capture_en),
    .test_en (test_mode),
    .gclk    (port1_capture_clk)
  );

  always_ff @(posedge port1_capture_clk) begin
    prd_data0    <= '0;
    prd_data1    <= '0;
    det_raw_data <= '0;
    for (int b = 0; b < 3; b++) begin
      if (pair_select0[b]) begin
        prd_data0 <= port1_bank_word[b];
      end
      if (pair_select1[b]) begin
        prd_data1 <= port1_bank_word[b];
      end
      if (det_select[b]) begin
        det_raw_data <= port1_bank_word[b];
      end
    end
  end

  always_ff @(posedge port0_capture_clk) begin
    sp_rd_data <= '0;
    for (int b = 0; b < 3; b++) begin
      if (spare_select[b]) begin
        sp_rd_data <= port0_bank_word[b];
      end
    end
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  // Reset only disables the checks
  /* verilator lint_off SYNCASYNCNET */
  a_one_pair_client : assert property (@(posedge clk) disable iff (!rst_n)
    (2'(est_rd_valid) + 2'(eq_rd_valid) + 2'(pass_rd_valid)) <= 2'd1);

  a_det_avoids_pass : assert property (@(posedge clk) disable iff (!rst_n)
    !det_rd_valid || ((det_hit & p1_busy) == 3'b000));

  a_spare_read_avoids_pass : assert property (@(posedge clk) disable iff (!rst_n)
    !sp_rd_valid || ((spare_read_hit & p0_busy) == 3'b000));

  a_write_back_carried : assert property (@(posedge clk) disable iff (!rst_n)
    !wb_valid || ((split_index(wb_index0) == {wb_word0, 2'(carried_hit0[2][2] ? 2 : carried_hit0[2][1] ? 1 : 0)})
               && (split_index(wb_index1) == {wb_word1, 2'(carried_hit1[2][2] ? 2 : carried_hit1[2][1] ? 1 : 0)})));

  a_spare_bank_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    !sp_rd_valid || (sp_rd_bank != 2'd3));

  for (genvar b = 0; b < 3; b++) begin : g_port_check
    a_one_port0_user : assert property (@(posedge clk) disable iff (!rst_n)
      (3'(wb_hit0[b]) + 3'(wb_hit1[b]) + 3'(sp_wr_valid[b]) + 3'(spare_read_hit[b])) <= 3'd1);

    a_one_port1_user : assert property (@(posedge clk) disable iff (!rst_n)
      (2'(pair_hit0[b]) + 2'(pair_hit1[b]) + 2'(det_hit[b])) <= 2'd1);

    a_fill_alone : assert property (@(posedge clk) disable iff (!rst_n)
      !(fill_hit[b] && (fill_window == cancel_window)) || !cancel_enable0[b]);
  end

endmodule
