// Map memory claim for the proof of mutant 109: the macros are written the same whatever the read pins do. Two
// copies share the write bus and take reads of their own. The proof script cuts the macros out, so their pins are
// ports here.
`ifndef MAP_MEM
`define MAP_MEM ldpc_map_mem
`endif

module m109_map_mem (
  input  wire         clk,
  input  wire         write_enable,
  input  wire [10:0]  write_address,
  input  wire [116:0] write_data,
  input  wire         original_read_enable,
  input  wire [10:0]  original_read_address,
  input  wire         mutant_read_enable,
  input  wire [10:0]  mutant_read_address,
  input  wire [116:0] macro_read_data
);

  wire [116:0] original_read_data;
  wire [2:0]   original_clock;
  wire [2:0]   original_enable;
  wire [2:0]   original_write;
  wire [32:0]  original_address;
  wire [116:0] original_data;

  `MAP_MEM u_original (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (original_read_enable),
    .read_address  (original_read_address),
    .read_data     (original_read_data),
    .\u_map_0.clk (original_clock[0]), .\u_map_0.ce_in (original_enable[0]), .\u_map_0.we_in (original_write[0]),
    .\u_map_0.addr_in (original_address[10:0]), .\u_map_0.wd_in (original_data[38:0]),
    .\u_map_0.rd_out (macro_read_data[38:0]),
    .\u_map_1.clk (original_clock[1]), .\u_map_1.ce_in (original_enable[1]), .\u_map_1.we_in (original_write[1]),
    .\u_map_1.addr_in (original_address[21:11]), .\u_map_1.wd_in (original_data[77:39]),
    .\u_map_1.rd_out (macro_read_data[77:39]),
    .\u_map_2.clk (original_clock[2]), .\u_map_2.ce_in (original_enable[2]), .\u_map_2.we_in (original_write[2]),
    .\u_map_2.addr_in (original_address[32:22]), .\u_map_2.wd_in (original_data[116:78]),
    .\u_map_2.rd_out (macro_read_data[116:78])
  );

  wire [116:0] mutant_read_data;
  wire [2:0]   mutant_clock;
  wire [2:0]   mutant_enable;
  wire [2:0]   mutant_write;
  wire [32:0]  mutant_address;
  wire [116:0] mutant_data;

  `MAP_MEM u_mutant (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (mutant_read_enable),
    .read_address  (mutant_read_address),
    .read_data     (mutant_read_data),
    .\u_map_0.clk (mutant_clock[0]), .\u_map_0.ce_in (mutant_enable[0]), .\u_map_0.we_in (mutant_write[0]),
    .\u_map_0.addr_in (mutant_address[10:0]), .\u_map_0.wd_in (mutant_data[38:0]),
    .\u_map_0.rd_out (macro_read_data[38:0]),
    .\u_map_1.clk (mutant_clock[1]), .\u_map_1.ce_in (mutant_enable[1]), .\u_map_1.we_in (mutant_write[1]),
    .\u_map_1.addr_in (mutant_address[21:11]), .\u_map_1.wd_in (mutant_data[77:39]),
    .\u_map_1.rd_out (macro_read_data[77:39]),
    .\u_map_2.clk (mutant_clock[2]), .\u_map_2.ce_in (mutant_enable[2]), .\u_map_2.we_in (mutant_write[2]),
    .\u_map_2.addr_in (mutant_address[32:22]), .\u_map_2.wd_in (mutant_data[116:78]),
    .\u_map_2.rd_out (macro_read_data[116:78])
  );

  // The write strobe in every step, and the address and data whenever written. Enables and addresses of reads
  // may differ, and the read data goes back only to the sequencer.
  integer macro;

  always @* begin
    assert (original_clock == mutant_clock);
    assert (original_write == mutant_write);
    for (macro = 0; macro < 3; macro = macro + 1) begin
      if (original_write[macro]) begin
        assert (mutant_enable[macro]);
        assert (original_address[11*macro +: 11] == mutant_address[11*macro +: 11]);
        assert (original_data[39*macro +: 39] == mutant_data[39*macro +: 39]);
      end
    end
  end

endmodule
