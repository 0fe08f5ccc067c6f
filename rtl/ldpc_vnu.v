// Variable-node update at W1. For the lanes of the part in W0 the new LLR is sat10(q + u_new), with u_new rebuilt
// from the row's compressed message, and each lane reports whether its sign differs from lambda as read. Messages
// wait in a two-entry queue until their row's write-back starts, and one that arrives at an empty queue is used in
// the same cycle.
module ldpc_vnu (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        active,
  input  wire        clear,

  // messages from the check-node unit
  input  wire        message_valid,
  input  wire        message_discard,
  input  wire [63:0] message_signs,
  input  wire [5:0]  message_pos,
  input  wire [7:0]  message_mag_min,
  input  wire [7:0]  message_mag_other,

  // W0 register
  input  wire        w0_valid,
  input  wire [87:0] w0_q,
  input  wire [7:0]  w0_lambda_sign,
  input  wire [47:0] w0_edge,
  input  wire [31:0] w0_lane_bank,
  input  wire [7:0]  w0_write_lanes,
  input  wire [4:0]  w0_slot,
  input  wire        w0_row_first,
  input  wire        w0_row_last,
  input  wire        w0_release_final,
  output wire        w0_consume,
  output wire        row_written,

  // W1 register
  output reg         w1_valid,
  output reg  [79:0] w1_data,
  output reg  [7:0]  w1_write_lanes,
  output reg  [31:0] w1_lane_bank,
  output reg  [4:0]  w1_slot,
  output reg         w1_row_first,
  output reg         w1_release_final,
  output reg  [7:0]  w1_sign_change
);

  wire gated_clk;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // message queue
  reg  [85:0] queue_first;
  reg  [85:0] queue_second;
  reg         queue_head;
  reg  [1:0]  queue_count;
  wire [85:0] incoming = {message_mag_other, message_mag_min, message_pos, message_signs};
  wire        push = message_valid & ~message_discard;
  wire        queued = queue_count != 2'd0;
  wire        pop;
  wire        queue_tail = queue_head ^ queue_count[0];

  assign w0_consume = w0_valid & (queued | push);
  assign pop = w0_consume & w0_row_last;
  assign row_written = pop;

  always @(posedge gated_clk) begin
    if (rst || clear) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (push && !queue_tail) begin
      queue_first <= incoming;
    end
    if (push && queue_tail) begin
      queue_second <= incoming;
    end
  end

  // The message in use comes from one of three places. Each lane picks its sign bit from all three and only then
  // chooses, which keeps the choice off the 64-to-1 select.
  wire        from_first = queued & ~queue_head;
  wire        from_second = queued & queue_head;
  wire        from_incoming = ~queued;
  wire [5:0]  pos = ({6{from_first}} & queue_first[69:64]) | ({6{from_second}} & queue_second[69:64])
                    | ({6{from_incoming}} & incoming[69:64]);
  wire [7:0]  mag_min = ({8{from_first}} & queue_first[77:70]) | ({8{from_second}} & queue_second[77:70])
                        | ({8{from_incoming}} & incoming[77:70]);
  wire [7:0]  mag_other = ({8{from_first}} & queue_first[85:78]) | ({8{from_second}} & queue_second[85:78])
                          | ({8{from_incoming}} & incoming[85:78]);

  // new LLRs
  wire [63:0] first_signs = queue_first[63:0];
  wire [63:0] second_signs = queue_second[63:0];
  reg  [79:0] new_value;
  reg  [7:0]  sign_change;
  reg  [5:0]  edge_index;
  reg         sign;
  reg  [11:0] q_wide;
  reg  [11:0] plus_min;
  reg  [11:0] minus_min;
  reg  [11:0] plus_other;
  reg  [11:0] minus_other;
  reg  [11:0] sum;
  reg  [9:0]  saturated;
  integer     lane;

  always @* begin
    new_value = 80'd0;
    sign_change = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      edge_index = w0_edge[6 * lane +: 6];
      sign = (from_first & first_signs[edge_index]) | (from_second & second_signs[edge_index])
             | (from_incoming & message_signs[edge_index]);
      q_wide = {w0_q[11 * lane + 10], w0_q[11 * lane +: 11]};
      plus_min = q_wide + {4'd0, mag_min};
      minus_min = q_wide - {4'd0, mag_min};
      plus_other = q_wide + {4'd0, mag_other};
      minus_other = q_wide - {4'd0, mag_other};
      if (edge_index == pos) begin
        sum = sign ? minus_min : plus_min;
      end else begin
        sum = sign ? minus_other : plus_other;
      end
      if (!sum[11] && sum[10:9] != 2'b00) begin
        saturated = 10'h1ff;
      end else if (sum[11] && sum[10:9] != 2'b11) begin
        saturated = 10'h200;
      end else begin
        saturated = sum[9:0];
      end
      new_value[10 * lane +: 10] = saturated;
      sign_change[lane] = w0_write_lanes[lane] & (saturated[9] ^ w0_lambda_sign[lane]);
    end
  end

  // W1 register
  always @(posedge gated_clk) begin
    if (rst || clear) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= w0_consume;
    end
  end

  always @(posedge gated_clk) begin
    if (w0_consume) begin
      w1_data <= new_value;
      w1_write_lanes <= w0_write_lanes;
      w1_lane_bank <= w0_lane_bank;
      w1_slot <= w0_slot;
      w1_row_first <= w0_row_first;
      w1_release_final <= w0_release_final;
      w1_sign_change <= sign_change;
    end
  end

  // Two queued messages and a third arriving would lose one, which the write-back hold rules out.
  always @(posedge clk) begin
    if (!rst && push && !pop) begin
      assert (queue_count != 2'd2) else $error("message queue overflow");
    end
  end

endmodule
