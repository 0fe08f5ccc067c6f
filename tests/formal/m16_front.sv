// Front end of the check-node unit, up to the closed-row registers, against a copy with mutant 16, which reads
// phi(2) as 432 instead of 534 in lane 3. The copies differ only in the phi values that they carry. Such a value
// moves the phi sum of the other edges (R) only when a lane-3 edge of magnitude 2 is not one of the two smallest,
// and then both candidates are at most 2 and R is at least 432 in both copies. The assertions state that relation
// for every register that carries phi values, so that induction can prove it, and m16_final takes it from the
// closed-row registers on.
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

  localparam [15:0] PHI_OF_TWO = 16'd534;
  localparam [15:0] MUTANT_PHI_OF_TWO = 16'd432;
  localparam [15:0] PHI_MAX = 16'd887;
  localparam [15:0] FLOOR = 16'd432;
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
  wire         original_enable;
  wire         mutated_enable;

  ldpc_cnu_o16f u_original (
    .clk(clk), .rst(rst), .scan_en(scan_en), .read_valid(read_valid), .read_lambda(read_lambda),
    .read_old_message(read_old_message), .read_mask(read_mask), .read_row_end(read_row_end),
    .read_row_end_lane(read_row_end_lane), .read_edge(read_edge), .q_valid(original_q_valid),
    .q_value(original_q), .message_valid(original_valid), .message_signs(original_signs),
    .message_pos(original_pos), .message_mag_min(original_min), .message_mag_other(original_other),
    .message_parity(original_parity), .shared_final_busy(final_busy), .own_gate_enable(original_enable),
    .observed(seen_original)
  );

  `MUTANT_MODULE u_mutated (
    .clk(clk), .rst(rst), .scan_en(scan_en), .read_valid(read_valid), .read_lambda(read_lambda),
    .read_old_message(read_old_message), .read_mask(read_mask), .read_row_end(read_row_end),
    .read_row_end_lane(read_row_end_lane), .read_edge(read_edge), .q_valid(mutated_q_valid),
    .q_value(mutated_q), .message_valid(mutated_valid), .message_signs(mutated_signs),
    .message_pos(mutated_pos), .message_mag_min(mutated_min), .message_mag_other(mutated_other),
    .message_parity(mutated_parity), .shared_unit_clk(seen_original[296]), .shared_final_busy(final_busy),
    .own_gate_enable(mutated_enable), .observed(seen_mutated)
  );

  // observed registers, the same in both copies unless they carry phi values
  wire        unit_clk = seen_original[296];
  wire        c3_valid = seen_original[295];
  wire        c3_row_end = seen_original[294];
  wire [8:0]  c3_low_min = seen_original[293:285];
  wire [8:0]  c3_low_second = seen_original[284:276];
  wire [8:0]  c3_high_min = seen_original[223:215];
  wire [8:0]  c3_high_second = seen_original[214:206];
  wire [8:0]  row_min = seen_original[153:145];
  wire [8:0]  row_second = seen_original[144:136];
  wire [7:0]  closed_min = seen_original[83:76];
  wire [7:0]  closed_second = seen_original[75:68];
  wire [7:0]  c2_low = seen_original[15:8];
  wire [7:0]  c2_high_lanes = seen_original[7:0];
  wire        c1_valid = seen_original[442];
  wire        c1_row_end = seen_original[441];
  wire        c2_row_end = seen_original[440];
  wire        c2_valid = seen_original[16];
  wire        closed_valid = seen_original[84];

  // phi values of one chosen edge: equal, or 534 against 432 on an edge of magnitude 2
  function automatic chosen_related;
    input [9:0] original_phi;
    input [9:0] mutated_phi;
    input [8:0] magnitude;
    begin
      chosen_related = (original_phi == mutated_phi)
                       || (magnitude == 9'd2 && {6'd0, original_phi} == PHI_OF_TWO
                           && {6'd0, mutated_phi} == MUTANT_PHI_OF_TWO);
    end
  endfunction

  // phi sums of the other edges: equal, or both at least 432 with both candidates at most 2
  function automatic rest_related;
    input [15:0] original_rest;
    input [15:0] mutated_rest;
    input [8:0]  smallest;
    input [8:0]  second;
    begin
      rest_related = (original_rest == mutated_rest)
                     || (smallest <= 9'd2 && second <= 9'd2 && original_rest >= FLOOR && mutated_rest >= FLOOR);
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

  // word totals at C3, from the carry-save parts as the row merge adds them
  function [15:0] word_total;
    input [10:0] sum;
    input [10:0] carry;
    input [9:0]  rest;
    begin
      word_total = {5'd0, sum} + {4'd0, carry, 1'b0} + {5'd0, rest, 1'b0};
    end
  endfunction

  wire [15:0] low_total_o = word_total(seen_original[255:245], seen_original[244:234], seen_original[233:224]);
  wire [15:0] low_total_m = word_total(seen_mutated[255:245], seen_mutated[244:234], seen_mutated[233:224]);
  wire [15:0] low_pm_o = {6'd0, seen_original[275:266]};
  wire [15:0] low_pm_m = {6'd0, seen_mutated[275:266]};
  wire [15:0] low_ps_o = {6'd0, seen_original[265:256]};
  wire [15:0] low_ps_m = {6'd0, seen_mutated[265:256]};

  wire [15:0] high_total_o = word_total(seen_original[185:175], seen_original[174:164], seen_original[163:154]);
  wire [15:0] high_total_m = word_total(seen_mutated[185:175], seen_mutated[174:164], seen_mutated[163:154]);
  wire [15:0] high_pm_o = {6'd0, seen_original[205:196]};
  wire [15:0] high_pm_m = {6'd0, seen_mutated[205:196]};
  wire [15:0] high_ps_o = {6'd0, seen_original[195:186]};
  wire [15:0] high_ps_m = {6'd0, seen_mutated[195:186]};

  wire [15:0] row_total_o = seen_original[115:100] + {seen_original[99:85], 1'b0};
  wire [15:0] row_total_m = seen_mutated[115:100] + {seen_mutated[99:85], 1'b0};
  wire [15:0] row_pm_o = {6'd0, seen_original[135:126]};
  wire [15:0] row_pm_m = {6'd0, seen_mutated[135:126]};
  wire [15:0] row_ps_o = {6'd0, seen_original[125:116]};
  wire [15:0] row_ps_m = {6'd0, seen_mutated[125:116]};

  wire [15:0] closed_total_o = seen_original[47:32] + {seen_original[31:17], 1'b0};
  wire [15:0] closed_total_m = seen_mutated[47:32] + {seen_mutated[31:17], 1'b0};
  wire [15:0] closed_pm_o = {6'd0, seen_original[67:58]};
  wire [15:0] closed_pm_m = {6'd0, seen_mutated[67:58]};
  wire [15:0] closed_ps_o = {6'd0, seen_original[57:48]};
  wire [15:0] closed_ps_m = {6'd0, seen_mutated[57:48]};


  // word phi sums added plainly, beside the unit's carry-save trees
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

  // the carry-save trees: each level adds up, and the bits that C3 leaves out are zero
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

  function automatic trees_add_up;
    input [309:0] levels;
    input [79:0]  phi;
    input [7:0]   low;
    input [7:0]   high;
    reg   [30:0]  low_1a, low_1b, low_2a, low_2b, low_3, high_1a, high_1b, high_2a, high_2b, high_3;
    begin
      {low_1a, low_1b, low_2a, low_2b, low_3, high_1a, high_1b, high_2a, high_2b, high_3} = levels;
      trees_add_up =
          level_total(low_1a) == term(phi, low, 0) + term(phi, low, 1) + term(phi, low, 2)
          && level_total(low_1b) == term(phi, low, 3) + term(phi, low, 4) + term(phi, low, 5)
          && level_total(low_2a) == level_total(low_1a) + low_1b[15:0]
          && level_total(low_2b) == {low_1b[30:16], 1'b0} + term(phi, low, 6) + term(phi, low, 7)
          && level_total(low_3) == level_total(low_2a) + low_2b[15:0]
          && level_total(high_1a) == term(phi, high, 0) + term(phi, high, 1) + term(phi, high, 2)
          && level_total(high_1b) == term(phi, high, 3) + term(phi, high, 4) + term(phi, high, 5)
          && level_total(high_2a) == level_total(high_1a) + high_1b[15:0]
          && level_total(high_2b) == {high_1b[30:16], 1'b0} + term(phi, high, 6) + term(phi, high, 7)
          && level_total(high_3) == level_total(high_2a) + high_2b[15:0]
          && low_3[15:11] == 5'd0 && low_3[30:27] == 4'd0 && low_2b[30:26] == 5'd0
          && high_3[15:11] == 5'd0 && high_3[30:27] == 4'd0 && high_2b[30:26] == 5'd0;
    end
  endfunction

  wire [79:0] c2_phi_o = seen_original[522:443];
  wire [79:0] c2_phi_m = seen_mutated[522:443];
  reg  [15:0] low_plain_o = 16'd0;
  reg  [15:0] low_plain_m = 16'd0;
  reg  [15:0] high_plain_o = 16'd0;
  reg  [15:0] high_plain_m = 16'd0;

  always @(posedge unit_clk) begin
    low_plain_o <= lane_sum(c2_phi_o, c2_low);
    low_plain_m <= lane_sum(c2_phi_m, c2_low);
    high_plain_o <= lane_sum(c2_phi_o, c2_high_lanes);
    high_plain_m <= lane_sum(c2_phi_m, c2_high_lanes);
  end

  // edges in the open row, counted beside the unit's pipeline
  reg [3:0] c3_low_count = 4'd0;
  reg [3:0] c3_high_count = 4'd0;
  reg [6:0] open_count = 7'd0;

  always @(posedge unit_clk) begin
    c3_low_count <= count_of(c2_low);
    c3_high_count <= count_of(c2_high_lanes);
    if (rst) begin
      open_count <= 7'd0;
    end else if (c3_valid && c3_row_end) begin
      open_count <= {3'd0, c3_high_count};
    end else if (c3_valid) begin
      open_count <= open_count + {3'd0, c3_low_count};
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

  // rows hold at most 64 edges
  always @* begin
    if (c3_valid) begin
      assume (open_count + {3'd0, c3_low_count} <= ROW_EDGES_MAX);
    end
  end

  // The relation, register by register, from the first step since every register starts at zero. Task
  // proof_sums proves that the carry-save trees add up as a plain sum does, proof_word takes that and proves the
  // relation at C3, and proof_rows takes both and proves it for the open and closed rows.
`ifdef ROWS_PART
  `define C3_CHECK assume
`else
  `define C3_CHECK assert
`endif
`ifdef SUMS_PART
  `define SUM_CHECK assert
