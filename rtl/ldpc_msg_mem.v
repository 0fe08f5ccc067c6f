// Compressed check messages in two 256x128 macros, one for even rows and one for odd rows. A new message is
// written in the cycle it arrives, unless the sequencer reads the same macro then, in which case it waits one cycle
// in a pending register and goes ahead of any read. Each read lands in the old-message register of its row's
// parity, from which the R stage rebuilds every lane's old message.
module ldpc_msg_mem (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         active,

  input  wire [9:0]   code_rows,
  input  wire         row_clear,

  // old message read for the head word's starting row
  input  wire         read_request,
  input  wire [8:0]   read_row,
  output wire         read_grant,

  // new messages from the check-node unit, one per row in row order
  input  wire         message_valid,
  input  wire         message_discard,
  input  wire [63:0]  message_signs,
  input  wire [5:0]   message_pos,
  input  wire [7:0]   message_mag_min,
  input  wire [7:0]   message_mag_other,
  output wire         writes_done,

  // old messages of the word in the R stage
  input  wire [47:0]  lane_edge,
  input  wire [7:0]   lane_parity,
  input  wire         zero,
  output reg  [71:0]  old_message
);

  wire         gated_clk;
  wire [85:0]  fresh_data = {message_mag_other, message_mag_min, message_pos, message_signs};
  wire         fresh = message_valid & ~message_discard;

  reg  [8:0]   write_row;
  reg          read_taken;
  reg          read_taken_parity;

  wire [1:0]   pending_valid;
  wire [1:0]   macro_write;
  wire [1:0]   macro_read;
  wire [15:0]  macro_address;
  wire [171:0] macro_write_data;
  // Only the 86 message bits of each macro word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] even_read_data;
  wire [127:0] odd_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // arbitration per macro
  genvar parity;
  generate
    for (parity = 0; parity < 2; parity = parity + 1) begin : macros
      reg         waiting;
      reg  [7:0]  waiting_address;
      reg  [85:0] waiting_data;
      wire        fresh_here = fresh & (write_row[0] == parity);
      wire        read_here = read_request & (read_row[0] == parity);
      wire        direct_write = fresh_here & ~read_here & ~waiting;

      assign pending_valid[parity] = waiting;
      assign macro_write[parity] = waiting | direct_write;
      assign macro_read[parity] = read_here;
      assign macro_address[8 * parity +: 8] = waiting ? waiting_address :
                                              (direct_write ? write_row[8:1] : read_row[8:1]);
      assign macro_write_data[86 * parity +: 86] = waiting ? waiting_data : fresh_data;

      // A fresh message that meets a read waits here for one cycle. The next read of this macro is at least
      // one row start later, so a read never meets a waiting write.
      always @(posedge gated_clk) begin
        if (rst) begin
          waiting <= 1'b0;
        end else begin
          waiting <= fresh_here & ~direct_write;
        end
      end

      always @(posedge clk) begin
        if (!rst) begin
          assert (!(read_here && waiting));
        end
      end

      always @(posedge gated_clk) begin
        if (fresh_here) begin
          waiting_address <= write_row[8:1];
          waiting_data <= fresh_data;
        end
      end
    end
  endgenerate

  assign read_grant = read_request;
  assign writes_done = ~|pending_valid;

  fakeram_256x128 u_msg_even (
    .clk     (clk),
    .ce_in   (macro_write[0] | macro_read[0]),
    .we_in   (macro_write[0]),
    .addr_in (macro_address[7:0]),
    .wd_in   ({42'd0, macro_write_data[85:0]}),
    .rd_out  (even_read_data)
  );

  fakeram_256x128 u_msg_odd (
    .clk     (clk),
    .ce_in   (macro_write[1] | macro_read[1]),
    .we_in   (macro_write[1]),
    .addr_in (macro_address[15:8]),
    .wd_in   ({42'd0, macro_write_data[171:86]}),
    .rd_out  (odd_read_data)
  );

  // row of the next new message
  always @(posedge gated_clk) begin
    if (rst || row_clear) begin
      write_row <= 9'd0;
    end else if (fresh) begin
      if ({1'b0, write_row} == code_rows - 10'd1) begin
        write_row <= 9'd0;
      end else begin
        write_row <= write_row + 9'd1;
      end
    end
  end

  // old-message registers, magnitudes kept signed both ways
  reg  [63:0] old_signs [0:1];
  reg  [5:0]  old_pos [0:1];
  reg  [8:0]  old_plus_min [0:1];
  reg  [8:0]  old_minus_min [0:1];
  reg  [8:0]  old_plus_other [0:1];
  reg  [8:0]  old_minus_other [0:1];
  wire [85:0] landed = read_taken_parity ? odd_read_data[85:0] : even_read_data[85:0];

  always @(posedge gated_clk) begin
    if (rst) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_grant;
    end
    read_taken_parity <= read_row[0];
  end

  always @(posedge gated_clk) begin
    if (read_taken) begin
      old_signs[read_taken_parity] <= landed[63:0];
      old_pos[read_taken_parity] <= landed[69:64];
      old_plus_min[read_taken_parity] <= {1'b0, landed[77:70]};
      old_minus_min[read_taken_parity] <= 9'd0 - {1'b0, landed[77:70]};
      old_plus_other[read_taken_parity] <= {1'b0, landed[85:78]};
      old_minus_other[read_taken_parity] <= 9'd0 - {1'b0, landed[85:78]};
    end
  end

  // rebuild per lane
  integer lane;
  reg [5:0] edge_index;
  reg       lane_odd;
  reg       sign;
  reg       at_pos;

  always @* begin
    old_message = 72'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      edge_index = lane_edge[6 * lane +: 6];
      lane_odd = lane_parity[lane];
      sign = old_signs[lane_odd][edge_index];
      at_pos = edge_index == old_pos[lane_odd];
      if (zero) begin
        old_message[9 * lane +: 9] = 9'd0;
      end else if (at_pos) begin
        old_message[9 * lane +: 9] = sign ? old_minus_min[lane_odd] : old_plus_min[lane_odd];
      end else begin
        old_message[9 * lane +: 9] = sign ? old_minus_other[lane_odd] : old_plus_other[lane_odd];
      end
    end
  end

endmodule
