// Reset synchronizer: asserted asynchronously, released on the second clock edge.
module ldpc_reset_sync (
  input  wire clk,
  input  wire reset_n,
  output wire rst
);

  // These are the only asynchronously reset flops of the design, and they stay out of the scan chains.
  reg [1:0] release_stages;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  assign rst = ~release_stages[1];

endmodule
