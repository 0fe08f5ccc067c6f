// Correction stages against a copy with one psi mutant, every output compared in every cycle.
module m06_m31_final (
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
  input  wire        closed_parity
);

  wire [88:0] original;
  wire [88:0] mutated;

  ldpc_cnu_final u_original (
    .clk(clk), .rst(rst), .closed_valid(closed_valid), .closed_min(closed_min), .closed_second(closed_second),
    .closed_pos(closed_pos), .closed_phi_min(closed_phi_min), .closed_phi_second(closed_phi_second),
    .closed_sum(closed_sum), .closed_carry(closed_carry), .closed_signs(closed_signs),
    .closed_parity(closed_parity), .busy(original[0]), .message_valid(original[1]),
    .message_signs(original[65:2]), .message_pos(original[71:66]), .message_mag_min(original[79:72]),
    .message_mag_other(original[87:80]), .message_parity(original[88])
  );

  `MUTANT_MODULE u_mutated (
    .clk(clk), .rst(rst), .closed_valid(closed_valid), .closed_min(closed_min), .closed_second(closed_second),
    .closed_pos(closed_pos), .closed_phi_min(closed_phi_min), .closed_phi_second(closed_phi_second),
    .closed_sum(closed_sum), .closed_carry(closed_carry), .closed_signs(closed_signs),
    .closed_parity(closed_parity), .busy(mutated[0]), .message_valid(mutated[1]),
    .message_signs(mutated[65:2]), .message_pos(mutated[71:66]), .message_mag_min(mutated[79:72]),
    .message_mag_other(mutated[87:80]), .message_parity(mutated[88])
  );

  always @* begin
    assert (original == mutated);
  end

endmodule
