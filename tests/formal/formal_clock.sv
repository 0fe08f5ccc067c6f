// Clock for the multiclock proofs, read with `read_verilog -formal`: it toggles in every solver step, so a clock
// cycle is two steps.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
