// Clock inverter wrapper around the kit's inverter cell
module ldpc_clock_inverter (
  input  wire clk,
  output wire inverted_clk
);

  INVx4_ASAP7_75t_R u_cell (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule
