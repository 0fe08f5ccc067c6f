// One LLR bank: a 64x64 register file with lane select on the read side and a registered masked write. The macro
// writes on the falling edge after its write register loads, half a cycle away from every read, so a read of the
// row being written needs no hold.
module ldpc_llr_bank (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // decode read, address is column[11:4]
  input  wire        read_enable,
  input  wire [7:0]  read_address,
  output reg  [9:0]  read_lambda,

  // read-out of the four sign bits at one address
  input  wire        readout_enable,
  input  wire [5:0]  readout_address,
  output wire [3:0]  readout_signs,

  // decode write from the write crossbar
  input  wire        write_enable,
  input  wire [7:0]  write_address,
  input  wire [9:0]  write_data,

  // channel LLR load
  input  wire        load_enable,
  input  wire [7:0]  load_beat,
  input  wire [5:0]  load_data
);

  wire        gated_clk;
  wire        write_clk;
  reg  [1:0]  read_lane;
  reg         write_pending;
  reg  [5:0]  write_row;
  reg  [3:0]  write_lanes;
  reg  [9:0]  write_value;
  // bits above each lane's 10-bit LLR are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [63:0] macro_mask;
  wire [5:0]  macro_read_address;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable | load_enable | write_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // lane select for the R stage
  always @(posedge gated_clk) begin
    if (read_enable) begin
      read_lane <= read_address[1:0];
    end
  end

  // write register beside the macro
  // The lane is kept decoded, because the mask reaches the macro in half a cycle.
  function [3:0] lane_select;
    input [1:0] lane;
    begin
      lane_select = 4'b0001 << lane;
    end
  endfunction

  always @(posedge gated_clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_enable | load_enable;
    end
  end

  always @(posedge gated_clk) begin
    if (load_enable) begin
      write_row <= load_beat[7:2];
      write_lanes <= lane_select(load_beat[1:0]);
      write_value <= {{4{load_data[5]}}, load_data};
    end else if (write_enable) begin
      write_row <= write_address[7:2];
      write_lanes <= lane_select(write_address[1:0]);
      write_value <= write_data;
    end
  end

  // The gate pulses at every edge that loads the write register, so its falling edge writes that register's word.
  ldpc_clock_inverter u_write_clock (
    .clk          (gated_clk),
    .inverted_clk (write_clk)
  );

  assign macro_mask = {{16{write_lanes[3]}}, {16{write_lanes[2]}}, {16{write_lanes[1]}}, {16{write_lanes[0]}}};
  assign macro_read_address = readout_enable ? readout_address : read_address[7:2];

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .rclk      (clk),
    .wen_in    (write_pending),
    .ren_in    (read_enable | readout_enable),
    .waddr_in  (write_row),
    .raddr_in  (macro_read_address),
    .wdata_in  ({4{6'd0, write_value}}),
    .wmask_in  (macro_mask),
    .rdata_out (macro_data)
  );

  // lane select
  always @* begin
    case (read_lane)
      2'd0: read_lambda = macro_data[9:0];
      2'd1: read_lambda = macro_data[25:16];
      2'd2: read_lambda = macro_data[41:32];
      default: read_lambda = macro_data[57:48];
    endcase
  end

  assign readout_signs = {macro_data[57], macro_data[41], macro_data[25], macro_data[9]};

  // The macro's read data is undefined when a read and a write of one address meet at one instant. Reads are taken
  // at the rising edge of clk, so a write edge while clk is high meets the read that the macro takes there.
  always @(posedge write_clk) begin
    if (!rst) begin
      assert (!(clk && (read_enable || readout_enable) && write_pending && macro_read_address == write_row))
        else $error("LLR bank read and write of one address at the same edge");
    end
  end

endmodule
