// 8-to-16 write crossbar: each written lane goes to the bank recorded with its q
module ldpc_write_xbar (
  input  wire [7:0]   lane_write,
  input  wire [31:0]  lane_bank,
  input  wire [79:0]  lane_data,
  input  wire [127:0] slot_address,

  output reg  [15:0]  bank_write_enable,
  output wire [127:0] bank_write_address,
  output reg  [159:0] bank_write_data
);

  integer lane;
  integer bank;
  reg     hit;

  always @* begin
    bank_write_enable = 16'd0;
    bank_write_data = 160'd0;
    for (bank = 0; bank < 16; bank = bank + 1) begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        hit = lane_write[lane] & (lane_bank[4 * lane +: 4] == bank[3:0]);
        bank_write_enable[bank] = bank_write_enable[bank] | hit;
        bank_write_data[10 * bank +: 10] = bank_write_data[10 * bank +: 10] | ({10{hit}} & lane_data[10 * lane +: 10]);
      end
    end
  end

  // the slot keeps each bank's column[11:4]
  assign bank_write_address = slot_address;

endmodule
