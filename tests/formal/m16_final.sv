// Correction stages of mutant 16: two copies of the unchanged stages, fed closed rows that differ only as the
// check-node unit's front end proves (m16_cnu). The phi terms of a closed row may differ by 534 against 432 on an
// edge of magnitude 2, and the phi sum of the other edges (R) only when both candidates are at most 2 and R is at
// least 432 in both. The stages run on the unit clock, one step a cycle.
module m16_final (
  input  wire        clk,
  input  wire        rst,
  input  wire        closed_valid,
  input  wire [7:0]  closed_min,
  input  wire [7:0]  closed_second,
  input  wire [5:0]  closed_pos,
  input  wire [9:0]  original_phi_min,
  input  wire [9:0]  original_phi_second,
  input  wire [15:0] original_sum,
  input  wire [15:1] original_carry,
  input  wire [9:0]  mutated_phi_min,
  input  wire [9:0]  mutated_phi_second,
  input  wire [15:0] mutated_sum,
  input  wire [15:1] mutated_carry,
  input  wire [63:0] closed_signs,
  input  wire        closed_parity
);

  localparam [15:0] PHI_OF_TWO = 16'd534;
  localparam [15:0] MUTANT_PHI_OF_TWO = 16'd432;
`ifdef FLOOR_VALUE
  localparam [15:0] FLOOR = `FLOOR_VALUE;
`else
  localparam [15:0] FLOOR = 16'd432;
`endif

  function automatic chosen_related;
    input [9:0] first_phi;
    input [9:0] other_phi;
    input [7:0] magnitude;
    begin
      chosen_related = (first_phi == other_phi)
                       || (magnitude == 8'd2 && {6'd0, first_phi} == PHI_OF_TWO
                           && {6'd0, other_phi} == MUTANT_PHI_OF_TWO);
    end
  endfunction

  function automatic rest_related;
    input [15:0] first_rest;
    input [15:0] other_rest;
    input [7:0]  smallest;
    input [7:0]  second;
    begin
      rest_related = (first_rest == other_rest)
                     || (smallest <= 8'd2 && second <= 8'd2 && first_rest >= FLOOR && other_rest >= FLOOR);
    end
  endfunction

  wire [15:0] original_total = original_sum + {original_carry, 1'b0};
  wire [15:0] mutated_total = mutated_sum + {mutated_carry, 1'b0};
  wire [15:0] original_rest = original_total - {6'd0, original_phi_min} - {6'd0, original_phi_second};
  wire [15:0] mutated_rest = mutated_total - {6'd0, mutated_phi_min} - {6'd0, mutated_phi_second};

  // a closed row as the front end delivers it: reset in the first cycle, rows two cycles apart, held between
  // loads outside reset, and related between the copies
  reg         started = 1'b0;
  reg         reset_before = 1'b0;
  reg         closed_before = 1'b0;
  reg [127:0] row_before = 128'd0;

  wire [127:0] row_now = {closed_min, closed_second, closed_pos, original_phi_min, original_phi_second, original_sum,
                          original_carry, mutated_phi_min, mutated_phi_second, mutated_sum, mutated_carry,
                          closed_parity, 5'd0};

  always @(posedge clk) begin
    started <= 1'b1;
    reset_before <= rst;
    closed_before <= closed_valid;
    row_before <= row_now;
  end

  reg [63:0] signs_before = 64'd0;

  always @(posedge clk) begin
    signs_before <= closed_signs;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
    assume (!(closed_before && closed_valid));
    if (started && !closed_valid && !reset_before) begin
      assume (row_now == row_before && closed_signs == signs_before);
    end
    assume (chosen_related(original_phi_min, mutated_phi_min, closed_min));
    assume (chosen_related(original_phi_second, mutated_phi_second, closed_second));
    assume (original_total >= {6'd0, original_phi_min} + {6'd0, original_phi_second});
    assume (mutated_total >= {6'd0, mutated_phi_min} + {6'd0, mutated_phi_second});
    assume (rest_related(original_rest, mutated_rest, closed_min, closed_second));
  end

  wire         original_busy;
  wire         mutated_busy;
  wire         original_valid;
  wire         mutated_valid;
  wire [63:0]  original_signs;
  wire [63:0]  mutated_signs;
  wire [5:0]   original_pos;
  wire [5:0]   mutated_pos;
  wire [7:0]   original_min;
  wire [7:0]   mutated_min;
  wire [7:0]   original_other;
  wire [7:0]   mutated_other;
  wire         original_parity;
  wire         mutated_parity;

  wire [41:0]  original_seen;
  wire [41:0]  mutated_seen;

  ldpc_cnu_final_seen u_original (
    .clk(clk), .rst(rst), .closed_valid(closed_valid), .closed_min(closed_min), .closed_second(closed_second),
    .closed_pos(closed_pos), .closed_phi_min(original_phi_min), .closed_phi_second(original_phi_second),
    .closed_sum(original_sum), .closed_carry(original_carry), .closed_signs(closed_signs),
    .closed_parity(closed_parity), .busy(original_busy), .message_valid(original_valid),
    .message_signs(original_signs), .message_pos(original_pos), .message_mag_min(original_min),
    .message_mag_other(original_other), .message_parity(original_parity), .observed(original_seen)
  );

  ldpc_cnu_final_seen u_mutated (
    .clk(clk), .rst(rst), .closed_valid(closed_valid), .closed_min(closed_min), .closed_second(closed_second),
    .closed_pos(closed_pos), .closed_phi_min(mutated_phi_min), .closed_phi_second(mutated_phi_second),
    .closed_sum(mutated_sum), .closed_carry(mutated_carry), .closed_signs(closed_signs),
    .closed_parity(closed_parity), .busy(mutated_busy), .message_valid(mutated_valid),
    .message_signs(mutated_signs), .message_pos(mutated_pos), .message_mag_min(mutated_min),
    .message_mag_other(mutated_other), .message_parity(mutated_parity), .observed(mutated_seen)
  );

  // stage registers: F2 holds R of the closed row, F3 its Z beside the candidates
  wire        f2_valid = original_seen[41];
  wire [15:0] original_phi_rest = original_seen[40:25];
  wire [15:0] mutated_phi_rest = mutated_seen[40:25];
  wire        f3_valid = original_seen[24];
  wire [7:0]  original_z = original_seen[23:16];
  wire [7:0]  mutated_z = mutated_seen[23:16];
  wire [7:0]  f3_min = original_seen[15:8];
  wire [7:0]  f3_second = original_seen[7:0];

  // every output in every cycle, the magnitudes whenever a message is valid
  always @* begin
`ifndef OUTPUTS_ONLY
    assert (original_seen[41] == mutated_seen[41] && original_seen[24] == mutated_seen[24]);
    assert (original_seen[15:0] == mutated_seen[15:0]);
    assert (!(closed_valid && f2_valid));
    if (f2_valid) begin
      assert (rest_related(original_phi_rest, mutated_phi_rest, closed_min, closed_second));
    end
    if (f3_valid) begin
      assert ((original_z == mutated_z)
              || (f3_min <= 8'd2 && f3_second <= 8'd2 && original_z <= 8'd3 && mutated_z <= 8'd3));
    end
`endif
    assert (original_busy == mutated_busy && original_valid == mutated_valid);
    assert (original_signs == mutated_signs && original_pos == mutated_pos && original_parity == mutated_parity);
`ifndef NO_VALID_GUARD
    if (original_valid) begin
`endif
      assert (original_min == mutated_min && original_other == mutated_other);
`ifndef NO_VALID_GUARD
    end
`endif
  end

endmodule
