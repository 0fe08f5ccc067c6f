// Front end of the check-node unit, up to the closed-row registers, against a copy with mutant 16, which reads
// phi(2) as 432 instead of 534 in lane 3. The copies differ only in the phi values that they carry and in the
// phi sums. The proof follows each word and row with counts and plain sums beside the unit's pipeline:
//   n  lane-3 edges of magnitude 2 in the word or row, the only edges whose phi values differ (by 102);
//   d  how many of the two chosen phi values (smallest and second magnitude) differ between the copies;
//   G  the plain phi sum of each copy, which the unit's carry-save registers must equal.
// Then G(original) - G(mutated) = 102 n, and the rest R = G - chosen differs by 102 (n - d). Where n > d, an edge
// of magnitude 2 was not chosen, so both chosen magnitudes are at most 2, and the mutated rest holds at least
// 432, that edge's phi value. This is the relation that m16_final takes from the closed-row registers on.
//
// The claims, each proved in a task of its own (m16_front.sby) that assumes only claims proved before it:
//   AGREE       every register that carries no phi value is equal in the two copies, lane 3's phi values are
//               related, the unit clock's enables are equal, rows close two cycles apart and closed rows hold
//               between loads;
//   WORD_*      the relation at the C3 registers of the low and high word: sums, chosen values, the second
//               magnitude where an edge was not chosen, and the mutated rest;
//   TREES       each carry-save level adds up, and the bits that C3 drops are zero;
//   CARRY_*     the carry-save registers at C3, in the open row and in the closed row equal the plain sums;
//   ROW_*, CLOSED_REST  the same four parts for the open and the closed row;
//   CLOSED      the closed row as m16_final takes it, and the front end's q outputs.
module m16_front (
  input  wire        rst,
  input  wire        scan_en,
  input  wire        read_valid,
  input  wire [79:0] read_lambda,
  input  wire [71:0] read_old_message,
  input  wire [7:0]  read_mask,
  input  wire        read_row_end,
  input  wire [2:0]  read_row_end_lane,
  input  wire [47:0] read_edge,
  input  wire        final_busy
);

  localparam [9:0]  PHI_OF_TWO = 10'd534;
  localparam [9:0]  MUTANT_PHI_OF_TWO = 10'd432;
  localparam [17:0] DIFFERENCE = 18'd102;
  localparam [17:0] PHI_MAX = 18'd887;
  localparam [17:0] FLOOR = 18'd432;
  localparam [6:0]  ROW_EDGES_MAX = 7'd64;

  // functional mode, reset in the first cycle, row ends at least two cycles apart
  wire clk;

  formal_clock u_clock (
    .clk(clk)
  );

  reg started = 1'b0;
  reg row_end_before = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    row_end_before <= read_valid & read_row_end;
  end

  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
    assume (!(row_end_before && read_valid && read_row_end));
  end

  // the two copies
  wire         original_q_valid;
  wire         mutated_q_valid;
  wire [87:0]  original_q;
  wire [87:0]  mutated_q;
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
  wire [832:0] seen_original;
  wire [832:0] seen_mutated;
  wire [656:0] agreed_original;
  wire [656:0] agreed_mutated;
  wire         original_enable;
  wire         mutated_enable;

  ldpc_cnu_o16f u_original (
    .clk(clk), .rst(rst), .scan_en(scan_en), .read_valid(read_valid), .read_lambda(read_lambda),
    .read_old_message(read_old_message), .read_mask(read_mask), .read_row_end(read_row_end),
    .read_row_end_lane(read_row_end_lane), .read_edge(read_edge), .q_valid(original_q_valid),
    .q_value(original_q), .message_valid(original_valid), .message_signs(original_signs),
    .message_pos(original_pos), .message_mag_min(original_min), .message_mag_other(original_other),
    .message_parity(original_parity), .shared_final_busy(final_busy), .own_gate_enable(original_enable),
    .observed(seen_original), .agreed(agreed_original)
  );

  `MUTANT_MODULE u_mutated (
    .clk(clk), .rst(rst), .scan_en(scan_en), .read_valid(read_valid), .read_lambda(read_lambda),
    .read_old_message(read_old_message), .read_mask(read_mask), .read_row_end(read_row_end),
    .read_row_end_lane(read_row_end_lane), .read_edge(read_edge), .q_valid(mutated_q_valid),
    .q_value(mutated_q), .message_valid(mutated_valid), .message_signs(mutated_signs),
    .message_pos(mutated_pos), .message_mag_min(mutated_min), .message_mag_other(mutated_other),
    .message_parity(mutated_parity), .shared_unit_clk(seen_original[296]), .shared_final_busy(final_busy),
    .own_gate_enable(mutated_enable), .observed(seen_mutated), .agreed(agreed_mutated)
  );

  // observed registers that carry no phi value, taken from the original copy (proof_agree shows them equal)
  wire        unit_clk = seen_original[296];
  wire        c1_valid = seen_original[442];
  wire        c1_row_end = seen_original[441];
  wire        c2_row_end = seen_original[440];
  wire        c2_valid = seen_original[16];
  wire [7:0]  c2_low = seen_original[15:8];
  wire [7:0]  c2_high_lanes = seen_original[7:0];
  wire        c3_valid = seen_original[295];
  wire        c3_row_end = seen_original[294];
  wire [8:0]  c3_low_min = seen_original[293:285];
  wire [8:0]  c3_low_second = seen_original[284:276];
  wire [8:0]  c3_high_min = seen_original[223:215];
  wire [8:0]  c3_high_second = seen_original[214:206];
  wire [8:0]  row_min = seen_original[153:145];
  wire [8:0]  row_second = seen_original[144:136];
  wire        closed_valid = seen_original[84];
  wire [7:0]  closed_min = seen_original[83:76];
  wire [7:0]  closed_second = seen_original[75:68];

  // phi values of each copy at C2 (from the magnitude registers), and the chosen ones of each word, row and
  // closed row
  wire [79:0] c2_phi_o = seen_original[522:443];
  wire [79:0] c2_phi_m = seen_mutated[522:443];
  wire [9:0]  low_pm_o = seen_original[275:266];
  wire [9:0]  low_pm_m = seen_mutated[275:266];
  wire [9:0]  low_ps_o = seen_original[265:256];
  wire [9:0]  low_ps_m = seen_mutated[265:256];
  wire [9:0]  high_pm_o = seen_original[205:196];
  wire [9:0]  high_pm_m = seen_mutated[205:196];
  wire [9:0]  high_ps_o = seen_original[195:186];
  wire [9:0]  high_ps_m = seen_mutated[195:186];
  wire [9:0]  row_pm_o = seen_original[135:126];
  wire [9:0]  row_pm_m = seen_mutated[135:126];
  wire [9:0]  row_ps_o = seen_original[125:116];
  wire [9:0]  row_ps_m = seen_mutated[125:116];
  wire [9:0]  closed_pm_o = seen_original[67:58];
  wire [9:0]  closed_pm_m = seen_mutated[67:58];
  wire [9:0]  closed_ps_o = seen_original[57:48];
  wire [9:0]  closed_ps_m = seen_mutated[57:48];

  // the unit's carry-save phi sums, as the row merge and the correction stages add them
  function automatic [15:0] word_total;
    input [10:0] sum;
    input [10:0] carry;
    input [9:0]  rest;
    begin
      word_total = {5'd0, sum} + {4'd0, carry, 1'b0} + {5'd0, rest, 1'b0};
    end
  endfunction

  wire [15:0] low_total_o = word_total(seen_original[255:245], seen_original[244:234], seen_original[233:224]);
  wire [15:0] low_total_m = word_total(seen_mutated[255:245], seen_mutated[244:234], seen_mutated[233:224]);
  wire [15:0] high_total_o = word_total(seen_original[185:175], seen_original[174:164], seen_original[163:154]);
  wire [15:0] high_total_m = word_total(seen_mutated[185:175], seen_mutated[174:164], seen_mutated[163:154]);
  wire [15:0] row_total_o = seen_original[115:100] + {seen_original[99:85], 1'b0};
  wire [15:0] row_total_m = seen_mutated[115:100] + {seen_mutated[99:85], 1'b0};
  wire [15:0] closed_total_o = seen_original[47:32] + {seen_original[31:17], 1'b0};
  wire [15:0] closed_total_m = seen_mutated[47:32] + {seen_mutated[31:17], 1'b0};

  function automatic chosen_related;
    input [9:0] original_phi;
    input [9:0] mutated_phi;
    input [8:0] magnitude;
    begin
      chosen_related = (original_phi == mutated_phi)
                       || (magnitude == 9'd2 && original_phi == PHI_OF_TWO && mutated_phi == MUTANT_PHI_OF_TWO);
    end
  endfunction

  function automatic [15:0] lane_sum;
    input [79:0] phi;
    input [7:0]  lanes;
    integer lane;
    begin
      lane_sum = 16'd0;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        lane_sum = lane_sum + (lanes[lane] ? {6'd0, phi[10 * lane +: 10]} : 16'd0);
      end
    end
  endfunction

  function [3:0] count_of;
    input [7:0] lanes;
    integer lane;
    begin
      count_of = 4'd0;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        count_of = count_of + {3'd0, lanes[lane]};
      end
    end
  endfunction

  // how many of the two chosen phi values differ
  function automatic [1:0] chosen_differ;
    input [9:0] pm_o;
    input [9:0] pm_m;
    input [9:0] ps_o;
    input [9:0] ps_m;
    begin
      chosen_differ = {1'b0, pm_o != pm_m} + {1'b0, ps_o != ps_m};
    end
  endfunction

  // the relation of one word, row or closed row: n edges differ, the chosen ones are related, and the mutated
  // copy's rest holds at least 432 where a differing edge was not chosen. The closed row keeps eight bits
  // of each magnitude, so that a row without a second edge closes with a second of 0: its order is not claimed.
  function automatic group_related;
    input [15:0] sum_o;
    input [15:0] sum_m;
    input [6:0]  n;
    input [6:0]  count;
    input [9:0]  pm_o;
    input [9:0]  pm_m;
    input [9:0]  ps_o;
    input [9:0]  ps_m;
    input [8:0]  smallest;
    input [8:0]  second;
    input        ordered;
    input [3:0]  parts;
    reg   [1:0]  d;
    reg   [17:0] unchosen;
    begin
      d = chosen_differ(pm_o, pm_m, ps_o, ps_m);
      unchosen = {11'd0, n} - {16'd0, d};
      group_related = 1'b1;
      // the sums: n differing edges, at most 887 an edge
      if (parts[0]) begin
        group_related = group_related
                        && {2'd0, sum_o} == {2'd0, sum_m} + DIFFERENCE * {11'd0, n}
                        && {2'd0, sum_o} <= PHI_MAX * {11'd0, count}
                        && n <= count && count <= ROW_EDGES_MAX;
      end
      // the chosen phi values, each differing one an edge of magnitude 2
      if (parts[1]) begin
        group_related = group_related
                        && (!ordered || smallest <= second)
                        && chosen_related(pm_o, pm_m, smallest)
                        && chosen_related(ps_o, ps_m, second)
                        && {5'd0, d} <= n;
      end
      // the mutated rest: never below zero, and at least 432 where a differing edge was not chosen
      if (parts[2]) begin
        group_related = group_related
                        && {2'd0, sum_m} >= {8'd0, pm_m} + {8'd0, ps_m} + (unchosen == 18'd0 ? 18'd0 : FLOOR);
      end
      // an edge of magnitude 2 that was not chosen: both chosen magnitudes at most 2
      if (parts[3]) begin
        group_related = group_related && (unchosen == 18'd0 || second <= 9'd2);
      end
    end
  endfunction


  // word sums and counts, loaded as the C3 registers are
  reg [15:0] low_plain_o = 16'd0;
  reg [15:0] low_plain_m = 16'd0;
  reg [15:0] high_plain_o = 16'd0;
  reg [15:0] high_plain_m = 16'd0;
  reg        low_differs = 1'b0;
  reg        high_differs = 1'b0;
  reg [3:0]  c3_low_count = 4'd0;
  reg [3:0]  c3_high_count = 4'd0;

  wire lane_3_differs = c2_phi_o[39:30] != c2_phi_m[39:30];

  always @(posedge unit_clk) begin
    low_plain_o <= lane_sum(c2_phi_o, c2_low);
    low_plain_m <= lane_sum(c2_phi_m, c2_low);
    high_plain_o <= lane_sum(c2_phi_o, c2_high_lanes);
    high_plain_m <= lane_sum(c2_phi_m, c2_high_lanes);
    low_differs <= c2_low[3] & lane_3_differs;
    high_differs <= c2_high_lanes[3] & lane_3_differs;
    c3_low_count <= count_of(c2_low);
    c3_high_count <= count_of(c2_high_lanes);
  end

  // the open and closed rows, followed as the unit's row registers load
  reg [15:0] row_plain_o = 16'd0;
  reg [15:0] row_plain_m = 16'd0;
  reg [6:0]  row_differs = 7'd0;
  reg [6:0]  open_count = 7'd0;
  reg [15:0] closed_plain_o = 16'd0;
  reg [15:0] closed_plain_m = 16'd0;
  reg [6:0]  closed_differs = 7'd0;
  reg [6:0]  closed_count = 7'd0;

  always @(posedge unit_clk) begin
    if (rst) begin
      row_plain_o <= 16'd0;
      row_plain_m <= 16'd0;
      row_differs <= 7'd0;
      open_count <= 7'd0;
    end else if (c3_valid && c3_row_end) begin
      row_plain_o <= high_plain_o;
      row_plain_m <= high_plain_m;
      row_differs <= {6'd0, high_differs};
      open_count <= {3'd0, c3_high_count};
    end else if (c3_valid) begin
      row_plain_o <= row_plain_o + low_plain_o;
      row_plain_m <= row_plain_m + low_plain_m;
      row_differs <= row_differs + {6'd0, low_differs};
      open_count <= open_count + {3'd0, c3_low_count};
    end
    if (c3_valid && c3_row_end) begin
      closed_plain_o <= row_plain_o + low_plain_o;
      closed_plain_m <= row_plain_m + low_plain_m;
      closed_differs <= row_differs + {6'd0, low_differs};
      closed_count <= open_count + {3'd0, c3_low_count};
    end
  end

  // rows hold at most 64 edges
  always @* begin
    if (c3_valid) begin
      assume (open_count + {3'd0, c3_low_count} <= ROW_EDGES_MAX);
    end
  end

  // closed row as the correction stages see it at each unit clock edge
  wire [188:0] closed_seen = {seen_original[67:17], seen_mutated[67:17], seen_original[83:68], seen_original[367:297]};
  reg  [188:0] closed_before = 189'd0;
  reg          reset_before = 1'b0;

  always @(posedge unit_clk) begin
    closed_before <= closed_seen;
    reset_before <= rst;
  end

  // phi values at C2: equal but in lane 3, where 534 may meet 432
  function automatic phi_related;
    input [79:0] phi_o;
    input [79:0] phi_m;
    begin
      phi_related = phi_o[29:0] == phi_m[29:0] && phi_o[79:40] == phi_m[79:40]
                    && (phi_o[39:30] == phi_m[39:30]
                        || (phi_o[39:30] == PHI_OF_TWO && phi_m[39:30] == MUTANT_PHI_OF_TWO));
    end
  endfunction

  // the closed row as m16_final takes it
  function automatic closed_as_taken;
    input [15:0] total_o;
    input [15:0] total_m;
    input [9:0]  pm_o;
    input [9:0]  pm_m;
    input [9:0]  ps_o;
    input [9:0]  ps_m;
    input [7:0]  smallest;
    input [7:0]  second;
    reg   [15:0] rest_o;
    reg   [15:0] rest_m;
    begin
      rest_o = total_o - {6'd0, pm_o} - {6'd0, ps_o};
      rest_m = total_m - {6'd0, pm_m} - {6'd0, ps_m};
      closed_as_taken = chosen_related(pm_o, pm_m, {1'b0, smallest})
                        && chosen_related(ps_o, ps_m, {1'b0, second})
                        && total_o >= {6'd0, pm_o} + {6'd0, ps_o}
                        && total_m >= {6'd0, pm_m} + {6'd0, ps_m}
                        && (rest_o == rest_m
                            || (smallest <= 8'd2 && second <= 8'd2 && {2'd0, rest_o} >= FLOOR
                                && {2'd0, rest_m} >= FLOOR));
    end
  endfunction

  // The claims. A task proves those that it names with PROVE_ and takes those that it names with GIVEN_ as
  // assumptions; m16_front.sby lists them, each task taking only claims that earlier tasks prove.
`ifdef PROVE_AGREE
  `define AGREE(claim) assert (claim)
`elsif GIVEN_AGREE
  `define AGREE(claim) assume (claim)
`else
  `define AGREE(claim)
`endif
`ifdef PROVE_WORD_SUMS_LOW
  `define WORD_SUMS_LOW(claim) assert (claim)
