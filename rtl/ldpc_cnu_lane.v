// One check-node lane: input register, q = lambda - u, sign and clamped magnitude, phi of the magnitude.
module ldpc_cnu_lane (
  input  wire        clk,
  input  wire [9:0]  read_lambda,
  input  wire [8:0]  read_old_message,
  output reg  [10:0] q,
  output reg         q_sign,
  output reg  [7:0]  magnitude,
  output reg         lambda_sign,
  output wire [9:0]  phi
);

  reg [9:0] lambda;
  reg [8:0] old_message;

  // input register
  always @(posedge clk) begin
    lambda <= read_lambda;
    old_message <= read_old_message;
  end

  // q and its magnitude
  wire [10:0] lambda_wide = {lambda[9], lambda};
  wire [10:0] old_wide = {{2{old_message[8]}}, old_message};
  wire [10:0] forward = lambda_wide - old_wide;
  wire [9:0]  backward = old_wide[9:0] - lambda_wide[9:0];
  wire [9:0]  absolute = forward[10] ? backward : forward[9:0];
  wire [7:0]  clamped = (absolute[9:8] != 2'b00) ? 8'd255 : absolute[7:0];

  always @(posedge clk) begin
    q <= forward;
    q_sign <= forward[10];
    magnitude <= clamped;
    lambda_sign <= lambda[9];
  end

  ldpc_phi_table u_phi (
    .argument(magnitude),
    .value(phi)
  );

endmodule
