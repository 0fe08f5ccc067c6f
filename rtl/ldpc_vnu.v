// Variable-node update at W1. For the lanes of the word in W0 the new LLR is sat10(q + u_new), with u_new rebuilt
// from the row's compressed message, and each lane reports whether its sign differs from lambda as read. Messages
// wait in a two-entry queue until their row's write-back starts, and one that arrives at an empty queue is used in
// the same cycle. A row that ends in a word shared with the next row leaves the queue one word early, and its
// magnitudes, position and sign product stay in a kept register for that word's lower lanes.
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
  input  wire        row_end_issue,

  // W0 register
  input  wire        w0_valid,
  input  wire [87:0] w0_q,
  input  wire [7:0]  w0_lambda_sign,
  input  wire [47:0] w0_edge,
  input  wire [31:0] w0_lane_bank,
  input  wire [7:0]  w0_write_lanes,
  input  wire [7:0]  w0_kept_lanes,
  input  wire [4:0]  w0_slot,
  input  wire        w0_row_first,
  input  wire        w0_row_last,
  input  wire        w0_row_kept,
  output wire        w0_consume,
  output wire        w0_consume_kept,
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

  // row ends issued whose message has not arrived yet
  reg  [2:0]  messages_due;

  // The lower lanes of a shared word go out on their own when the next row's message is neither here nor on its
  // way. That cycle would be idle otherwise, and a later word of the next row may be waiting on those lanes.
  assign w0_consume = w0_valid & (queued | push);
  assign w0_consume_kept = w0_valid & |w0_kept_lanes & ~queued & ~push & (messages_due == 3'd0);
  assign pop = w0_consume & w0_row_last;
  assign row_written = (pop & ~w0_row_kept) | ((w0_consume | w0_consume_kept) & |w0_kept_lanes);

  always @(posedge gated_clk) begin
    if (rst || clear) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
      messages_due <= 3'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        queue_head <= ~queue_head;
      end
      messages_due <= messages_due + {2'd0, row_end_issue} - {2'd0, push};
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

  // The message in use comes from one of three places, and a lane of the ending row in a shared word takes the
  // kept one instead. Each lane picks its sign bit from every source and only then chooses, which keeps the choice
  // off the 64-to-1 select.
  wire        from_first = queued & ~queue_head;
  wire        from_second = queued & queue_head;
  wire        from_incoming = ~queued;
  wire [5:0]  pos = ({6{from_first}} & queue_first[69:64]) | ({6{from_second}} & queue_second[69:64])
                    | ({6{from_incoming}} & incoming[69:64]);
  wire [7:0]  mag_min = ({8{from_first}} & queue_first[77:70]) | ({8{from_second}} & queue_second[77:70])
                        | ({8{from_incoming}} & incoming[77:70]);
  wire [7:0]  mag_other = ({8{from_first}} & queue_first[85:78]) | ({8{from_second}} & queue_second[85:78])
                          | ({8{from_incoming}} & incoming[85:78]);

  // kept message of the ending row
  reg  [5:0]  kept_pos;
  reg  [7:0]  kept_mag_min;
  reg  [7:0]  kept_mag_other;
  reg         sign_product;

  always @(posedge gated_clk) begin
    if (pop && w0_row_kept) begin
      kept_pos <= pos;
      kept_mag_min <= mag_min;
      kept_mag_other <= mag_other;
    end
  end

  // sat10 of a 12-bit sum
  function [9:0] clamp;
    input [11:0] value;
    begin
      if (!value[11] && value[10:9] != 2'b00) begin
        clamp = 10'h1ff;
      end else if (value[11] && value[10:9] != 2'b11) begin
        clamp = 10'h200;
      end else begin
        clamp = value[9:0];
      end
    end
  endfunction

  // new LLRs
  wire [63:0] first_signs = queue_first[63:0];
  wire [63:0] second_signs = queue_second[63:0];
  wire [7:0]  current_lanes = w0_write_lanes & ~w0_kept_lanes;
  reg  [79:0] new_value;
  reg  [7:0]  sign_change;
  reg  [7:0]  lane_product;
  reg  [5:0]  edge_index;
  reg         kept;
  reg         lane_first;
  reg         lane_second;
  reg         lane_incoming;
  reg         kept_sign;
  reg         sign;
  reg         at_pos;
  reg  [7:0]  lane_min;
  reg  [7:0]  lane_other;
  reg  [11:0] q_wide;
  reg  [9:0]  plus;
  reg  [9:0]  minus;
  reg  [9:0]  saturated;
  integer     lane;

  // A message sign is the row's sign product xor the sign of q, so the kept lanes need only the product. The sign
  // comes last, after the 64-to-1 select, so both signed sums are formed and clamped first and the sign only
  // picks one of them.
  always @* begin
    new_value = 80'd0;
    sign_change = 8'd0;
    lane_product = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      edge_index = w0_edge[6 * lane +: 6];
      kept = w0_kept_lanes[lane];
      lane_first = from_first & ~kept;
      lane_second = from_second & ~kept;
      lane_incoming = from_incoming & ~kept;
      kept_sign = sign_product ^ w0_q[11 * lane + 10];
      sign = (kept & kept_sign) | (lane_first & first_signs[edge_index]) | (lane_second & second_signs[edge_index])
             | (lane_incoming & message_signs[edge_index]);
      lane_product[lane] = current_lanes[lane] & (sign ^ w0_q[11 * lane + 10]);
      at_pos = kept ? edge_index == kept_pos : edge_index == pos;
      lane_min = kept ? kept_mag_min : mag_min;
      lane_other = kept ? kept_mag_other : mag_other;
      q_wide = {w0_q[11 * lane + 10], w0_q[11 * lane +: 11]};
      if (at_pos) begin
        plus = clamp(q_wide + {4'd0, lane_min});
        minus = clamp(q_wide - {4'd0, lane_min});
      end else begin
        plus = clamp(q_wide + {4'd0, lane_other});
        minus = clamp(q_wide - {4'd0, lane_other});
      end
      saturated = sign ? minus : plus;
      new_value[10 * lane +: 10] = saturated;
      sign_change[lane] = w0_write_lanes[lane] & (saturated[9] ^ w0_lambda_sign[lane]);
    end
  end

  // Every lane of a row gives the same product, so any written lane of the row's words will do. Rows have more
  // edges outside a shared word than in it, so the product is always set before the shared word needs it.
  always @(posedge gated_clk) begin
    if (w0_consume && |current_lanes) begin
      sign_product <= |lane_product;
    end
  end

  // W1 register
  wire w1_load = w0_consume | w0_consume_kept;

  always @(posedge gated_clk) begin
    if (rst || clear) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= w1_load;
    end
  end

  always @(posedge gated_clk) begin
    if (w1_load) begin
      w1_data <= new_value;
      w1_write_lanes <= w0_consume ? w0_write_lanes : w0_kept_lanes;
      w1_lane_bank <= w0_lane_bank;
      w1_slot <= w0_slot;
      w1_row_first <= w0_row_first & w0_consume;
      w1_release_final <= w0_consume;
      w1_sign_change <= w0_consume ? sign_change : sign_change & w0_kept_lanes;
    end
  end

  // Two queued messages and a third arriving would lose one, which the write-back hold rules out.
  always @(posedge clk) begin
    if (!rst && push && !pop) begin
      assert (queue_count != 2'd2) else $error("message queue overflow");
    end
    if (!rst && !clear) begin
      assert (!(push && messages_due == 3'd0)) else $error("message without an issued row end");
      assert (!(row_end_issue && !push && messages_due == 3'd7)) else $error("row-end count overflow");
    end
  end

endmodule
