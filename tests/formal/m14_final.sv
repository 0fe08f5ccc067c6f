// Correction stages against a copy with mutant 14. Rows close at least two cycles apart, as m14_cnu proves.
module m14_final (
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

  // rows close at least two cycles apart, reset in the first cycle
  reg started = 1'b0;
  reg closed_before = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    closed_before <= closed_valid;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
`ifndef NO_SPACING
    assume (!(closed_before && closed_valid));
`endif
  end

  wire [82:0] original;
  wire [82:0] mutated;
  wire [5:0]  original_pos;
  wire [5:0]  mutated_pos;

  ldpc_cnu_final u_original (
    .clk(clk), .rst(rst), .closed_valid(closed_valid), .closed_min(closed_min), .closed_second(closed_second),
    .closed_pos(closed_pos), .closed_phi_min(closed_phi_min), .closed_phi_second(closed_phi_second),
    .closed_sum(closed_sum), .closed_carry(closed_carry), .closed_signs(closed_signs),
    .closed_parity(closed_parity), .busy(original[0]), .message_valid(original[1]),
    .message_signs(original[65:2]), .message_pos(original_pos), .message_mag_min(original[73:66]),
    .message_mag_other(original[81:74]), .message_parity(original[82])
  );

  `MUTANT_MODULE u_mutated (
    .clk(clk), .rst(rst), .closed_valid(closed_valid), .closed_min(closed_min), .closed_second(closed_second),
    .closed_pos(closed_pos), .closed_phi_min(closed_phi_min), .closed_phi_second(closed_phi_second),
    .closed_sum(closed_sum), .closed_carry(closed_carry), .closed_signs(closed_signs),
    .closed_parity(closed_parity), .busy(mutated[0]), .message_valid(mutated[1]),
    .message_signs(mutated[65:2]), .message_pos(mutated_pos), .message_mag_min(mutated[73:66]),
    .message_mag_other(mutated[81:74]), .message_parity(mutated[82])
  );

  // every other output in every cycle, the position whenever a message is valid
  always @* begin
    if (started) begin
      assert (original == mutated);
      if (original[1]) begin
        assert (original_pos == mutated_pos);
      end
    end
  end

endmodule
