// Two message memories, the second given any position and magnitudes in cycles without a valid message. Both read
// the same macro data, and every pin that a macro uses in a cycle must match: enables and address always, write
// data when written.
module readers_msg_mem (
  input  wire         rst,
  input  wire         scan_en,
  input  wire         active,
  input  wire [9:0]   code_rows,
  input  wire         row_clear,
  input  wire         read_request,
  input  wire [8:0]   read_row,
  input  wire         message_valid,
  input  wire         message_discard,
  input  wire [63:0]  message_signs,
  input  wire [5:0]   message_pos,
  input  wire [7:0]   message_mag_min,
  input  wire [7:0]   message_mag_other,
  input  wire [5:0]   other_pos,
  input  wire [7:0]   other_min,
  input  wire [7:0]   other_other,
  input  wire [47:0]  lane_edge,
  input  wire [7:0]   lane_parity,
  input  wire         zero,
  input  wire [127:0] even_read_data,
  input  wire [127:0] odd_read_data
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

  wire         first_grant;
  wire         second_grant;
  wire         first_done;
  wire         second_done;
  wire [71:0]  first_old;
  wire [71:0]  second_old;
  wire [1:0]   first_chip_enable;
  wire [1:0]   second_chip_enable;
  wire [1:0]   first_write_enable;
  wire [1:0]   second_write_enable;
  wire [15:0]  first_address;
  wire [15:0]  second_address;
  wire [171:0] first_write_data;
  wire [171:0] second_write_data;
  wire [171:0] first_waiting;
  wire [171:0] second_waiting;
  wire [1:0]   first_waiting_flags;
  wire [1:0]   second_waiting_flags;
  wire [211:0] first_old_words;
  wire [211:0] second_old_words;
  wire [8:0]   first_next_row;
  wire [8:0]   second_next_row;

  `MEMORY_MODULE u_first (
    .clk(clk), .rst(rst), .scan_en(scan_en), .active(active), .code_rows(code_rows), .row_clear(row_clear),
    .read_request(read_request), .read_row(read_row), .read_grant(first_grant), .message_valid(message_valid),
    .message_discard(message_discard), .message_signs(message_signs), .message_pos(message_pos),
    .message_mag_min(message_mag_min), .message_mag_other(message_mag_other), .writes_done(first_done),
    .lane_edge(lane_edge), .lane_parity(lane_parity), .zero(zero), .old_message(first_old),
    .pin_chip_enable(first_chip_enable), .pin_write_enable(first_write_enable), .pin_address(first_address),
    .pin_write_data(first_write_data), .pin_even_read_data(even_read_data), .pin_odd_read_data(odd_read_data),
    .waiting_words(first_waiting), .waiting_flags(first_waiting_flags), .old_words(first_old_words),
    .next_row(first_next_row)
  );

  `MEMORY_MODULE u_second (
    .clk(clk), .rst(rst), .scan_en(scan_en), .active(active), .code_rows(code_rows), .row_clear(row_clear),
    .read_request(read_request), .read_row(read_row), .read_grant(second_grant), .message_valid(message_valid),
    .message_discard(message_discard), .message_signs(message_signs), .message_pos(second_pos),
    .message_mag_min(second_min), .message_mag_other(second_other), .writes_done(second_done),
    .lane_edge(lane_edge), .lane_parity(lane_parity), .zero(zero), .old_message(second_old),
    .pin_chip_enable(second_chip_enable), .pin_write_enable(second_write_enable), .pin_address(second_address),
    .pin_write_data(second_write_data), .pin_even_read_data(even_read_data), .pin_odd_read_data(odd_read_data),
    .waiting_words(second_waiting), .waiting_flags(second_waiting_flags), .old_words(second_old_words),
    .next_row(second_next_row)
  );

  always @* begin
    assert (first_grant == second_grant);
    assert (first_done == second_done);
    assert (first_old == second_old);
`ifndef OUTPUTS_ONLY
    assert (first_old_words == second_old_words);
    assert (first_next_row == second_next_row);
`endif
    assert (first_chip_enable == second_chip_enable);
    assert (first_write_enable == second_write_enable);
    assert (first_address == second_address);
    if (first_write_enable[0]) begin
      assert (first_write_data[85:0] == second_write_data[85:0]);
    end
    if (first_write_enable[1]) begin
      assert (first_write_data[171:86] == second_write_data[171:86]);
    end

`ifndef OUTPUTS_ONLY
    // a word waiting for its macro is the same in both
    assert (first_waiting_flags == second_waiting_flags);
    if (first_waiting_flags[0]) begin
      assert (first_waiting[85:0] == second_waiting[85:0]);
    end
    if (first_waiting_flags[1]) begin
      assert (first_waiting[171:86] == second_waiting[171:86]);
    end
`endif
  end

endmodule
