// Behavioural model of the kit's integrated clock gate for the formal proofs, read with `read_verilog -formal`
// under `multiclock on` and driven by formal_clock, whose clock is low for one solver step and high for the next.
// The enable of the low step passes while the clock is high, as the cell's latch holds it. The model has no hold
// path and no initial value, so two copies of a unit whose gates see the same inputs share one gate in the proof.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_before;

  always @($global_clock) begin
    enable_before <= ENA | SE;
  end

  assign GCLK = CLK & enable_before;

endmodule
