// Macros as black boxes for the reader proofs, which cut them out and compare their pins, and the kit's
// clock inverter.
(* blackbox *)
module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output wire [38:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);
endmodule

module INVx4_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = !A;

endmodule