`elsif GIVEN_WORD_SUMS_LOW
  `define WORD_SUMS_LOW(claim) assume (claim)
`else
  `define WORD_SUMS_LOW(claim)
`endif
`ifdef PROVE_WORD_SUMS_HIGH
  `define WORD_SUMS_HIGH(claim) assert (claim)
`elsif GIVEN_WORD_SUMS_HIGH
  `define WORD_SUMS_HIGH(claim) assume (claim)
`else
  `define WORD_SUMS_HIGH(claim)
`endif
`ifdef PROVE_WORD_CHOSEN_LOW
  `define WORD_CHOSEN_LOW(claim) assert (claim)
`elsif GIVEN_WORD_CHOSEN_LOW
  `define WORD_CHOSEN_LOW(claim) assume (claim)
`else
  `define WORD_CHOSEN_LOW(claim)
`endif
`ifdef PROVE_WORD_CHOSEN_HIGH
  `define WORD_CHOSEN_HIGH(claim) assert (claim)
`elsif GIVEN_WORD_CHOSEN_HIGH
  `define WORD_CHOSEN_HIGH(claim) assume (claim)
`else
  `define WORD_CHOSEN_HIGH(claim)
`endif
`ifdef PROVE_WORD_SECOND_LOW
  `define WORD_SECOND_LOW(claim) assert (claim)
