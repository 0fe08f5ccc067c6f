// Two variable-node units with their write crossbars, the second given any position and magnitudes in cycles
// without a valid message. Every output must match, except new LLRs of lanes that are not written, which the crossbar drops.
module readers_vnu (
  input  wire         rst,
  input  wire         scan_en,
  input  wire         active,
  input  wire         clear,
  input  wire         message_valid,
  input  wire         message_discard,
  input  wire [63:0]  message_signs,
  input  wire [5:0]   message_pos,
  input  wire [5:0]   other_pos,
  input  wire [7:0]   other_min,
  input  wire [7:0]   other_other,
  input  wire [7:0]   message_mag_min,
  input  wire [7:0]   message_mag_other,
  input  wire         row_end_issue,
  input  wire         w0_valid,
  input  wire [87:0]  w0_q,
  input  wire [7:0]   w0_lambda_sign,
  input  wire [47:0]  w0_edge,
  input  wire [31:0]  w0_lane_bank,
  input  wire [7:0]   w0_write_lanes,
  input  wire [7:0]   w0_kept_lanes,
  input  wire [4:0]   w0_slot,
  input  wire         w0_row_first,
  input  wire         w0_row_last,
  input  wire         w0_row_kept,
  input  wire [127:0] slot_address
);

  wire clk;

  formal_clock u_clock (
    .clk(clk)
  );

  always @* begin
    assume (!scan_en);
  end

  wire [5:0] second_pos = message_valid ? message_pos : other_pos;
  wire [7:0] second_min = message_valid ? message_mag_min : other_min;
  wire [7:0] second_other = message_valid ? message_mag_other : other_other;

  wire [60:0]  first_out;
  wire [60:0]  second_out;
  wire [79:0]  first_data;
  wire [79:0]  second_data;
  wire [15:0]  first_bank_enable;
  wire [15:0]  second_bank_enable;
  wire [159:0] first_bank_data;
  wire [159:0] second_bank_data;
  wire [200:0] first_held;
  wire [200:0] second_held;

  `VNU_MODULE u_first (
    .clk(clk), .rst(rst), .scan_en(scan_en), .active(active), .clear(clear), .message_valid(message_valid),
    .message_discard(message_discard), .message_signs(message_signs), .message_pos(message_pos),
    .message_mag_min(message_mag_min), .message_mag_other(message_mag_other), .row_end_issue(row_end_issue),
    .w0_valid(w0_valid), .w0_q(w0_q), .w0_lambda_sign(w0_lambda_sign), .w0_edge(w0_edge),
    .w0_lane_bank(w0_lane_bank), .w0_write_lanes(w0_write_lanes), .w0_kept_lanes(w0_kept_lanes),
    .w0_slot(w0_slot), .w0_row_first(w0_row_first), .w0_row_last(w0_row_last), .w0_row_kept(w0_row_kept),
    .w0_consume(first_out[0]), .w0_consume_kept(first_out[1]), .row_written(first_out[2]),
    .w1_valid(first_out[3]), .w1_data(first_data), .w1_write_lanes(first_out[11:4]),
    .w1_lane_bank(first_out[43:12]), .w1_slot(first_out[48:44]), .w1_row_first(first_out[49]),
    .w1_release_final(first_out[50]), .w1_sign_change(first_out[58:51]), .held(first_held)
  );

  `VNU_MODULE u_second (
    .clk(clk), .rst(rst), .scan_en(scan_en), .active(active), .clear(clear), .message_valid(message_valid),
    .message_discard(message_discard), .message_signs(message_signs), .message_pos(second_pos),
    .message_mag_min(second_min), .message_mag_other(second_other), .row_end_issue(row_end_issue),
    .w0_valid(w0_valid), .w0_q(w0_q), .w0_lambda_sign(w0_lambda_sign), .w0_edge(w0_edge),
    .w0_lane_bank(w0_lane_bank), .w0_write_lanes(w0_write_lanes), .w0_kept_lanes(w0_kept_lanes),
    .w0_slot(w0_slot), .w0_row_first(w0_row_first), .w0_row_last(w0_row_last), .w0_row_kept(w0_row_kept),
    .w0_consume(second_out[0]), .w0_consume_kept(second_out[1]), .row_written(second_out[2]),
    .w1_valid(second_out[3]), .w1_data(second_data), .w1_write_lanes(second_out[11:4]),
    .w1_lane_bank(second_out[43:12]), .w1_slot(second_out[48:44]), .w1_row_first(second_out[49]),
    .w1_release_final(second_out[50]), .w1_sign_change(second_out[58:51]), .held(second_held)
  );

  assign first_out[60:59] = 2'b00;
  assign second_out[60:59] = 2'b00;

  // write crossbars as the core connects them
  ldpc_write_xbar u_first_xbar (
    .lane_write(first_out[11:4] & {8{first_out[3]}}), .lane_bank(first_out[43:12]), .lane_data(first_data),
    .slot_address(slot_address), .bank_write_enable(first_bank_enable), .bank_write_address(),
    .bank_write_data(first_bank_data)
  );

  ldpc_write_xbar u_second_xbar (
    .lane_write(second_out[11:4] & {8{second_out[3]}}), .lane_bank(second_out[43:12]), .lane_data(second_data),
    .slot_address(slot_address), .bank_write_enable(second_bank_enable), .bank_write_address(),
    .bank_write_data(second_bank_data)
  );

  integer bank;

  integer lane;

  always @* begin
    begin
      assert (first_out == second_out);
`ifndef OUTPUTS_ONLY
      assert (first_held == second_held);
`endif
      for (lane = 0; lane < 8; lane = lane + 1) begin
        if (first_out[3] && first_out[4 + lane]) begin
          assert (first_data[10 * lane +: 10] == second_data[10 * lane +: 10]);
        end
      end
      assert (first_bank_enable == second_bank_enable);
      for (bank = 0; bank < 16; bank = bank + 1) begin
        if (first_bank_enable[bank]) begin
          assert (first_bank_data[10 * bank +: 10] == second_bank_data[10 * bank +: 10]);
        end
      end
    end
  end

endmodule
