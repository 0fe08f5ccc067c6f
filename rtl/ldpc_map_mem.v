// Row-to-column map: three 2048x39 macros read and written at one address
module ldpc_map_mem (
  input  wire         clk,

  input  wire         write_enable,
  input  wire [10:0]  write_address,
  input  wire [116:0] write_data,

  input  wire         read_enable,
  input  wire [10:0]  read_address,
  output wire [116:0] read_data
);

  wire        enable = write_enable | read_enable;
  wire [10:0] address = write_enable ? write_address : read_address;

  fakeram7_2048x39 u_map_0 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[38:0]),
    .rd_out  (read_data[38:0])
  );

  fakeram7_2048x39 u_map_1 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[77:39]),
    .rd_out  (read_data[77:39])
  );

  fakeram7_2048x39 u_map_2 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[116:78]),
    .rd_out  (read_data[116:78])
  );

endmodule
