// Readers of the loader's write buses, each against a copy that takes the bus as the loader with its gate held
// open may leave it, different while the write enable is low. The proof script cuts the macros out, so their pins
// are ports here.
`ifndef MAP_MEM
`define MAP_MEM ldpc_map_mem
`endif
`ifndef LLR_BANK
`define LLR_BANK ldpc_llr_bank_m24
`endif

module m24_map_mem (
  input  wire         clk,
  input  wire         write_enable,
  input  wire [10:0]  write_address,
  input  wire [116:0] write_data,
  input  wire [116:0] write_data_other,
  input  wire         read_enable,
  input  wire [10:0]  read_address,
  input  wire [116:0] macro_read_data
);

  wire [116:0] gated_read_data;
  wire [2:0]   gated_clock;
  wire [2:0]   gated_enable;
  wire [2:0]   gated_write;
  wire [32:0]  gated_address;
  wire [116:0] gated_data;

  `MAP_MEM u_gated (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_read_data),
    .\u_map_0.clk (gated_clock[0]), .\u_map_0.ce_in (gated_enable[0]), .\u_map_0.we_in (gated_write[0]),
    .\u_map_0.addr_in (gated_address[10:0]), .\u_map_0.wd_in (gated_data[38:0]),
    .\u_map_0.rd_out (macro_read_data[38:0]),
    .\u_map_1.clk (gated_clock[1]), .\u_map_1.ce_in (gated_enable[1]), .\u_map_1.we_in (gated_write[1]),
    .\u_map_1.addr_in (gated_address[21:11]), .\u_map_1.wd_in (gated_data[77:39]),
    .\u_map_1.rd_out (macro_read_data[77:39]),
    .\u_map_2.clk (gated_clock[2]), .\u_map_2.ce_in (gated_enable[2]), .\u_map_2.we_in (gated_write[2]),
    .\u_map_2.addr_in (gated_address[32:22]), .\u_map_2.wd_in (gated_data[116:78]),
    .\u_map_2.rd_out (macro_read_data[116:78])
  );

  wire [116:0] forced_read_data;
  wire [2:0]   forced_clock;
  wire [2:0]   forced_enable;
  wire [2:0]   forced_write;
  wire [32:0]  forced_address;
  wire [116:0] forced_data;

  `MAP_MEM u_forced (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_enable ? write_data : write_data_other),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (forced_read_data),
    .\u_map_0.clk (forced_clock[0]), .\u_map_0.ce_in (forced_enable[0]), .\u_map_0.we_in (forced_write[0]),
    .\u_map_0.addr_in (forced_address[10:0]), .\u_map_0.wd_in (forced_data[38:0]),
    .\u_map_0.rd_out (macro_read_data[38:0]),
    .\u_map_1.clk (forced_clock[1]), .\u_map_1.ce_in (forced_enable[1]), .\u_map_1.we_in (forced_write[1]),
    .\u_map_1.addr_in (forced_address[21:11]), .\u_map_1.wd_in (forced_data[77:39]),
    .\u_map_1.rd_out (macro_read_data[77:39]),
    .\u_map_2.clk (forced_clock[2]), .\u_map_2.ce_in (forced_enable[2]), .\u_map_2.we_in (forced_write[2]),
    .\u_map_2.addr_in (forced_address[32:22]), .\u_map_2.wd_in (forced_data[116:78]),
    .\u_map_2.rd_out (macro_read_data[116:78])
  );

  // Each macro pin in the steps in which the macro takes it
  integer macro;

  always @* begin
    assert (gated_read_data == forced_read_data);
    assert (gated_clock == forced_clock);
    assert (gated_enable == forced_enable);
    for (macro = 0; macro < 3; macro = macro + 1) begin
      if (gated_enable[macro]) begin
        assert (gated_write[macro] == forced_write[macro]);
        assert (gated_address[11*macro +: 11] == forced_address[11*macro +: 11]);
        if (gated_write[macro]) begin
          assert (gated_data[39*macro +: 39] == forced_data[39*macro +: 39]);
        end
      end
    end
  end