`elsif GIVEN_WORD_SECOND_LOW
  `define WORD_SECOND_LOW(claim) assume (claim)
`else
  `define WORD_SECOND_LOW(claim)
`endif
`ifdef PROVE_WORD_SECOND_HIGH
  `define WORD_SECOND_HIGH(claim) assert (claim)
`elsif GIVEN_WORD_SECOND_HIGH
  `define WORD_SECOND_HIGH(claim) assume (claim)
`else
  `define WORD_SECOND_HIGH(claim)
`endif
`ifdef PROVE_CLOSED_REST
  `define CLOSED_REST(claim) assert (claim)
`elsif GIVEN_CLOSED_REST
  `define CLOSED_REST(claim) assume (claim)
`else
  `define CLOSED_REST(claim)
`endif
`ifdef PROVE_WORD_REST_LOW
  `define WORD_REST_LOW(claim) assert (claim)
`elsif GIVEN_WORD_REST_LOW
  `define WORD_REST_LOW(claim) assume (claim)
`else
  `define WORD_REST_LOW(claim)
`endif
`ifdef PROVE_WORD_REST_HIGH
  `define WORD_REST_HIGH(claim) assert (claim)
`elsif GIVEN_WORD_REST_HIGH
  `define WORD_REST_HIGH(claim) assume (claim)
