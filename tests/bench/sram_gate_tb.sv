// ----------------------------------------------------------------
// sram_gate_tb.sv
// Port 1 read behind a stopped port 0 write
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gate_tb;

  // ==============================================================
  // Constants
  // ==============================================================

  localparam real HALF_PERIOD = 5.5555;
  localparam real DRIVE_NS    = 1.0;

  localparam bit [8:0]  WORD = 9'h0A5;
  localparam bit [31:0] DATA = 32'hC0DE_2468;

  // ==============================================================
  // Clock, reset and wrappers
  // ==============================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  logic        p0_clock_en = 1'b0;
  logic        p0_csb = 1'b1;
  logic        p0_web = 1'b1;
  logic [8:0]  p0_addr = '0;
  logic [31:0] p0_din = '0;
  logic        p1_clock_en = 1'b0;
  logic        p1_csb = 1'b1;
  logic [8:0]  p1_addr = '0;

  logic [31:0] large_p0_dout;
  logic [31:0] large_p1_dout;
  logic [31:0] small_p0_dout;
  logic [31:0] small_p1_dout;

  sram_512x32 u_large (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .p0_clock_en (p0_clock_en),
    .p0_csb      (p0_csb),
    .p0_web      (p0_web),
    .p0_wmask    (4'hf),
    .p0_addr     (p0_addr),
    .p0_din      (p0_din),
    .p0_dout     (large_p0_dout),
    .p1_clock_en (p1_clock_en),
    .p1_csb      (p1_csb),
    .p1_addr     (p1_addr),
    .p1_dout     (large_p1_dout)
  );

  sram_256x32 u_small (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .p0_clock_en (p0_clock_en),
    .p0_csb      (p0_csb),
    .p0_web      (p0_web),
    .p0_wmask    (4'hf),
    .p0_addr     (p0_addr[7:0]),
    .p0_din      (p0_din),
    .p0_dout     (small_p0_dout),
    .p1_clock_en (p1_clock_en),
    .p1_csb      (p1_csb),
    .p1_addr     (p1_addr[7:0]),
    .p1_dout     (small_p1_dout)
  );

  // ==============================================================
  // Sequence
  // ==============================================================

  int fail_count = 0;

  // Inputs for the next edge, driven after the present one
  task automatic next_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // +hold_write stops port 0 at the edge right after the write, which the
  // controller never does: it keeps the port open for one more edge.
  initial begin
    bit hold_write;
    hold_write = $test$plusargs("hold_write");

    repeat (3) next_edge();
    rst_n = 1'b1;
    repeat (2) next_edge();

    // Write
    p0_clock_en = 1'b1;
    p0_csb = 1'b0;
    p0_web = 1'b0;
    p0_addr = WORD;
    p0_din = DATA;
    next_edge();

    // Port 0 idle or stopped, port 1 reads the written word
    p0_clock_en = !hold_write;
    p0_csb = 1'b1;
    p0_web = 1'b1;
    p1_clock_en = 1'b1;
    p1_csb = 1'b0;
    p1_addr = WORD;
    next_edge();

    p0_clock_en = 1'b0;
    p1_clock_en = 1'b0;
    p1_csb = 1'b1;
    @(negedge clk);
    #(DRIVE_NS);

    $display("%s: read 0x%08h from the 512-word wrapper and 0x%08h from the 256-word one",
             hold_write ? "held write" : "open port", large_p1_dout, small_p1_dout);
    if (large_p1_dout !== DATA) begin
      $display("CHECK FAIL: sram_512x32 port 1 reads 0x%08h, expected 0x%08h", large_p1_dout, DATA);
      fail_count++;
    end
    if (small_p1_dout !== DATA) begin
      $display("CHECK FAIL: sram_256x32 port 1 reads 0x%08h, expected 0x%08h", small_p1_dout, DATA);
      fail_count++;
    end

    repeat (2) next_edge();
    if (fail_count == 0)
      $display("CHECK PASS");
    $finish;
  end

endmodule