`else
  `define SUM_CHECK assume
`endif

  always @* begin
    begin
`ifndef OUTPUTS_ONLY
      // C3 and the open row
      `SUM_CHECK (trees_add_up(seen_original[832:523], c2_phi_o, c2_low, c2_high_lanes));
      `SUM_CHECK (trees_add_up(seen_mutated[832:523], c2_phi_m, c2_low, c2_high_lanes));
      `SUM_CHECK (low_total_o == low_plain_o && low_total_m == low_plain_m);
      `SUM_CHECK (high_total_o == high_plain_o && high_total_m == high_plain_m);
`ifndef SUMS_PART
      `C3_CHECK (c3_low_min <= c3_low_second && c3_high_min <= c3_high_second);
      `C3_CHECK (chosen_related(low_pm_o[9:0], low_pm_m[9:0], c3_low_min));
      `C3_CHECK (chosen_related(low_ps_o[9:0], low_ps_m[9:0], c3_low_second));
      `C3_CHECK (low_total_o <= PHI_MAX * {12'd0, c3_low_count} && low_total_m <= low_total_o);
      `C3_CHECK (low_total_o >= low_pm_o + low_ps_o && low_total_m >= low_pm_m + low_ps_m);
      `C3_CHECK (rest_related(low_total_o - low_pm_o - low_ps_o, low_total_m - low_pm_m - low_ps_m, c3_low_min,
                           c3_low_second));

      `C3_CHECK (chosen_related(high_pm_o[9:0], high_pm_m[9:0], c3_high_min));
      `C3_CHECK (chosen_related(high_ps_o[9:0], high_ps_m[9:0], c3_high_second));
      `C3_CHECK (high_total_o <= PHI_MAX * {12'd0, c3_high_count} && high_total_m <= high_total_o);
      `C3_CHECK (high_total_o >= high_pm_o + high_ps_o && high_total_m >= high_pm_m + high_ps_m);
      `C3_CHECK (rest_related(high_total_o - high_pm_o - high_ps_o, high_total_m - high_pm_m - high_ps_m,
                           c3_high_min, c3_high_second));

`endif
`ifndef WORD_PART
`ifndef SUMS_PART
      assert (row_min <= row_second);
      assert (chosen_related(row_pm_o[9:0], row_pm_m[9:0], row_min));
      assert (chosen_related(row_ps_o[9:0], row_ps_m[9:0], row_second));
      assert (open_count <= ROW_EDGES_MAX);
      assert (row_total_o <= PHI_MAX * {9'd0, open_count} && row_total_m <= row_total_o);
      assert (row_total_o >= row_pm_o + row_ps_o && row_total_m >= row_pm_m + row_ps_m);
      assert (rest_related(row_total_o - row_pm_o - row_ps_o, row_total_m - row_pm_m - row_ps_m, row_min,
                           row_second));
      assert (!(c1_valid && c1_row_end) || row_end_before);
      assert (!(c1_valid && c1_row_end && c2_valid && c2_row_end));
      assert (!(c2_valid && c2_row_end && c3_valid && c3_row_end));
`endif
`endif
`endif

`ifndef WORD_PART
`ifndef SUMS_PART
      // the closed row, as m16_final takes it, two cycles apart and held between loads outside reset
      assert (chosen_related(closed_pm_o[9:0], closed_pm_m[9:0], {1'b0, closed_min}));
      assert (chosen_related(closed_ps_o[9:0], closed_ps_m[9:0], {1'b0, closed_second}));
      assert (closed_total_m <= closed_total_o);
      assert (closed_total_o >= closed_pm_o + closed_ps_o && closed_total_m >= closed_pm_m + closed_ps_m);
      assert (rest_related(closed_total_o - closed_pm_o - closed_ps_o, closed_total_m - closed_pm_m - closed_ps_m,
                           {1'b0, closed_min}, {1'b0, closed_second}));

      assert (!(c3_valid && c3_row_end && closed_valid));
      if (!closed_valid && !reset_before) begin
        assert (closed_seen == closed_before);
      end
`endif
`endif

      // registers that hold their own value and so are not shared between the copies: the open row's and the
      // closed row's minimum, second minimum, position, signs and parity
      assert (seen_original[439:297] == seen_mutated[439:297]);
      assert (seen_original[153:136] == seen_mutated[153:136]);
      assert (seen_original[84:68] == seen_mutated[84:68]);

      // the mutated copy's own clock gate would run with the same enable
      assert (original_enable == mutated_enable);

      // the front end's own outputs in every cycle
      assert (original_q_valid == mutated_q_valid && original_q == mutated_q);
    end
  end

endmodule