`else
  `define WORD_REST_HIGH(claim)
`endif
`ifdef PROVE_TREES
  `define TREES(claim) assert (claim)
`elsif GIVEN_TREES
  `define TREES(claim) assume (claim)
`else
  `define TREES(claim)
`endif
`ifdef PROVE_CARRY_LOW_O
  `define CARRY_LOW_O(claim) assert (claim)
`elsif GIVEN_CARRY_LOW_O
  `define CARRY_LOW_O(claim) assume (claim)
`else
  `define CARRY_LOW_O(claim)
`endif
`ifdef PROVE_CARRY_LOW_M
  `define CARRY_LOW_M(claim) assert (claim)
`elsif GIVEN_CARRY_LOW_M
  `define CARRY_LOW_M(claim) assume (claim)
`else
  `define CARRY_LOW_M(claim)
`endif
`ifdef PROVE_CARRY_HIGH_O
  `define CARRY_HIGH_O(claim) assert (claim)
`elsif GIVEN_CARRY_HIGH_O
  `define CARRY_HIGH_O(claim) assume (claim)
`else
  `define CARRY_HIGH_O(claim)
`endif
`ifdef PROVE_CARRY_HIGH_M
  `define CARRY_HIGH_M(claim) assert (claim)
`elsif GIVEN_CARRY_HIGH_M
  `define CARRY_HIGH_M(claim) assume (claim)
`else
  `define CARRY_HIGH_M(claim)
`endif
`ifdef PROVE_CARRY_ROWS
  `define CARRY_ROWS(claim) assert (claim)
