// 16-to-8 read crossbar, selects registered one-hot at issue
module ldpc_read_xbar (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         issue_valid,
  input  wire [31:0]  issue_lane_bank,

  input  wire [159:0] bank_lambda,
  output reg  [79:0]  read_lambda
);

  wire         gated_clk;
  reg  [127:0] select;
  integer      select_lane;
  integer      select_bank;
  integer      lane;
  integer      bank;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one-hot bank select per lane
  always @(posedge gated_clk) begin
    for (select_lane = 0; select_lane < 8; select_lane = select_lane + 1) begin
      for (select_bank = 0; select_bank < 16; select_bank = select_bank + 1) begin
        select[16 * select_lane + select_bank] <= (issue_lane_bank[4 * select_lane +: 4] == select_bank[3:0]);
      end
    end
  end

  // and-or multiplexer
  always @* begin
    read_lambda = 80'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      for (bank = 0; bank < 16; bank = bank + 1) begin
        read_lambda[10 * lane +: 10] = read_lambda[10 * lane +: 10]
                                       | ({10{select[16 * lane + bank]}} & bank_lambda[10 * bank +: 10]);
      end
    end
  end

endmodule
