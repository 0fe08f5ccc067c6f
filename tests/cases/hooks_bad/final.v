// Bad case of make hooks: a netlist in which synthesis kept the loader's hooks
// and merged the row sequencer's stop decision away.
module corsica_ldpc (core_clk);
  input core_clk;
  wire \u_loader.header_go ;
  wire \u_loader.header_applies ;
  wire \u_core.u_row_seq.last_iteration ;
  AND2x2_ASAP7_75t_R _1_ (.A(\u_loader.header_go ), .B(\u_loader.header_applies ), .Y(\u_core.u_row_seq.last_iteration ));
  INVx1_ASAP7_75t_R _2_ (.A(\u_core.u_row_seq.last_iteration ), .Y(\u_loader.header_go ));
  INVx1_ASAP7_75t_R _3_ (.A(\u_loader.header_go ), .Y(\u_loader.header_applies ));
endmodule