endmodule

module m24_llr_bank (
  input  wire        rst,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [7:0]  read_address,
  input  wire        readout_enable,
  input  wire [5:0]  readout_address,
  input  wire        write_enable,
  input  wire [7:0]  write_address,
  input  wire [9:0]  write_data,
  input  wire        load_enable,
  input  wire [7:0]  load_beat,
  input  wire [5:0]  load_data,
  input  wire [5:0]  load_data_other,
  input  wire [63:0] macro_read_data
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire [9:0]  gated_lambda;
  wire [3:0]  gated_signs;
  wire [1:0]  gated_clocks;
  wire [1:0]  gated_enables;
  wire [5:0]  gated_write_address;
  wire [5:0]  gated_read_address;
  wire [63:0] gated_data;
  wire [63:0] gated_mask;
  wire [22:0] gated_registers;

  `LLR_BANK u_gated (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_lambda     (gated_lambda),
    .readout_enable  (readout_enable),
    .readout_address (readout_address),
    .readout_signs   (gated_signs),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .load_enable     (load_enable),
    .load_beat       (load_beat),
    .load_data       (load_data),
    .\u_ram.wclk (gated_clocks[0]), .\u_ram.rclk (gated_clocks[1]), .\u_ram.wen_in (gated_enables[0]),
    .\u_ram.ren_in (gated_enables[1]), .\u_ram.waddr_in (gated_write_address),
    .\u_ram.raddr_in (gated_read_address), .\u_ram.wdata_in (gated_data), .\u_ram.wmask_in (gated_mask),
    .\u_ram.rdata_out (macro_read_data),
    .read_lane (gated_registers[1:0]), .write_pending (gated_registers[2]), .write_row (gated_registers[8:3]),
    .write_lanes (gated_registers[12:9]), .write_value (gated_registers[22:13])
  );

  wire [9:0]  forced_lambda;
  wire [3:0]  forced_signs;
  wire [1:0]  forced_clocks;
  wire [1:0]  forced_enables;
  wire [5:0]  forced_write_address;
  wire [5:0]  forced_read_address;
  wire [63:0] forced_data;
  wire [63:0] forced_mask;
  wire [22:0] forced_registers;

  `LLR_BANK u_forced (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_lambda     (forced_lambda),
    .readout_enable  (readout_enable),
    .readout_address (readout_address),
    .readout_signs   (forced_signs),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .load_enable     (load_enable),
    .load_beat       (load_beat),
    .load_data       (load_enable ? load_data : load_data_other),
    .\u_ram.wclk (forced_clocks[0]), .\u_ram.rclk (forced_clocks[1]), .\u_ram.wen_in (forced_enables[0]),
    .\u_ram.ren_in (forced_enables[1]), .\u_ram.waddr_in (forced_write_address),
    .\u_ram.raddr_in (forced_read_address), .\u_ram.wdata_in (forced_data), .\u_ram.wmask_in (forced_mask),
    .\u_ram.rdata_out (macro_read_data),
    .read_lane (forced_registers[1:0]), .write_pending (forced_registers[2]), .write_row (forced_registers[8:3]),
    .write_lanes (forced_registers[12:9]), .write_value (forced_registers[22:13])
  );

  // Outputs, and each macro pin in the steps in which the macro takes it. Both copies read the same macro word.
  always @* begin
    assert (gated_lambda == forced_lambda);
    assert (gated_signs == forced_signs);
    assert (gated_clocks == forced_clocks);
    assert (gated_enables == forced_enables);
    if (gated_enables[0]) begin
      assert (gated_write_address == forced_write_address);
      assert (gated_mask == forced_mask);
      assert ((gated_data & gated_mask) == (forced_data & forced_mask));
    end
    if (gated_enables[1]) begin
      assert (gated_read_address == forced_read_address);
    end
  end

  // The registers beside the macro, for induction
`ifndef OUTPUTS_ONLY
  always @* begin
    assert (gated_registers == forced_registers);
  end
`endif

endmodule
