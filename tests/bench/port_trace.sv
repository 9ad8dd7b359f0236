// ----------------------------------------------------------------
// port_trace.sv
// Port values of pampero_sic at each clock
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module port_trace (
  input logic        clk_core,
  input logic        clk_fe,
  input logic        clk_mac,
  input logic        rst_core_n,
  input logic        rst_fe_n,
  input logic        rst_mac_n,
  input logic        fe_valid,
  input logic [31:0] fe_data,
  input logic        fe_last,
  input logic        fe_ready,
  input logic        fec_llr_valid,
  input logic [47:0] fec_llr_data,
  input logic        fec_llr_last,
  input logic        fec_llr_ready,
  input logic        fec_pl_valid,
  input logic [31:0] fec_pl_data,
  input logic        fec_pl_last,
  input logic        fec_pl_crc_ok,
  input logic        fec_pl_ready,
  input logic        mac_rpt_valid,
  input logic [31:0] mac_rpt_data,
  input logic        mac_rpt_last,
  input logic        mac_rpt_ready,
  input logic        reg_req,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  // Each clock's ports are sampled in the middle of its cycle and printed
  // with the count of its rising edges whenever one of them has changed.
  longint core_edge = 0;
  longint fe_edge   = 0;
  longint mac_edge  = 0;
  string  core_last = "";
  string  fe_last_line = "";
  string  mac_last  = "";

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_fe)   fe_edge++;
  always @(posedge clk_mac)  mac_edge++;

  always @(negedge clk_core) begin
    string line;
    line = $sformatf("rst %b llr %b %h %b %b pl %b %h %b %b %b reg %b %b %h %h %b %h",
                     rst_core_n, fec_llr_valid, fec_llr_data, fec_llr_last, fec_llr_ready,
                     fec_pl_valid, fec_pl_data, fec_pl_last, fec_pl_crc_ok, fec_pl_ready,
                     reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata);
    if (line != core_last)
      $display("trace core %0d: %s", core_edge, line);
    core_last = line;
  end

  always @(negedge clk_fe) begin
    string line;
    line = $sformatf("rst %b fe %b %h %b %b", rst_fe_n, fe_valid, fe_data, fe_last, fe_ready);
    if (line != fe_last_line)
      $display("trace fe %0d: %s", fe_edge, line);
    fe_last_line = line;
  end

  always @(negedge clk_mac) begin
    string line;
    line = $sformatf("rst %b rpt %b %h %b %b", rst_mac_n, mac_rpt_valid, mac_rpt_data, mac_rpt_last,
                     mac_rpt_ready);
    if (line != mac_last)
      $display("trace mac %0d: %s", mac_edge, line);
    mac_last = line;
  end

endmodule

bind pampero_sic port_trace u_port_trace (.*);
