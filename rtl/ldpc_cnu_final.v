// Correction stages of the check-node unit. F1 removes the terms of the two smallest magnitudes from the row's phi
// sum, and F2 turns the rest back into a magnitude Z through the theta table. F3 corrects both candidates a as
// min(a, Z) + psi(a + Z) - psi(|a - Z|), clamped to 0..255.
module ldpc_cnu_final (
  input  wire        clk,
  input  wire        rst,
  input  wire        closed_valid,
  input  wire [7:0]  closed_min,
  input  wire [7:0]  closed_second,
  input  wire [5:0]  closed_pos,
  input  wire [9:0]  closed_phi_min,
  input  wire [9:0]  closed_phi_second,
  input  wire [15:0] closed_sum,
  input  wire [15:1] closed_carry,
  input  wire [63:0] closed_signs,
  input  wire        closed_parity,
  output wire        busy,
  output reg         message_valid,
  output reg  [63:0] message_signs,
  output reg  [5:0]  message_pos,
  output reg  [7:0]  message_mag_min,
  output reg  [7:0]  message_mag_other,
  output reg         message_parity
);

  reg        f2_valid;
  reg [15:0] phi_rest;
  reg        f3_valid;
  reg [7:0]  rest_magnitude;
  reg [7:0]  f3_min;
  reg [7:0]  f3_second;

  assign busy = closed_valid | f2_valid | f3_valid | message_valid;

  // F1: phi sum of the other edges
  always @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= closed_valid;
    end
    phi_rest <= closed_sum + {closed_carry, 1'b0} - {6'd0, closed_phi_min} - {6'd0, closed_phi_second};
  end

  // F2: back to a magnitude
  wire [7:0] theta_value;

  ldpc_theta_table u_theta (
    .argument(phi_rest),
    .value(theta_value)
  );

  // Signs, position and parity go to the outputs one cycle ahead of the magnitudes, straight from the closed
  // registers. Rows close at least two cycles apart, so the previous message has been taken by then.
  always @(posedge clk) begin
    if (rst) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
    rest_magnitude <= theta_value;
    f3_min <= closed_min;
    f3_second <= closed_second;
    if (f2_valid) begin
      message_signs <= closed_signs;
      message_pos <= closed_pos;
      message_parity <= closed_parity;
    end
  end

  // F3: corrected magnitudes
  wire [7:0] candidate [0:1];
  wire [7:0] corrected [0:1];

  assign candidate[0] = f3_min;
  assign candidate[1] = f3_second;

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : corrections
      wire       below = candidate[slot] < rest_magnitude;
      wire [7:0] smaller = below ? candidate[slot] : rest_magnitude;
      wire [8:0] total = {1'b0, candidate[slot]} + {1'b0, rest_magnitude};
      wire [7:0] distance = below ? rest_magnitude - candidate[slot] : candidate[slot] - rest_magnitude;
      wire [2:0] psi_total;
      wire [2:0] psi_distance;

      ldpc_psi_table u_psi_total (
        .argument(total),
        .value(psi_total)
      );

      ldpc_psi_table u_psi_distance (
        .argument({1'b0, distance}),
        .value(psi_distance)
      );

      wire [9:0] sum = {2'b00, smaller} + {7'd0, psi_total} - {7'd0, psi_distance};

      assign corrected[slot] = sum[9] ? 8'd0 : (sum[8] ? 8'd255 : sum[7:0]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= f3_valid;
    end
    message_mag_other <= corrected[0];
    message_mag_min <= corrected[1];
  end

endmodule
