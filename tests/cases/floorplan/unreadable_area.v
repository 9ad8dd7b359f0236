// Netlist whose cell area the outline derivation cannot read: one master
// is not in the library.
module pampero_sic (input clk, input d, output q);
  sky130_fd_sc_hd__dfxtp_1 r0 (.CLK(clk), .D(d), .Q(n0));
  sky130_fd_sc_hd__nosuchcell_1 u0 (.A(n0), .X(q));
endmodule