`elsif GIVEN_CARRY_ROWS
  `define CARRY_ROWS(claim) assume (claim)
`else
  `define CARRY_ROWS(claim)
`endif
`ifdef PROVE_ROW_SUMS
  `define ROW_SUMS(claim) assert (claim)
`elsif GIVEN_ROW_SUMS
  `define ROW_SUMS(claim) assume (claim)
`else
  `define ROW_SUMS(claim)
`endif
`ifdef PROVE_ROW_CHOSEN
  `define ROW_CHOSEN(claim) assert (claim)
`elsif GIVEN_ROW_CHOSEN
  `define ROW_CHOSEN(claim) assume (claim)
`else
  `define ROW_CHOSEN(claim)
`endif
`ifdef PROVE_ROW_SECOND
  `define ROW_SECOND(claim) assert (claim)
`elsif GIVEN_ROW_SECOND
  `define ROW_SECOND(claim) assume (claim)
`else
  `define ROW_SECOND(claim)
`endif
`ifdef PROVE_ROW_REST
  `define ROW_REST(claim) assert (claim)
`elsif GIVEN_ROW_REST
  `define ROW_REST(claim) assume (claim)
`else
  `define ROW_REST(claim)
`endif
`ifdef PROVE_CLOSED
  `define CLOSED(claim) assert (claim)
`elsif GIVEN_CLOSED
  `define CLOSED(claim) assume (claim)
`else
  `define CLOSED(claim)
`endif

  // the carry-save trees, level by level, and the bits that C3 leaves out are zero
  function automatic [15:0] level_total;
    input [30:0] level;
    begin
      level_total = level[15:0] + {level[30:16], 1'b0};
    end
  endfunction

  function automatic [15:0] term;
    input [79:0] phi;
    input [7:0]  lanes;
    input integer lane;
    begin
      term = lanes[lane] ? {6'd0, phi[10 * lane +: 10]} : 16'd0;
    end
  endfunction

  function automatic tree_adds_up;
    input [154:0] levels;
    input [79:0]  phi;
    input [7:0]   lanes;
    reg   [30:0]  level_1a, level_1b, level_2a, level_2b, level_3;
    begin
      {level_1a, level_1b, level_2a, level_2b, level_3} = levels;
      tree_adds_up = level_total(level_1a) == term(phi, lanes, 0) + term(phi, lanes, 1) + term(phi, lanes, 2)
                     && level_total(level_1b) == term(phi, lanes, 3) + term(phi, lanes, 4) + term(phi, lanes, 5)
                     && level_total(level_2a) == level_total(level_1a) + level_1b[15:0]
                     && level_total(level_2b) == {level_1b[30:16], 1'b0} + term(phi, lanes, 6) + term(phi, lanes, 7)
                     && level_total(level_3) == level_total(level_2a) + level_2b[15:0]
                     && level_3[15:11] == 5'd0 && level_3[30:27] == 4'd0 && level_2b[30:26] == 5'd0;
    end
  endfunction

  always @* begin
`ifndef OUTPUTS_ONLY
    // registers that carry no phi value, lane 3's phi values, the unit clock's enable and the front end's outputs
    `AGREE(agreed_original == agreed_mutated);
    `AGREE(seen_original[442:440] == seen_mutated[442:440]);
    `AGREE(seen_original[16:0] == seen_mutated[16:0]);
    `AGREE(phi_related(c2_phi_o, c2_phi_m));
    `AGREE(original_enable == mutated_enable);
    `AGREE(original_q_valid == mutated_q_valid && original_q == mutated_q);
    // row ends two cycles apart through the pipeline, and closed rows held between loads outside reset
    `AGREE(!(c1_valid && c1_row_end) || row_end_before);
    `AGREE(!(c1_valid && c1_row_end && c2_valid && c2_row_end));
    `AGREE(!(c2_valid && c2_row_end && c3_valid && c3_row_end));
    `AGREE(!(c3_valid && c3_row_end && closed_valid));
    if (!closed_valid && !reset_before) begin
      `AGREE(closed_seen == closed_before);
    end

    // the word at C3: its sums, counts and chosen values, and the mutated rest
    `WORD_SUMS_LOW(c3_low_count <= 4'd8
              && group_related(low_plain_o, low_plain_m, {6'd0, low_differs}, {3'd0, c3_low_count}, low_pm_o,
                               low_pm_m, low_ps_o, low_ps_m, c3_low_min, c3_low_second, 1'b1, 4'b0001));
    `WORD_CHOSEN_LOW(group_related(low_plain_o, low_plain_m, {6'd0, low_differs}, {3'd0, c3_low_count}, low_pm_o,
               low_pm_m, low_ps_o, low_ps_m, c3_low_min, c3_low_second, 1'b1, 4'b0010));
    `WORD_SECOND_LOW(group_related(low_plain_o, low_plain_m, {6'd0, low_differs}, {3'd0, c3_low_count}, low_pm_o,
               low_pm_m, low_ps_o, low_ps_m, c3_low_min, c3_low_second, 1'b1, 4'b1000));
    `WORD_REST_LOW(group_related(low_plain_o, low_plain_m, {6'd0, low_differs}, {3'd0, c3_low_count}, low_pm_o,
               low_pm_m, low_ps_o, low_ps_m, c3_low_min, c3_low_second, 1'b1, 4'b0100));
    `WORD_SUMS_HIGH(c3_high_count <= 4'd8
               && group_related(high_plain_o, high_plain_m, {6'd0, high_differs}, {3'd0, c3_high_count},
                                high_pm_o, high_pm_m, high_ps_o, high_ps_m, c3_high_min, c3_high_second, 1'b1,
                                4'b0001));
    `WORD_CHOSEN_HIGH(group_related(high_plain_o, high_plain_m, {6'd0, high_differs}, {3'd0, c3_high_count},
               high_pm_o, high_pm_m, high_ps_o, high_ps_m, c3_high_min, c3_high_second, 1'b1, 4'b0010));
    `WORD_SECOND_HIGH(group_related(high_plain_o, high_plain_m, {6'd0, high_differs}, {3'd0, c3_high_count},
               high_pm_o, high_pm_m, high_ps_o, high_ps_m, c3_high_min, c3_high_second, 1'b1, 4'b1000));
    `WORD_REST_HIGH(group_related(high_plain_o, high_plain_m, {6'd0, high_differs}, {3'd0, c3_high_count},
               high_pm_o, high_pm_m, high_ps_o, high_ps_m, c3_high_min, c3_high_second, 1'b1, 4'b0100));

    // the carry-save registers hold the plain sums
    `TREES(tree_adds_up(seen_original[832:678], c2_phi_o, c2_low));
    `TREES(tree_adds_up(seen_original[677:523], c2_phi_o, c2_high_lanes));
    `TREES(tree_adds_up(seen_mutated[832:678], c2_phi_m, c2_low));
    `TREES(tree_adds_up(seen_mutated[677:523], c2_phi_m, c2_high_lanes));
    `CARRY_LOW_O(low_total_o == low_plain_o);
    `CARRY_LOW_M(low_total_m == low_plain_m);
    `CARRY_HIGH_O(high_total_o == high_plain_o);
    `CARRY_HIGH_M(high_total_m == high_plain_m);
    `CARRY_ROWS(row_total_o == row_plain_o && row_total_m == row_plain_m);
    `CARRY_ROWS(closed_total_o == closed_plain_o && closed_total_m == closed_plain_m);

    // the open and closed rows, part by part
    `ROW_SUMS(group_related(row_plain_o, row_plain_m, row_differs, open_count, row_pm_o, row_pm_m, row_ps_o,
               row_ps_m, row_min, row_second, 1'b1, 4'b0001));
    `ROW_SUMS(group_related(closed_plain_o, closed_plain_m, closed_differs, closed_count, closed_pm_o,
               closed_pm_m, closed_ps_o, closed_ps_m, {1'b0, closed_min}, {1'b0, closed_second}, 1'b0, 4'b0001));
    `ROW_CHOSEN(group_related(row_plain_o, row_plain_m, row_differs, open_count, row_pm_o, row_pm_m, row_ps_o,
                 row_ps_m, row_min, row_second, 1'b1, 4'b0010));
    `ROW_CHOSEN(group_related(closed_plain_o, closed_plain_m, closed_differs, closed_count, closed_pm_o,
                 closed_pm_m, closed_ps_o, closed_ps_m, {1'b0, closed_min}, {1'b0, closed_second}, 1'b0, 4'b0010));
    `ROW_SECOND(group_related(row_plain_o, row_plain_m, row_differs, open_count, row_pm_o, row_pm_m, row_ps_o,
                 row_ps_m, row_min, row_second, 1'b1, 4'b1000));
    `ROW_SECOND(group_related(closed_plain_o, closed_plain_m, closed_differs, closed_count, closed_pm_o,
                 closed_pm_m, closed_ps_o, closed_ps_m, {1'b0, closed_min}, {1'b0, closed_second}, 1'b0, 4'b1000));
    `ROW_REST(group_related(row_plain_o, row_plain_m, row_differs, open_count, row_pm_o, row_pm_m, row_ps_o,
               row_ps_m, row_min, row_second, 1'b1, 4'b0100));
    `CLOSED_REST(group_related(closed_plain_o, closed_plain_m, closed_differs, closed_count, closed_pm_o,
               closed_pm_m, closed_ps_o, closed_ps_m, {1'b0, closed_min}, {1'b0, closed_second}, 1'b0, 4'b0100));
`endif

    // the closed row as m16_final takes it, and the front end's outputs
    `CLOSED(closed_as_taken(closed_total_o, closed_total_m, closed_pm_o, closed_pm_m, closed_ps_o, closed_ps_m,
            closed_min, closed_second));
    `CLOSED(original_q_valid == mutated_q_valid && original_q == mutated_q);

`ifdef REACH
    // with every claim assumed, a closed row still arrives whose rests differ: the claims leave the case that
    // matters reachable
    cover (closed_valid && {5'd0, chosen_differ(closed_pm_o, closed_pm_m, closed_ps_o, closed_ps_m)} < closed_differs);
`endif
  end

endmodule
