// Check-node unit with its clock gate: row ends at least two cycles apart at the inputs keep closed rows at least
// two cycles apart, which the unit's own assertion states.
module m14_cnu (
  input  wire        rst,
  input  wire        scan_en,
  input  wire        read_valid,
  input  wire [79:0] read_lambda,
  input  wire [71:0] read_old_message,
  input  wire [7:0]  read_mask,
  input  wire        read_row_end,
  input  wire [2:0]  read_row_end_lane,
  input  wire [47:0] read_edge
);

  // functional mode, reset at the first edge, row ends at least two cycles apart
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
`ifndef NO_SPACING
    assume (!(row_end_before && read_valid && read_row_end));
`endif
  end

  ldpc_cnu u_cnu (
    .clk(clk), .rst(rst), .scan_en(scan_en), .read_valid(read_valid), .read_lambda(read_lambda),
    .read_old_message(read_old_message), .read_mask(read_mask), .read_row_end(read_row_end),
    .read_row_end_lane(read_row_end_lane), .read_edge(read_edge),
    .q_valid(), .q_value(), .message_valid(), .message_signs(), .message_pos(), .message_mag_min(),
    .message_mag_other(), .message_parity()
  );

endmodule
