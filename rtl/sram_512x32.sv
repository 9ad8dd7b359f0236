// ------------------------------------------------------------------
// sram_512x32.sv
// 512x32 dual-port SRAM macro wrapper
// ------------------------------------------------------------------

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        p0_clock_en,
  input  logic        p0_csb,
  input  logic        p0_web,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_din,
  output logic [31:0] p0_dout,
  input  logic        p1_clock_en,
  input  logic        p1_csb,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_dout
);

  // ==================================================================
  // Port clocks
  // ==================================================================

  // Each port's clock runs only while its enable register is set. The
  // enables come from registers, never from the select decode, because
  // the gate's clock pin leads the macro's by the gate's own delay.
  logic p0_clk;
  logic p1_clk;

  clk_gate u_clk0_gate (
    .clk     (clk),
    .en      (p0_clock_en),
    .test_en (test_en),
    .gclk    (p0_clk)
  );

  clk_gate u_clk1_gate (
    .clk     (clk),
    .en      (p1_clock_en),
    .test_en (test_en),
    .gclk    (p1_clk)
  );

  // Power pins stay unconnected here, the layout flow joins them to the grid
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (p0_csb),
    .web0   (p0_web),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_din),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // ==================================================================
  // Checks
  // ==================================================================

  // A stopped port 0 still holds its last write, and a port 1 read of
  // that word returns X until port 0 sees one more edge. The held write
  // is tracked for the checks alone.
  logic        p0_open;
  logic        p1_open;
  logic        write_held;
  logic [8:0]  write_held_addr;

  assign p0_open = p0_clock_en | test_en;
  assign p1_open = p1_clock_en | test_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else if (p0_open) begin
      write_held <= !p0_csb & !p0_web;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_open) begin
      write_held_addr <= p0_addr;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  a_port0_access_open : assert property (@(posedge clk) disable iff (!rst_n)
    p0_csb || p0_open);

  a_port1_access_open : assert property (@(posedge clk) disable iff (!rst_n)
    p1_csb || p1_open);

  a_read_behind_stopped_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(p1_open && !p1_csb && !p0_open && write_held && (p1_addr == write_held_addr)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
