// Check-node unit. Each cycle it takes one map word of eight lanes, forms q = lambda - u per lane and the word's
// smallest two magnitudes, and merges them with the open row's minimum, second minimum, position, sign product,
// phi sum and parity. On a row-end word the lanes up to the row-end lane close the row and the higher lanes open
// the next one in the same cycle. A closed row passes through three correction stages, and its compressed message
// is registered six cycles after the input register takes the row's last word.
module ldpc_cnu (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        read_valid,
  input  wire [79:0] read_lambda,
  input  wire [71:0] read_old_message,
  input  wire [7:0]  read_mask,
  input  wire        read_row_end,
  input  wire [2:0]  read_row_end_lane,
  input  wire [47:0] read_edge,
  output wire        q_valid,
  output wire [87:0] q_value,
  output wire        message_valid,
  output wire [63:0] message_signs,
  output wire [5:0]  message_pos,
  output wire [7:0]  message_mag_min,
  output wire [7:0]  message_mag_other,
  output wire        message_parity
);

  // 3:2 compressor, returns {carry[15:1], sum} since bit 0 of the carry is always 0
  function [30:0] carry_save;
    input [15:0] first;
    input [15:0] second;
    input [15:0] third;
    reg   [14:0] majority;
    begin
      majority = (first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]);
      carry_save = {majority, first ^ second ^ third};
    end
  endfunction

  wire unit_clk;
  wire final_busy;
  reg  c1_valid;
  reg  c2_valid;
  reg  c3_valid;

  // unit clock gate
  wire busy = read_valid | c1_valid | c2_valid | c3_valid | final_busy;

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | rst),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // input register, where each stage register is named for the stage that reads it
  reg [7:0]  c1_mask;
  reg        c1_row_end;
  reg [2:0]  c1_row_end_lane;
  reg [47:0] c1_edge;

  always @(posedge unit_clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= read_valid;
    end
    c1_mask <= read_mask;
    c1_row_end <= read_row_end;
    c1_row_end_lane <= read_row_end_lane;
    c1_edge <= read_edge;
  end

  // lanes
  wire [7:0]  c2_sign;
  wire [63:0] c2_magnitude;
  wire [7:0]  c2_lambda_sign;
  wire [79:0] c2_phi;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      ldpc_cnu_lane u_lane (
        .clk(unit_clk),
        .read_lambda(read_lambda[10 * lane +: 10]),
        .read_old_message(read_old_message[9 * lane +: 9]),
        .q(q_value[11 * lane +: 11]),
        .q_sign(c2_sign[lane]),
        .magnitude(c2_magnitude[8 * lane +: 8]),
        .lambda_sign(c2_lambda_sign[lane]),
        .phi(c2_phi[10 * lane +: 10])
      );
    end
  endgenerate

  // split lanes between the ending row and the next, where lane 0 can never open a row
  reg [7:0] c1_low;
  reg [7:1] c1_high;
  integer c1_lane;

  always @* begin
    c1_low[0] = c1_mask[0];
    for (c1_lane = 1; c1_lane < 8; c1_lane = c1_lane + 1) begin
      if (c1_row_end && c1_lane[2:0] > c1_row_end_lane) begin
        c1_low[c1_lane] = 1'b0;
        c1_high[c1_lane] = c1_mask[c1_lane];
      end else begin
        c1_low[c1_lane] = c1_mask[c1_lane];
        c1_high[c1_lane] = 1'b0;
      end
    end
  end

  reg [7:0]  c2_low;
  reg [7:1]  c2_high;
  reg        c2_row_end;
  reg [2:0]  c2_row_end_lane;
  reg [47:0] c2_edge;

  always @(posedge unit_clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
    c2_low <= c1_low;
    c2_high <= c1_high;
    c2_row_end <= c1_row_end;
    c2_row_end_lane <= c1_row_end_lane;
    c2_edge <= c1_edge;
  end

  assign q_valid = c2_valid;

  wire [7:0] c2_high_lanes = {c2_high, 1'b0};

  // word minimum
  wire [8:0] word_low_min;
  wire [8:0] word_low_second;
  wire [5:0] word_low_pos;
  wire [9:0] word_low_phi_min;
  wire [9:0] word_low_phi_second;
  wire [8:0] word_high_min;
  wire [8:0] word_high_second;
  wire [5:0] word_high_pos;
  wire [9:0] word_high_phi_min;
  wire [9:0] word_high_phi_second;

  ldpc_min_tree u_min_tree (
    .magnitude(c2_magnitude),
    .phi(c2_phi),
    .edge_index(c2_edge),
    .low_member(c2_low),
    .high_member(c2_high_lanes),
    .low_min(word_low_min),
    .low_second(word_low_second),
    .low_pos(word_low_pos),
    .low_phi_min(word_low_phi_min),
    .low_phi_second(word_low_phi_second),
    .high_min(word_high_min),
    .high_second(word_high_second),
    .high_pos(word_high_pos),
    .high_phi_min(word_high_phi_min),
    .high_phi_second(word_high_phi_second)
  );

  // word phi sums in carry-save form
  reg [15:0] low_term [0:7];
  reg [15:0] high_term [0:7];
  integer c2_lane;

  always @* begin
    for (c2_lane = 0; c2_lane < 8; c2_lane = c2_lane + 1) begin
      low_term[c2_lane] = {6'd0, c2_phi[10 * c2_lane +: 10] & {10{c2_low[c2_lane]}}};
      high_term[c2_lane] = {6'd0, c2_phi[10 * c2_lane +: 10] & {10{c2_high_lanes[c2_lane]}}};
    end
  end

  wire [30:0] low_level_1a = carry_save(low_term[0], low_term[1], low_term[2]);
  wire [30:0] low_level_1b = carry_save(low_term[3], low_term[4], low_term[5]);
  wire [30:0] low_level_2a = carry_save(low_level_1a[15:0], {low_level_1a[30:16], 1'b0}, low_level_1b[15:0]);
  wire [30:0] high_level_1a = carry_save(high_term[0], high_term[1], high_term[2]);
  wire [30:0] high_level_1b = carry_save(high_term[3], high_term[4], high_term[5]);
  wire [30:0] high_level_2a = carry_save(high_level_1a[15:0], {high_level_1a[30:16], 1'b0}, high_level_1b[15:0]);

  // The last compressor level runs in C3. A word sum is at most 8 * 887, so each part is registered only as
  // wide as it can grow, and the waiver covers the bits left out.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [30:0] low_level_2b = carry_save({low_level_1b[30:16], 1'b0}, low_term[6], low_term[7]);
  wire [30:0] low_level_3 = carry_save(low_level_2a[15:0], {low_level_2a[30:16], 1'b0}, low_level_2b[15:0]);
  wire [30:0] high_level_2b = carry_save({high_level_1b[30:16], 1'b0}, high_term[6], high_term[7]);
  wire [30:0] high_level_3 = carry_save(high_level_2a[15:0], {high_level_2a[30:16], 1'b0}, high_level_2b[15:0]);
  /* verilator lint_on UNUSEDSIGNAL */

  reg        c3_row_end;
  reg [2:0]  c3_row_end_lane;
  reg [47:0] c3_edge;
  reg [7:0]  c3_low_sign;
  reg [7:1]  c3_high_sign;
  reg        c3_low_parity;
  reg        c3_high_parity;
  reg [8:0]  c3_low_min;
  reg [8:0]  c3_low_second;
  reg [5:0]  c3_low_pos;
  reg [9:0]  c3_low_phi_min;
  reg [9:0]  c3_low_phi_second;
  reg [10:0] c3_low_sum;
  reg [11:1] c3_low_carry;
  reg [10:1] c3_low_rest;
  reg [8:0]  c3_high_min;
  reg [8:0]  c3_high_second;
  reg [5:0]  c3_high_pos;
  reg [9:0]  c3_high_phi_min;
  reg [9:0]  c3_high_phi_second;
  reg [10:0] c3_high_sum;
  reg [11:1] c3_high_carry;
  reg [10:1] c3_high_rest;

  always @(posedge unit_clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
    c3_row_end <= c2_row_end;
    c3_row_end_lane <= c2_row_end_lane;
    c3_edge <= c2_edge;
    c3_low_sign <= c2_sign & c2_low;
    c3_high_sign <= c2_sign[7:1] & c2_high;
    c3_low_parity <= ^(c2_lambda_sign & c2_low);
    c3_high_parity <= ^(c2_lambda_sign[7:1] & c2_high);
    c3_low_min <= word_low_min;
    c3_low_second <= word_low_second;
    c3_low_pos <= word_low_pos;
    c3_low_phi_min <= word_low_phi_min;
    c3_low_phi_second <= word_low_phi_second;
    c3_low_sum <= low_level_3[10:0];
    c3_low_carry <= low_level_3[26:16];
    c3_low_rest <= low_level_2b[25:16];
    c3_high_min <= word_high_min;
    c3_high_second <= word_high_second;
    c3_high_pos <= word_high_pos;
    c3_high_phi_min <= word_high_phi_min;
    c3_high_phi_second <= word_high_phi_second;
    c3_high_sum <= high_level_3[10:0];
    c3_high_carry <= high_level_3[26:16];
    c3_high_rest <= high_level_2b[25:16];
  end

  // open row
  reg [8:0]  row_min;
  reg [8:0]  row_second;
  reg [5:0]  row_pos;
  reg [9:0]  row_phi_min;
  reg [9:0]  row_phi_second;
  reg [15:0] row_sum;
  reg [15:1] row_carry;
  reg [63:0] row_signs;
  reg        row_sign_product;
  reg        row_parity;

  // merge with the low lanes, the open row winning ties because its edges come first
  wire row_first = row_min <= c3_low_min;
  wire row_second_first = row_second <= c3_low_min;
  wire row_first_second = row_min <= c3_low_second;

  reg [8:0] merged_min;
  reg [8:0] merged_second;
  reg [5:0] merged_pos;
  reg [9:0] merged_phi_min;
  reg [9:0] merged_phi_second;

  always @* begin
    if (row_first) begin
      merged_min = row_min;
      merged_pos = row_pos;
      merged_phi_min = row_phi_min;
      if (row_second_first) begin
        merged_second = row_second;
        merged_phi_second = row_phi_second;
      end else begin
        merged_second = c3_low_min;
        merged_phi_second = c3_low_phi_min;
      end
    end else begin
      merged_min = c3_low_min;
      merged_pos = c3_low_pos;
      merged_phi_min = c3_low_phi_min;
      if (row_first_second) begin
        merged_second = row_min;
        merged_phi_second = row_phi_min;
      end else begin
        merged_second = c3_low_second;
        merged_phi_second = c3_low_phi_second;
      end
    end
  end

  // phi sums, with both sums entering last so that every carry bit stays in use
  wire [30:0] merged_level_1 = carry_save({row_carry, 1'b0}, {4'd0, c3_low_carry, 1'b0}, {5'd0, c3_low_rest, 1'b0});
  wire [30:0] merged_level_2 = carry_save(merged_level_1[15:0], {merged_level_1[30:16], 1'b0}, row_sum);
  wire [30:0] merged_level_3 = carry_save(merged_level_2[15:0], {merged_level_2[30:16], 1'b0}, {5'd0, c3_low_sum});
  wire [30:0] opened_level = carry_save({5'd0, c3_high_sum}, {4'd0, c3_high_carry, 1'b0}, {5'd0, c3_high_rest, 1'b0});

  // sign patterns and degree
  wire [7:0] c3_high_lanes_sign = {c3_high_sign, 1'b0};
  reg [63:0] low_pattern;
  reg [63:0] high_pattern;
  reg [63:0] degree_mask;
  reg [5:0]  last_edge;
  integer c3_lane;
  integer bit_index;
  integer mask_bit;

  always @* begin
    low_pattern = 64'd0;
    high_pattern = 64'd0;
    for (c3_lane = 0; c3_lane < 8; c3_lane = c3_lane + 1) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (c3_edge[6 * c3_lane +: 6] == bit_index[5:0]) begin
          low_pattern[bit_index] = low_pattern[bit_index] | c3_low_sign[c3_lane];
          high_pattern[bit_index] = high_pattern[bit_index] | c3_high_lanes_sign[c3_lane];
        end
      end
    end
  end

  always @* begin
    last_edge = c3_edge[6 * c3_row_end_lane +: 6];
    for (mask_bit = 0; mask_bit < 64; mask_bit = mask_bit + 1) begin
      degree_mask[mask_bit] = mask_bit[5:0] <= last_edge;
    end
  end

  wire [63:0] merged_pattern = row_signs | low_pattern;
  wire merged_sign_product = row_sign_product ^ (^c3_low_sign);
  wire merged_parity = row_parity ^ c3_low_parity;

  always @(posedge unit_clk) begin
    if (rst) begin
      row_min <= 9'h100;
      row_second <= 9'h100;
      row_pos <= 6'd0;
      row_phi_min <= 10'd0;
      row_phi_second <= 10'd0;
      row_sum <= 16'd0;
      row_carry <= 15'd0;
      row_signs <= 64'd0;
      row_sign_product <= 1'b0;
      row_parity <= 1'b0;
    end else if (c3_valid && c3_row_end) begin
      row_min <= c3_high_min;
      row_second <= c3_high_second;
      row_pos <= c3_high_pos;
      row_phi_min <= c3_high_phi_min;
      row_phi_second <= c3_high_phi_second;
      row_sum <= opened_level[15:0];
      row_carry <= opened_level[30:16];
      row_signs <= high_pattern;
      row_sign_product <= ^c3_high_sign;
      row_parity <= c3_high_parity;
    end else if (c3_valid) begin
      row_min <= merged_min;
      row_second <= merged_second;
      row_pos <= merged_pos;
      row_phi_min <= merged_phi_min;
      row_phi_second <= merged_phi_second;
      row_sum <= merged_level_3[15:0];
      row_carry <= merged_level_3[30:16];
      row_signs <= merged_pattern;
      row_sign_product <= merged_sign_product;
      row_parity <= merged_parity;
    end
  end

  // closed row
  reg        closed_valid;
  reg [7:0]  closed_min;
  reg [7:0]  closed_second;
  reg [5:0]  closed_pos;
  reg [9:0]  closed_phi_min;
  reg [9:0]  closed_phi_second;
  reg [15:0] closed_sum;
  reg [15:1] closed_carry;
  reg [63:0] closed_signs;
  reg        closed_parity;

  always @(posedge unit_clk) begin
    if (rst) begin
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= c3_valid & c3_row_end;
    end
    if (c3_valid && c3_row_end) begin
      closed_min <= merged_min[7:0];
      closed_second <= merged_second[7:0];
      closed_pos <= merged_pos;
      closed_phi_min <= merged_phi_min;
      closed_phi_second <= merged_phi_second;
      closed_sum <= merged_level_3[15:0];
      closed_carry <= merged_level_3[30:16];
      closed_signs <= merged_pattern ^ ({64{merged_sign_product}} & degree_mask);
      closed_parity <= merged_parity;
    end
  end

  // correction and message
  ldpc_cnu_final u_final (
    .clk(unit_clk),
    .rst(rst),
    .closed_valid(closed_valid),
    .closed_min(closed_min),
    .closed_second(closed_second),
    .closed_pos(closed_pos),
    .closed_phi_min(closed_phi_min),
    .closed_phi_second(closed_phi_second),
    .closed_sum(closed_sum),
    .closed_carry(closed_carry),
    .closed_signs(closed_signs),
    .closed_parity(closed_parity),
    .busy(final_busy),
    .message_valid(message_valid),
    .message_signs(message_signs),
    .message_pos(message_pos),
    .message_mag_min(message_mag_min),
    .message_mag_other(message_mag_other),
    .message_parity(message_parity)
  );

  // The degree mask takes the row-end lane's edge as the row's last one. F2 still reads the closed registers
  // two cycles after they load, so rows must close at least two cycles apart, which rows of 17 or more ones do.
  always @(posedge clk) begin
    if (!rst && c1_valid && c1_row_end) begin
      assert (c1_mask[c1_row_end_lane]) else $error("row-end lane holds no edge");
    end
    if (!rst && c3_valid && c3_row_end) begin
      assert (!closed_valid) else $error("rows closed in consecutive cycles");
    end
  end

endmodule
